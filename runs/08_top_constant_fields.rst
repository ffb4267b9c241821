==========================================
Run 08: top placement on the committed RTL
==========================================

``egu`` was synthesized again and placed with the abstracts of the bank and the engine from run
07, after the broadcast stage stopped carrying the flit's constant fields.

Cause
=====

Run 07 left nine unconstrained endpoints in both modes. The engine drives the reserved bit and the
count field of a broadcast flit (``bcast_flit[175]`` and ``bcast_flit[167:160]``) from constants,
and the top's skid and pin registers captured them, so those registers had no launching clock.

Fix
===

``egu_port_bcast`` carries the other 167 bits and drives the constant fields at the pins, which
``signoff/egu.toml`` lists as constant outputs with the interface's reason.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - Run 07
     - This run
   * - worst setup slack
     - +1.2 ps
     - -5.8 ps
   * - total negative slack
     - 0
     - -5.8 ps
   * - worst hold slack, FF
     - -5.2 ps
     - -5.2 ps
   * - cells after repair
     - 18,617
     - 18,608
   * - unconstrained endpoints, mode ``func``
     - 9
     - 0 (``flow/place_checks.tcl``)

The worst path is inside a link receiver. Mode ``shift`` was not checked on this database, and
nothing is routed.
