================================================================
Run 37: the top rebuilt on the run-36 partitions, and signed off
================================================================

The top was built again from synthesis on the bank's and the engine's views of run 36
(``NUM_THREADS=7``; detailed routing with 10 threads, whose result does not depend on the thread
count). The bank's database is run 36's, routed before the current detailed-routing and route-fix
stages; a side run of those stages on its global route is reported at the end.

The local receiver
==================

The first pass placed the local receiver (``g_receive[4]``) in the channels between the south
edge, where its 178 pins are, and the router strip: its flops lay between x = 4 and 198 um and
y = 135 and 218 um, and each of its five gated trees spanned up to 200 by 80 um. After the clock
tree its arrival flops were clocked from 598 to 722 ps at SS on the placement's estimate, and hold
repair stopped at the buffer limit (RSZ-0060). The plan puts the receiver in the south strip,
and ``flow/global_place.tcl`` now fences it there (west of x = 200 um) for global placement
only. OpenROAD's placer counted the partitions' keep-out blockages against the fence's free area
and stopped (GPL-0302, then GPL-0304 at its first iteration), so the blockages leave the
database while the placer runs.

.. list-table::
   :header-rows: 1

   * - Figure (setup SS, hold FF)
     - Placed freely
     - Fenced
   * - clock tree, before repair: setup
     - -213.5 ps
     - -74.6 ps
   * - clock tree, after repair: hold (TNS)
     - -101.9 ps (-24.10 ns), 6,798 buffers, stopped
     - -17.2 ps (-2.40 ns), 6,861 buffers, stopped
   * - local receiver's arrival flops at SS (placement's estimate)
     - 597.7 to 721.9 ps
     - 601.6 to 615.5 ps
   * - first global route: overflow, setup, hold
     - 114, -307.6 ps, -287.6 ps
     - 211, -321.7 ps, -145.3 ps (old grid); 133, -298.2 ps, -139.2 ps (new grid)

The top's grid
==============

Run 34's sign-off run read 6.23% of static drop at the engine's centre against the top's 2%. A
probe of the top's grid in OpenROAD's solver, with sign-off's layer resistances, the partitions at
their run-36 power (4 x 18.99 mW and 24.66 mW, no top cells) and one feed point at each bump
site, read 8.28% on VDD, lowest at the partitions' centres: 7.1 mA ran along single 1.6 um M9
straps (0.4 ohm a square) from each bump. With M8 and M9 straps of 1.8 um every 6.25 um, the probe
read 3.11%, and with each bump modelled as a 16 um pad that feeds the rail's M9 straps beneath it
(``scripts/bump_sites.tcl``), 1.89%.

The run
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (setup at SS, hold at FF)
   * - clock tree
     - trunk: 5 buffers ahead of the partitions, 3 ahead of the engine's leaf (partitions' flops
       at 606 ps, the top's flops at 600 ps on the placement's estimate); leaves of 10 trees
       dealt again; hold repair stopped at 6,861 buffers (RSZ-0060) at -17.2 ps (TNS -2.40 ns),
       setup +0.8 ps
   * - global routing
     - first route 133 overflow, setup -298.2 ps, hold -139.2 ps; at the end 105 overflow,
       setup -138.1 ps (TNS -0.70 ns), hold -114.0 ps (TNS -58.57 ns)
   * - detailed routing
     - markers by iteration 18,345, 2,705, 2,214, 67, 11, 11, 0; 831,562 um of wire, 488,414
       vias, 53 minutes with 10 threads; the route fix had nothing to do
   * - ECO
     - 105 cells to SLVT (15 refusals for hold), setup -79.7 ps (TNS -0.63 ns) to -63.6 ps
       (TNS -0.09 ns), hold -90.4 ps (TNS -33.76 ns)
   * - final
     - 33,734 cells, 6,165.1 um² of cell area (run 34: 28,807 and 5,846.0 um²)

On the routed estimate the hold misses (about 1,700 endpoints at the end of global routing) are
mostly paths from the engine into the top's broadcast and memory stages (``u_bcast``,
``u_mem_wr``, ``u_mem_req``: 607) and from receivers 1 and 3 into the router (350). The clock
gates' inputs arrive 500 to 614 ps at SS on the routed estimate against 466 to 549 ps on the
placement's estimate that the tree, its balancing against the partitions and its hold repair
saw, so the top's gated flops move about 100 ps later than the partitions' flops.

Sign-off
========

``signoff run signoff/egu.toml --record -j 14`` on the final database: **SIGNOFF FAIL**, 18
checks passed. equiv, rtl, macros, lvs and drc failed only on pending rows of run 34 that match
nothing now (the partitions' scan inputs, the undecided registers, the stale bank LEF, the 8
shorts and drc's missing result); the rows are removed, and those checks pass. levels fails
because the bank's and the engine's run-36 sign-off runs say FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 37
     - Run 34
   * - equiv, rtl
     - pass; the pending rows for the partitions' scan inputs and the undecided registers match
       nothing and are removed
     - the 20 partition scan inputs tied off
   * - macros
     - pass on the run-36 views; the row for the stale bank LEF is removed
     - the bank's LEF differed
   * - structure
     - 4 nets with drivers that can fight, ``scan_out[0]`` to ``[3]``
     - pass
   * - slack
     - setup -63.6 ps at SS at 4 endpoints (receiver 0 into the router's send-gate enables);
       hold -89.9 ps at FF at 2,002 of 19,002 endpoints (33.7 ns in all), -86.4 ps at TT
       (749), -88.7 ps at SS (231); output hold -33.5 ps at FF (``link1_credit``); pulse width
       -109.5 ps at SS at one clock pin
     - setup +2.0 ps; hold -193.9 ps at 2,217 endpoints
   * - clocks
     - port-register skew 130.9 ps at SS at 156 of 1,530 port registers (118.8 ps at TT and
       122.2 ps at FF, 13); clock-pin slew 603.7 ps at 3 of 7,261 pins
     - 148.5 ps at 980; 299.6 ps at 47 pins
   * - electrical
     - 48 pins over the 320 ps slew limit at SS (worst 676.3 ps), 33 at TT and FF
     - 53 at SS
   * - ir
     - VDD passes (1.75%, 12.3 mV at bank 3's centre); VSS 2.53% (17.7 mV) at the engine's
       centre against 2%; the top's own cells see at most 1.07% and 1.22%
     - 6.23% and 6.11%
   * - power
     - pass
     - pass
   * - routing, grid, placement, parasitics, corners, sdc, constrained, exceptions, crossings,
       gatesim, mutants, coverage, bench, design, size, lock
     - pass
     - pass
   * - lvs
     - pass (metal and vias traced to the cells' pins, the partitions to their pins only)
     - 8 shorts
   * - drc
     - pass on 250 of the die's 1,250 windows (1 h 45 min with 14 cores)
     - no result

The structure miss comes from the scan stitch: the RTL's link from bank 3 kept the name
``scan_out[k]`` after the stitch moved the port to the top's own chain end, so the written
netlist drives each port from bank 3 and from the port's buffer. The scan shift simulation of
the top's netlist fails on chains 0 to 3 the same way: the pattern comes out after 11,282 cycles
for chains of 13,038 flops, the top's own 1,756 flops of each chain bypassed; chain 4 passes.
``flow/scan.tcl`` now renames such a net (commit ``0b36fc2``), and a trial stitch of the top
writes the link as ``scan_link_out_k``; the top has not been built again with it.

The pulse-width miss, the clock-pin slew and the worst signal slew are one net:
``clknet_3_2_0_clk_regs`` runs from its BUFx12 at (189.8, 213.8) um to 17 leaf buffers and one
flop between x = 80 and 143 um, after the leaves of the register tree were dealt again and moved
to their sinks, and reaches the leaves with 676 ps of slew. The leaves' parent nets are not
buffered again after the leaves move.

Own checks
==========

``bash scripts/checks/run.sh checks`` on the run-36 partitions and this top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - setup -63.6 ps at SS (TNS -107.1 ps), hold -102.2 ps at FF (TNS -72.49 ns); across a
       partition port setup +42.7 ps, hold -63.6 ps at 630 endpoints (the engine's flit port
       into the broadcast skid); 4 loaded drivers without parasitics (the scan port buffers)
   * - clock tree (flat, SS)
     - clk insertion 801.6 ps at the latest of 52,187 sinks against 600 ps, skew 274.6 ps against
       100 ps (392.9 ps between a launching and a capturing sink); ring_clk 333.3 ps and 90.7 ps,
       which pass (run 34: 872.8 ps and 327.6 ps)
   * - placed cells
     - 277,131 (4 x 48,039 bank, 51,241 engine, 33,734 top) against about 115,000
   * - SLVT share
     - 5.73% over all levels by copies (bank 7.09%, engine 3.59%, top 1.25%)
   * - outline and pins, start utilization, channels
     - pass
   * - summed IR drop
     - the engine's own drop and the top's: VSS 3.37% (0.84% and 2.53%) against 3%, VDD 2.37%;
       the bank's and the top's 2.68% and 1.90%
   * - scan shift
     - bank and engine pass; the top fails on chains 0 to 3 as above

The bank with the committed routing stages
==========================================

The committed detailed-routing stage (M5 closed along the SRAMs' pin edges) and route fix
(markers routed again under obstructions, up to four rounds) were run on the bank's run-36
global route in a side folder, with 7 threads. Detailed routing ended at 10 markers after 30
iterations (24,316 after the first; run 36, without the M5 strips: 7), in 1 h 47 min. The route
fix removed 12 supply shapes (3 via stacks and their pads) and left 7 markers, end-of-line
spacing on M2 and M4 at (7.2, 193.7) and (7.2, 195.5) um in the north-west corner beside the SRAM
column; its four rounds left 1, 2, 3 and 4 markers, each round again at an M3 end of line of
``entry_flit[3164]`` at (7.02, 195.2) um, and the stage failed (FLW-0071). The flow as committed
therefore does not route the bank clean from that global route; run 36's bank, routed with the
earlier forms of both stages, stays the one the top uses.

Trial: the leaves' parent buffers recentred
===========================================

A trial (not in the flow) moved each buffer above the register tree's moved leaves to the
centre of its loads after the leaves were dealt again (73 buffers), on run 37's placement. On the
placement's estimate the worst slew at a leaf buffer's input fell from 313 ps to 173 ps and the
clock pins over 60 ps from 93 to 65, but hold repair after the tree ended at -59.7 ps (TNS
-10.07 ns) against -17.2 ps (TNS -2.40 ns), with RSZ-0064 and no buffer limit reached. It was not
taken; the long parent nets are still open.

Trial: hold repair on the routed estimate
=========================================

A trial (not in the flow) loaded run 37's global-route database, routed it again (setup -51.9
ps, hold -137.8 ps at FF, TNS -53.9 ns, 2,282 endpoints) and ran ``repair_timing -hold
-hold_margin 5`` on that estimate with 3 threads, beside the sign-off run's drc. Its first pass
had not ended after about 30 minutes, as in runs 30 and 31, and the trial was stopped.
