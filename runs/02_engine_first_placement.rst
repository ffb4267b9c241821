===============================
Run 02: engine first placement
===============================

The first full-size ``egu_engine`` (51,610 cells at synthesis) was placed at 190.08 um height
and 48% starting utilization, a die of 95.904 x 190.08 um, and taken through timing repair.

Cause
=====

The engine's SDC named its bank inputs as ``bank*_valid``, which also matched the outputs
``bank0_done_valid`` to ``bank3_done_valid``. OpenSTA only warned::

    [WARNING STA-0440] set_input_delay not allowed on output port 'bank0_done_valid'.

The flow's check at that time failed only on names that matched nothing, so the warning passed.

Before repair the worst paths started at ``mem_wr_ready`` (-640 ps) and ``bcast_ready`` (-443
ps), both used without a register as the stall of about 190 flops in ``u_out``.

Fix
===

The patterns are now ``bank?_valid`` and alike, and the flow fails on any warning while an SDC
is read. The ready inputs went to the engine's RTL designer.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - Before repair
     - After repair
   * - worst setup slack
     - -394.5 ps
     - -66.8 ps
   * - total negative slack
     - -48.9 ns
     - -12.6 ns
   * - failing endpoints
     - 1,105
     - 431
   * - SLVT cells
     - 0%
     - 2.1%

The remaining failures after repair: ``mem_wr_ready -> u_out`` -66.8 ps, ``bcast_ready ->
u_out`` -61.2 ps, ``u_scalar/u_sqrt`` internal -58.8 ps, ``u_lanes -> u_fma`` -58.1 ps,
``u_scalar/u_add`` internal -44.1 ps. Not checked: hold (ideal clocks), routing, shift mode.
