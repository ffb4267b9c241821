=========================================
Run 25: partitions with scan, to GDS
=========================================

Both partitions were rebuilt from synthesis with scan in the flow (commits ``1678b77`` to
``7291793``), with 4 threads and 8 for the bank's detailed routing. Every flop became an SDFH
of the same drive and Vt before the die was sized, and the chains were stitched by location
after global placement. The partitions are now 200.88 um tall, so that the scan flops' 11% of
area keeps the top near 2:1. The bank's row fields and control pins sit mid-edge (run 24).

Scan and the clock tree
=======================

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Die (um)
     - Start utilization
   * - ``egu_bank``
     - 8,500
     - 4 x 2,125
     - 85.104 x 200.88
     - 45.8%
   * - ``egu_engine``
     - 11,129
     - 2,782 to 2,783
     - 92.448 x 200.88
     - 47.9%

The first scan tree of the engine took 8,456 hold buffers (+6.6% of area), most of them on
shift links between flops on different clock leaves, where the 5% derates act on the clock
paths that the two flops do not share. The clock-tree stage now reorders each chain leaf by leaf
before its repairs, keeping each chain's flops, first and last. On a trial of the bank's tree,
hold endpoints below the 5 ps margin fell from 4,317 (3,151 SI pins) to 1,689 (539), and the
engine's tree then took 4,412 hold buffers (+3.4%). The scan shift simulation passes on the
engine's final netlist, all four chains (5,630 cycles, 128 s).

Engine
======

.. list-table::
   :header-rows: 1

   * - Figure (setup SS, hold FF)
     - Clock tree
     - Global routing
     - Final, extracted
   * - worst setup slack
     - -21.9 ps
     - -4.7 ps
     - -32.8 ps
   * - total negative setup slack
     - -0.58 ns
     - -0.005 ns
     - -0.052 ns
   * - worst hold slack
     - +4.8 ps
     - +4.3 ps
     - -7.5 ps
   * - overflow, route markers
     -
     - 0
     - 0
   * - cells, cell area
     -
     -
     - 51,640, 8,447.6 um²

Detailed routing took 49 minutes (markers by iteration: 19,801, 3,588, 2,709, 95, 5, 5, 0) for
435,790 um of wire. With extracted parasitics, setup misses at the enable of a weight-queue clock
gate (``u_mem/u_weights/u_head_gate``), hold at 35 endpoints of the write port, and 49 pins in
``u_lanes`` and ``u_scalar`` exceed the 320 ps slew limit; the estimates at global routing had
shown none of these. Flop insertion at SS runs from 305 ps to 466 ps (the parking queue's gated
entries), 162 ps of skew against the 100 ps target.

Sign-off of the engine (``signoff run signoff/egu_engine.toml``) passed placement, structure,
design, LVS, equivalence, parasitics, corners and grid, and failed electrical (49 pins over the
slew limit) and slack (setup -32.8 ps at 3 endpoints, hold -7.5 ps at 35), the same misses as
the flow's own final report.

An ECO stage was tried on run 24's routed engine: repair on extracted parasitics (197 buffers for
slew, 14 for hold), then incremental global routing and detailed routing. The detailed router
took every net again with the old wires in place (728,405 markers at 40% of its first
iteration), so the trial was stopped and no ECO stage is in the flow yet.

Bank
====

The clock tree took 2,845 hold buffers (run 24 without scan: 3,002) and ended at -0.4 ps setup
and +4.7 ps hold, with the flops and SRAM clock pins between 342 ps and 465 ps at SS. The first
global route had no overflow (run 23: 50,055; run 24: 519), which the row fields mid-edge gave.
After the repairs (95 setup buffers, 237 hold buffers), the router's overflow passes did not end
in 55 minutes (incremental) or 8 minutes (full), so the flow now bounds them at ten, and that
route ended at 178 overflow, all single tracks::

  M2              384782        223116           57.99%             1 /  0 / 10
  M3              549957        386740           70.32%             0 /  2 / 43
  M4              420704        171541           40.77%             2 /  0 / 93
  M5              407355        160054           39.29%             1 /  2 / 32
  Total          1762798        941451           53.41%             4 /  4 / 178

On that route's parasitics the bank stood at -46.9 ps setup (TNS -2.33 ns) and -44.6 ps hold (TNS
-3.60 ns), against -0.4 ps and +4.7 ps after the tree: the detours around the overflow lengthen
nets that the repair had timed on a clean route. Detailed routing with 8 threads came down
slowly over the congested north edge::

  25051 6581 6132 1383 803 643 520 473 437 342 258 156 125 110 62 43 42 42 30 12 10 10 5 5 5 5 4 4 3 3 3 3

The routing was still at 3 markers (M2 and M3 shorts and spacing at the north edge) in its
32nd iteration when this record was written, so the bank has no routed database, GDS or sign-off
run from this run.
