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
