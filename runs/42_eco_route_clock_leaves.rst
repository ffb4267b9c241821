=====================================================================
Run 42: the ECO stage with routing on the engine and the top, revision 1
=====================================================================

Run 41's build folder survived, so this run starts from its swaps databases (``14_eco``) and
repeats only the ECO stage with routing (``15_eco_route``) and the stages after it, with ``make
-o LEVEL-eco``. The engine ran at 5 threads and the top at 8, as in run 41. The top's stage ran on
the partition views of run 41 (the bank after its ECO stage, the engine's swaps database), and
its floorplan stamp predates both, so a clean ``make`` rebuilds the top from its floorplan. The
bank was not run again: its signed-off database comes from the stage at commit ``ee5b701``, and
each change to the stage below makes the bank's stamp stale.

The engine's stage
==================

Run 41 withdrew the engine's route at 149 markers. Each pass below started from the same
``14_eco`` database.

.. list-table::
   :header-rows: 1

   * - Pass (commit)
     - Change
     - Result
   * - 1 (``21a1310``)
     - new cells legalized with the one-site padding of the placement stage and kept out of a
       4 um band beside each macro edge with pins; slew counted at every corner
     - no new cell abutting another and none in a band, but 184 markers from the 8th iteration
       to the 30th; 114 of them within 1 um of a new cell, most around the input queue's hold
       buffers above the parking SRAMs (53 to 55, 125 to 129 um); withdrawn
   * - 2 (``98aae6e``)
     - a clock leaf more than 30 ps of wire behind its parent moves to a nearer parent
     - ``clkbuf_leaf_59_clk`` moved from ``clkbuf_4_9__f_clk`` (74.6 ps of wire at SS, across
       the SRAMs) to ``clkbuf_4_13__f_clk``; hold buffers 101 to 49, cells added 135 to 83; the
       route stayed at 51 markers from the 8th iteration to the 30th, and the run was lost at its
       end, because its script was rewritten in place while it ran
   * - 3 (``fe4a46b``)
     - nets named by the markers that the iterations leave lose their wires and are routed
       again, twice at most
     - see below

The third pass moved the same leaf, added 83 cells (34 slew buffers, 49 hold buffers) and met
every figure on its own extraction (setup +6.2 ps, hold +3.9 ps at FF, no slew pin). Its route
stopped once on DRT-1231 (``u_mem/weight_row_q[29]``) and ended at 51 markers, and both rounds on
the 46 nets that the markers named came back to the same 51, so the changes were withdrawn again
and the engine's final database is still its swaps database.

Of the 51 markers, 26 name a net of a new slew buffer and 16 the write-data, parking-data or
weight-data nets. 18 lie within 6 um of a corner of the parking SRAMs, where the band beside
their pin edges ends and the write-data nets' slew buffers were legalized just past it: north-west
(28 to 29 um, 121 to 127 um), north-east (59 to 64 um, 121 um) and south-east (64 um, 79 um).
The rest lie beside slew buffers and data nets elsewhere in the core (22.3, 44.8 um and 69.0,
69.6 um, for example). The band covers only the length of a pin edge. Continuing it round the
corners, or placing a slew buffer that drives SRAM pins away from the macro, is the next step,
and it was not run.

The top's stage
===============

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Before
     - Pass 1 (``21a1310``)
     - Pass 2 (``307b6e5``)
   * - setup at SS
     - -49.2 ps (TNS -0.19 ns)
     - -41.3 ps (TNS -0.42 ns)
     - -5.2 ps (TNS -0.01 ns)
   * - hold at SS, FF
     - +1.1 ps, -13.0 ps (TNS -0.62 ns)
     - +5.0 ps, +3.8 ps
     - -6.4 ps, -21.2 ps (TNS -0.04 ns)
   * - clock leaves moved
     -
     -
     - 19 on ``clk``, 2 on ``ring_clk``
   * - cells added (hold buffers)
     -
     - 444 (420)
     - 459 (441)
   * - nets routed again, markers
     -
     - 886, 0
     - 921, 0
   * - placed cells
     - 40,102
     - 40,546
     - 40,561

In pass 1 the setup repair met +13.6 ps on the placement's estimate, but the path from receiver
3's read select to the enable of a copy of the router's port 3 send gate came back at -41.3 ps
after routing. Its launching flop is clocked at 702 ps, through ``clkbuf_leaf_70_clk_regs`` (108 ps,
most of it the wire from ``wire6396``), and the gate's copy at 598 ps, and a hold buffer of an
earlier stage sits on the path. Pass 2 moved that leaf and eight more under ``wire6396`` to
nearer nodes, which took setup to -5.2 ps. The new parents' routed wires clocked some launching
flops earlier than the estimate had them, and the worst hold path, a scan link in receiver 4
(``write_pointer[1]`` to ``arrival_flit[121]/SI``), misses by 21.2 ps at FF, its capturing flop
65 ps later behind the gated arrival clock. The stage repairs only once, before routing, so these
misses stay.

Pass 1 also buffered the spare inputs of the partitions, which a tie cell drives. Sign-off then
timed the new buffers' inputs at 816 ps, so tie cells' nets now get no slew buffer.

The top's limited sign-off
--------------------------

``signoff run signoff/egu.toml --only slack,clocks,electrical`` on each pass's final database
(``-j 3``, beside the other runs; pass 1 also ran ir):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 41
     - Pass 1
     - Pass 2
   * - setup at SS
     - -49.2 ps at 11
     - -41.3 ps at 14
     - -5.2 ps at 3 (``g_receive[4].u_link_rx/read_select[2]`` to ``owed[2]``)
   * - hold at FF
     - -9.0 ps at 12
     - met (its pending row matched nothing)
     - -21.2 ps at 3
   * - slew over 320 ps
     - 1 pin at SS, 8 at FF
     - 4 pins, the new buffers on the tie cells' nets (816 ps)
     - none
   * - port-register skew at SS
     - 67.0 ps at 216
     - 67.1 ps at 216
     - 81.2 ps at 223 (and 61.2 ps at TT at one)
   * - clock-pin slew at TT
     - 97.3 ps at 2
     - 97.3 ps at 2
     - 97.3 ps at 2
   * - ir
     - pass (VSS 1.62%)
     - pass
     - not run

``build/egu`` holds pass 2. Moving leaves took setup nearly to zero but clocked some port
registers earlier (``g_receive[4].u_link_rx/arrival_valid`` at 602.5 ps against a mean of 683.7
ps), so the port-register skew grew.

The top's port registers (216 of 1,530 over at SS in pass 1, from the sign-off's own arrivals)
sit behind two kinds of branch. The late ones, 173 registers at 739 to 751 ps, are behind the
gated arrival clocks of receivers 0 and 1 and the broadcast port's pin clocks; the early ones,
43 registers at 622 to 628 ps, are behind the memory write port's gated clocks and two register
leaves. The mean is 684.2 ps and the limit 55.5 ps, so the 129 ps between them is wider than
the 111 ps window, and no resizing of leaf buffers recovers it. The gated branches need balancing
in the top's tree, on the global route's parasitics, where the placement's estimate held them
within 10 ps in run 41. The two clock pins over 60 ps at TT are a reset synchronizer's flops of
bank 3 (``u_reset_bank3/reset_n_out``), clocked through a BUFx12f that repair put 132 um away.

Revision 1 on the bank
======================

``make eco-rev1-egu_bank -o egu_bank-final NUM_THREADS=5`` on the bank's signed-off database:

.. code-block:: text

   compared points                  9295
   points changed                    328
   cells added                       129
   cells moved                       166 (0.34%)
   cells resized                     585
   clock buffers added                 0
   nets rerouted                    1672
   router markers                      0
   setup at SS, extracted         -235.0 ps (TNS -36906.2 ps)
   hold at FF, extracted             4.5 ps (TNS 0.0 ps)

``signoff run eco/rev1/signoff/egu_bank.toml -j 2`` in the revision's copy: **SIGNOFF FAIL**, 22
checks passed, among them frozen, equiv, rtl, lvs, drc, placement, clocks and goals (cells added
129 of 150, moved 166 of 493). Slack fails at -235.0 ps at SS (317 endpoints, TNS -36.9 ns),
electrical at 24 pins over 320 ps at SS (worst 352.0 ps at ``g_port[0].u_queue/_2042_/B``),
gatesim and the bench, coverage and mutants checks on the listed starvation run, and record,
which compares the revision's setup with the base bank's figure in ``runs/signoff.csv``.

The worst path runs from ``u_accumulate/pick_slot[1]`` through the row table's free-entry logic
into the admission reserve and on to the head of port 1's queue. The reserve's count of free
entries is written as a thermometer over the 16 entries, one entry after another, and synthesis
keeps it about a dozen gates deep (``eco1_126_`` to ``eco1_224_`` in ``u_admit``, 620 ps at SS),
where the base's reserve of 0 needs a single OR. The resizer took the placement's estimate from
-658 ps to -163 ps and could go no further without buffers. A balanced count in the revision's
patch is the fix; it changes the logic that revision 1's mutant draw and its admission proof are
built on, so both would run again.

Revision 2 was not run: its make target first remade revision 1 after ``flow/reroute.tcl``
changed, and was stopped.

Own checks
==========

``scripts/checks/run.sh checks`` (``NUM_THREADS=8``) on the final databases after run 42: 8 passed,
4 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 41
     - Run 42
   * - flat timing, setup at SS and hold at FF
     - -49.2 ps (top), -32.8 ps (engine)
     - -5.2 ps (top), -32.8 ps (engine)
   * - flat timing across a partition port
     - +7.8 ps, +11.1 ps
     - +7.7 ps, +11.1 ps
   * - clock tree, clk insertion and skew
     - 851.6 ps, 235.7 ps
     - 851.9 ps, 236.1 ps
   * - placed cells, top
     - 40,102 (miss)
     - 40,561 (miss)
   * - SLVT share, outline and pins, start utilization, channels, scan shifts
     - pass
     - pass
   * - summed IR drop
     - cannot run
     - cannot run (no engine report in ``build/signoff``)

Not run
=======

The bank's stage with the changed script; the top's full sign-off, levels and the summed IR;
``make signoff`` in one go; revision 2 and the revisions' top; the hand-off views.
