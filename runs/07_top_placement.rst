==========================================
Run 07: all three levels through placement
==========================================

``make egu-place`` took the bank (40,866 cells at synthesis) and the engine
(40,380 cells) through timing repair, wrote their abstracts, one Liberty corner a session, and
placed the top (16,556 cells) on a 478.704 x 226.08 um die. It took 22 minutes with 4 threads.
The bank's netlist had been written again from unchanged logic, and its report came out equal
to the previous run to the last digit.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, FF (ps)
     - Cells
     - SLVT
   * - ``egu_bank``
     - -2.4
     - -4.7
     - -6.2
     - 42,682
     - 3.0%
   * - ``egu_engine``
     - -3.7
     - -32.3
     - -5.2
     - 41,943
     - 2.5%
   * - ``egu``
     - +1.2
     - 0
     - -5.2
     - 18,692
     - 0.1%

``scripts/check_floorplan.tcl`` passed on all three repaired databases, and sign-off's early
run passed on the bank and the engine (lock, placement taps, exceptions, constrained, sdc) and,
without the partitions' Liberty, on the top.

Cause
=====

The placement checks fail at the top in both modes on nine unconstrained endpoints::

    FAIL: check_setup in mode func:
    Warning: There are 9 unconstrained endpoints.
      u_bcast/u_skid/_1670_/D
      ...
      u_bcast/u_skid/_1685_/D

They are the top's broadcast skid registers for ``bcast_flit[167:160]`` and ``bcast_flit[175]``,
which the engine drives from constants. The engine's timing model has no arc to those pins, so
nothing arrives at the registers behind them.

Fix
===

None in the flow. The constant fields belong at the top's broadcast stage rather than on
partition pins, or the engine drives them from a register; this went to the top's and the
engine's RTL designers. The flow's top SDC names no exception for them.

Not checked: routing and its overflow, DRC, clock tree and hold after it, IR drop, the shift
mode's gated registers (see run 06).
