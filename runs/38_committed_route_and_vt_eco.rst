=====================================================================================
Run 38: the bank routed by the committed stages, threshold-voltage ECO, top rebuilt
=====================================================================================

Three changes to the flow, each judged on the databases of runs 36 and 37 before it was taken,
then every level finished again with them and judged by a full sign-off run:

- the route fix treats a marker of any round against a power via stack as it treats the
  markers of detailed routing, and lays one obstruction for each marker box;
- the ECO stage swaps, within the same footprint, the drivers of nets over the slew limit to
  SLVT and the cells of failing hold paths to the next slower threshold voltage, besides the
  setup swaps it made before;
- the top is built again with the scan stitch that renames a net which loses its port (commit
  ``0b36fc2``).

Stages ran with the committed scripts of ``b4caa5f`` (the top's global and detailed routing) and
``f3b7c78`` (route fix, ECO, finish and the partitions' views); the thread counts are given by
stage. The top's stages up to its clock tree are run 37's scripts with the scan fix; its
synthesis, floorplan and grid are run 37's, unchanged in content. A later commit (``a8666bb``)
puts the ECO's three swap loops into shared procedures; the bank's ECO run again with it on the
same route gave the same swaps (32, 1,297 and 11) and the same figures.

The bank: detailed routing and the route fix
============================================

Detailed routing of the bank's run-36 global route with the committed stage (7 threads, 1 h 44
min) ended at 10 markers after its 30 iterations (24,316 after the first). The route fix then:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - markers of detailed routing
     - 3 against power via stacks: the stacks at (12.18, 196.56), (6.78, 193.32) and
       (6.97, 194.67) um and their M3 pads removed (12 shapes); 7 on signal nets, end of line
       on M2 and M4 at (7.2, 193.7) and (7.2, 195.5) um
   * - round 1
     - obstructions over the 7 marker boxes, wires of ``entry_flit[3164]``, ``net2642`` and
       ``net2812`` removed, routing again (26 min, 7 threads): 1 marker, an M3 spacing of
       ``entry_flit[3164]`` to the VDD stack at (6.97, 195.21) um, one rail up the same strap
       as the stack removed before; that stack and its pad removed (4 shapes)
   * - end
     - 16 supply shapes removed, 0 markers left

The form of run 37 read every later marker as a signal marker, laid a second obstruction on
the same box each round and ended with 1, 2, 3 and 4 markers, one against each copy of the
obstruction. Each removed stack leaves its M2 rail fed from the straps 5.4 um to each side; the
bank's IR check passes (below).

The ECO on each level
=====================

``reports/eco.txt`` of each level (extracted parasitics, setup at SS, hold at FF; slew pins as
the flow's session counts them, at any corner):

.. list-table::
   :header-rows: 1

   * - Level
     - Swaps (slew, setup, hold)
     - Before
     - After
   * - bank (4 threads)
     - 32 drivers to SLVT; 1,297 cells to SLVT (3 refused for hold); 11 cells slower
     - setup -116.7 ps (TNS -14.68 ns), hold -5.4 ps, 164 slew pins
     - setup +0.4 ps, hold +0.2 ps, 15 slew pins
   * - engine, run-36 route (4 threads)
     - 31 drivers to SLVT (2 refused); 41 cells to SLVT; 118 cells slower (44 refused for
       setup)
     - setup -31.7 ps (TNS -0.28 ns), hold -7.3 ps (TNS -0.20 ns), 70 slew pins
     - setup -16.0 ps (TNS -0.21 ns), hold -2.5 ps (TNS -0.02 ns), 8 slew pins
   * - top (7 threads)
     - 14 drivers to SLVT; 33 cells to SLVT (16 refused for hold); 1,157 cells slower (48
       refused for setup)
     - setup -61.1 ps (TNS -0.27 ns), hold -120.3 ps (TNS -25.01 ns), 41 slew pins
     - setup -40.5 ps (TNS -0.17 ns), hold -111.3 ps (TNS -16.10 ns), 32 slew pins

A trial of the same stage on run 37's top database took hold from -90.4 ps (TNS -33.76 ns) to
-80.8 ps (TNS -22.32 ns), 1,996 failing endpoints to 1,352. Its first form asked each pin's
``is_clock`` property between the slack queries and stopped the top's session (signal 11 in
``sta::Properties::getProperty``); the property is not asked now, since a path's points start at
its launching register. The engine's views were written again from the same route after the ECO;
the engine's and the bank's LEF are unchanged byte for byte.

The top
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (setup at SS, hold at FF)
   * - clock tree (7 threads)
     - as run 37: hold repair stopped at 6,861 buffers (RSZ-0060) at -17.2 ps, setup +0.8 ps
   * - global routing (7 threads)
     - first route 161 overflow, setup -382.6 ps, hold -145.6 ps; at the end 111 overflow,
       setup -58.9 ps (TNS -0.31 ns), hold -108.5 ps (TNS -39.89 ns); 50 min
   * - detailed routing (8 threads)
     - markers by iteration 17,962, 2,938, 2,370, 65, 1, 1, 0; 1 h 9 min; the route fix had
       nothing to do
   * - ECO, final
     - as above; 33,731 cells, 6,165.4 um² of cell area
   * - scan chains
     - 4 chains of 13,038 or 13,039 flops through the five partitions and 1,756 of the top's
       flops each, chain 4 of 237 ring_clk flops; the netlist drives each ``scan_out[k]`` once

The worst hold path at FF (-111.3 ps) is a scan link inside ``u_config_cdc``
(``_0969_/QN`` to ``_0971_/SI``) whose capturing flop is clocked 188 ps later than the launching
one: 183 ps of that is the stage into ``clkbuf_leaf_43_clk_regs``, a leaf buffer whose input
comes with 423 ps of slew from a parent net that runs far to the leaves moved by their
regrouping. The clock-pin, pulse-width and most signal-slew misses (the leaf buffers' inputs on
``clknet_3_2_0_clk_regs`` and its neighbours, up to 664 ps) are the same long parent nets; the
ECO leaves clock nets alone.

Sign-off runs
=============

Each ``signoff run signoff/LEVEL.toml --record``, the partitions beside each other with 3 jobs
each during the top's detailed routing, the top with 14.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Misses (all on rows of ``signoff/pending``)
   * - bank
     - **SIGNOFF OPEN**, 24 checks passed (lvs, drc, routing, equiv, gatesim, mutants,
       coverage, clocks, power 18.99 mW and ir among them)
     - rtl (the unpartnered registers); hold -1.4 ps at FF at 4 endpoints, from the input
       ``in_flit4[110]`` against its earliest budget (run 36: -5.4 ps at 14); 15 slew pins at
       SS, worst 375.0 ps (run 36: 139)
   * - engine
     - **SIGNOFF FAIL**, 24 checks passed; slack failed only on the four hold rows of run 36,
       which nothing fails under now (removed); hold passes at every corner (+0.06 ps at FF)
     - setup -29.3 ps at SS at 129 endpoints (``mem_wr_ready`` against its budget), clock-pin
       slew 153.8 ps at 157 pins, 8 slew pins at SS, worst 336.7 ps (run 36: 70)
   * - top
     - see below
     - see below

The top's run (``-j 14``, 1 h 48 min): **SIGNOFF FAIL**, 23 checks passed; it failed only
structure, on the pending row for the scan ports of run 37 that nothing failed under any more
(removed). All else that missed is on rows of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 38
     - Run 37
   * - structure
     - passes but for the stale row; each ``scan_out[k]`` has one driver
     - 4 nets with drivers that can fight
   * - slack
     - setup -40.5 ps at SS at 7 endpoints (inside receiver 3); hold -111.3 ps at FF at 1,113
       endpoints (16.7 ns in all), -98.3 ps at TT (315), -73.2 ps at SS (38); output hold -9.2
       ps at FF (``link1_credit``); pulse width -73.4 ps at SS at one clock pin
     - -63.6 ps at 4; -89.9 ps at 2,002 (33.7 ns); -33.5 ps; -109.5 ps
   * - clocks
     - port-register skew 125.1 ps at SS at 366 of 1,530 port registers (127.2 ps at TT, 130.2
       ps at FF); clock-pin slew 568.1 ps at 3 pins
     - 130.9 ps at 156; 603.7 ps at 3
   * - electrical
     - 32 pins over the slew limit at SS (worst 649.2 ps at a leaf buffer's input), 26 at TT
       and FF; 24 of the 32 are clock pins
     - 48 at SS, worst 676.3 ps
   * - ir
     - VDD 1.75%, VSS 2.53% against 2% (same grid)
     - the same
   * - levels
     - the bank's run says OPEN and the engine's FAIL
     - both FAIL
   * - lvs, drc
     - pass; drc on 250 of the die's 1,250 windows
     - pass
   * - the other checks (equiv, rtl, macros, gatesim, mutants, coverage, bench, power,
       routing, grid, placement, parasitics, corners, crossings, sdc, constrained, exceptions,
       design, size, lock, goals)
     - pass
     - pass

Own checks
==========

``bash scripts/checks/run.sh checks`` on the three final databases of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 38
     - Run 37
   * - flat timing
     - setup -40.5 ps at SS (TNS -183.5 ps), hold -111.3 ps at FF (TNS -36.22 ns); across a
       partition port setup +29.5 ps, hold -72.8 ps at 485 endpoints (bank 1's admission flops
       into the router, the engine's flit port into the broadcast skid); no loaded driver
       without parasitics
     - -63.6 ps, -102.2 ps; -63.6 ps at 630; 4 drivers without parasitics
   * - clock tree (flat, SS)
     - clk 789.3 ps at the latest of 52,187 sinks, skew 264.1 ps (416.0 ps between a launching
       and a capturing sink); ring_clk 357.1 ps and 99.0 ps, which pass
     - 801.6 ps, 274.6 ps
   * - placed cells
     - 277,128 (4 x 48,039, 51,241, 33,731) against about 115,000
     - 277,131
   * - SLVT share
     - 5.62% by copies (bank 6.97%, engine 3.61%, top 0.94%)
     - 5.73%
   * - outline and pins, start utilization, channels
     - pass
     - pass
   * - summed IR drop
     - VSS of the engine and the top 3.37% against 3%; the rest within it (run again after
       the top's sign-off run, which the first pass of the script found missing)
     - 3.37%
   * - scan shift
     - bank (4 chains, 4,314 cycles), engine (4 chains, 5,630 cycles) and top (5 chains,
       26,142 cycles) pass; the self-test fails chains 0 and 1 of a netlist with swapped
       links, as it must
     - the top failed chains 0 to 3

Still open
==========

The top's hold on the routed database and the register tree's parent nets, which run from
their buffers to leaf buffers that the regrouping moved away (up to 664 ps of slew at a leaf's
input, 183 ps in one leaf stage at FF on the worst hold path); port-register skew; VSS drop at
the engine's centre; router-strip overflow; the engine's setup against the budget of
``mem_wr_ready`` (the ECO found every cell of its last failing paths already SLVT) and its
clock-pin slew; the bank's unpartnered registers; the cell count. The engine's full sign-off
run was not repeated after its four hold rows were removed; a run limited to slack
(``--only slack``) with them removed reads open, setup -29.3 ps and hold +0.06 ps.
