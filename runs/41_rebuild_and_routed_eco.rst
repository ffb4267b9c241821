================================================================
Run 41: every level rebuilt, and an ECO stage with routing
================================================================

The build folder was lost with the machine, so every level was built again from the RTL with
the committed scripts: the partitions at 5 threads side by side, the top at 8. Run 40, the top's
first build with the register tree balanced by delay (``top_leaves_balance`` in
``flow/clock_top.tcl``) and the denser M6 and M7 grid, was cut off in its global route by the
same loss; its clock-tree figures are given with the top below.

The partitions
==============

The bank's stages repeated run 39c to the figure: 1,928 hold buffers after the tree, 62 at the
global route (setup -10.4 ps, hold +2.8 ps), no router marker after 5 iterations, and the
ECO's swaps took setup from -74.6 ps to -6.8 ps and hold from -5.0 ps to -0.2 ps with 20 slew
pins left. Detailed routing took 63 minutes beside the engine's (run 39c: 28 minutes alone).

The engine's constraints changed after run 39b, when its memory inputs took the measured
budget of 320 ps, so its build differs from run 39b from synthesis on:

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, hold at FF)
     - Run 39b
     - Run 41
   * - clock tree, after repair
     - not recorded
     - setup +0.1 ps, hold +4.7 ps, 2,862 hold buffers
   * - global route, after repair
     - 1,064 hold buffers
     - 1,024 hold buffers; hold +10.0 ps after its repair, -50.2 ps after the last full route
   * - ECO swaps
     - setup -41.5 to -14.5 ps, hold -6.5 to +0.2 ps
     - setup -52.6 to +2.9 ps, hold -40.7 to -32.8 ps (TNS -0.45 ns), 25 to 6 slew pins
   * - own tree at SS
     - 317.8 to 466.9 ps
     - 320.0 to 490.0 ps

The engine's hold misses lie between flops of the input and parking queues, flop to flop. On
the worst path (``u_in/u_queue/u_entries/g_entry[0].value[29]`` to ``u_in/u_queue/head_data[29]``,
-32.8 ps at FF) the capturing flop is clocked 101 ps after the launching one, and 90 ps of that is
the wire from ``clkbuf_4_9__f_clk`` to the leaf buffer ``clkbuf_leaf_59_clk`` (48 fF on the
parent net). The leaf regrouping moved that leaf away from its parent, as it did at the top
before run 39; the partitions' flow does not move parents after it.

The ECO stage
=============

``15_eco_route`` (``flow/eco_route.tcl``) runs on the extracted routed database after the
swaps. With the case on ``scan_en`` lifted, each signal net with a pin over 288 ps at SS (10%
under the kit's limit) gets its loads split into groups of at most 12 behind buffers, or one
buffer and a larger driver where the wire is what is slow. Then ``repair_timing`` repairs setup
with 5 ps of margin and hold with 5 ps at SS and FF. Only new and resized cells are legalized,
and only the nets whose pins changed are routed again. Its trials on copies of the ``14_eco``
databases found three faults before the committed version:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - script replaced while its run was going
     - the run read the rest of the new file from the old offset and stopped on a broken line;
       a stage script is only replaced whole while a run uses it
   * - nets looked up by STA's name
     - the database keeps the brackets of net names escaped, so every bus bit was missed and
       the engine's write-data nets stayed at 396.7 ps; nets are now found from their pins
   * - new nets made before the router's incremental window
     - 0 markers, but sign-off's lvs found the engine's 135 new nets open, since the global
       router leaves out nets it did not see made and the detailed router had no guides for
       them; each new net is now made again inside the window

The committed stage on run 41's partitions (5 threads):

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - ``egu_bank`` before
     - ``egu_bank`` after
     - ``egu_engine`` before
     - ``egu_engine`` after
   * - setup at SS
     - -6.8 ps
     - -2.7 ps
     - +2.9 ps
     - +6.2 ps
   * - hold at SS, FF
     - +4.6 ps, -0.2 ps
     - +9.0 ps, +3.9 ps
     - +0.3 ps, -32.8 ps
     - +7.4 ps, +3.6 ps
   * - signal-net pins over 320 ps at SS, case on ``scan_en`` lifted
     - 84 (worst 1,335.7 ps)
     - 0
     - 6 (worst 396.7 ps)
     - 0
   * - nets over 288 ps, slew buffers, drivers sized up
     - 22, 57, 10
     -
     - 20, 34, 6
     -
   * - hold buffers
     - 217
     -
     - +7.4 ps, +3.6 psBUF
     -
   * - cells added, resized, moved
     - 274, 16, 5
     -
     - 135, 7, 1
     -
   * - nets routed again, markers
     - 528, 0 after 17 iterations
     -
     - 258, 149 after three routes
     -
   * - placed cells
     - 49,054
     - 49,328
     - 51,937
     - withdrawn (51,937 kept)

The engine's changes were withdrawn: its route stopped twice on DRT-1231 and then stayed at 149
markers (79 shorts, 28 metal spacings, 22 end-of-line keep-outs among them) from its 8th
iteration to its 30th, around the new slew buffers and the write-data nets at the parking
queue's SRAM. A full route of every signal net in an earlier try of the same stage also ended at
149. The stage now withdraws a route that leaves markers and passes the swaps' database on
unchanged (commit ``27000e5``, not run yet), which is what the engine's final database is.

The bank's count before the stage (84 pins) includes pins that sign-off's electrical check does
not report (run 39c: 20 pins, worst 344.5 ps); which pins make the difference was not looked
into. The engine's incremental detailed route stopped twice with DRT-1231, on the test enables
``u_in/park_address[2]`` and then ``u_mem/weight_row_q[29]`` of scan flops whose nets the stage
had not touched. In the first try a second stop had every signal net routed again; with the
retry limit raised (commit ``2427c80``) each stop took only the named net, and the third route ran
its 30 iterations.

The bank's sign-off
===================

``signoff run signoff/egu_bank.toml --record -j 5`` on the bank's final database after the stage
(commit ``ee5b701`` with the pending rows of run 39c): **SIGNOFF FAIL**, 26 checks passed, slack
and electrical failed only because the rows for the bank's setup, hold and slew matched
nothing. Setup was met at every corner (+2.2 ps at SS), hold as well (+4.5 ps), and no pin was over
the slew limit. The three rows were removed, and the same command ran again (36 minutes beside
the top's and the engine's routing):

.. code-block:: text

   SIGNOFF PASS egu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7663.2 wire_length_um=5.5209e+05 power_mw=20.728 period_ns=1.111
            setup_slack_ns=0.002161 hold_slack_ns=0.004478 timed_endpoints=36000

lvs, drc (38 of 189 windows), equiv, gatesim, mutants, coverage, crossings, power (20.73 mW), ir
and rtl pass among them, with the testbench of this landing (revision 1's ``--seed 2`` survivors
answered). The bank's stage ran with ``flow/reroute.tcl`` before its retry limit on DRT-1231
stops was raised (below); it met no such stop, so the raised limit leaves its result as it is.

The top
=======

The top was built on run 41's partition views as they stood before the ECO stage existed
(their ``14_eco`` databases), at 8 threads. Its register tree was balanced by delay after the
tree builder: from the clock port down, each node gets as many BUFx4f delay buffers (about 21 ps
each) ahead of its clock input as the gap between the 90% quantile of the flops' arrivals and the
latest flop below it allows.

.. list-table::
   :header-rows: 1

   * - Top's register tree at SS (placement's estimate)
     - Run 39
     - Run 40
     - Run 41
   * - flops before the balance
     - 529 to 834 ps after the tree (no balance)
     - 608.1 to 824.0 ps, median 682.9 ps
     - 608.1 to 824.0 ps, median 679.7 ps
   * - delay buffers, flops after it
     -
     - 349, 719.1 to 823.8 ps (10% 729.3, 90% 747.5)
     - 353, 714.0 to 823.8 ps (10% 723.5, 90% 742.5)
   * - trunk ahead of the partitions
     - 9 buffers
     - 12 buffers, 3 ahead of the engine's leaf
     - 12 buffers, 2 ahead of the engine's leaf
   * - hold repair after the tree
     - 474 buffers, +4.8 ps (trial); -98.2 ps with the committed scripts
     - 985 buffers, +4.8 ps
     - 521 buffers, +4.9 ps, setup +3.8 ps

On the global route's estimate the tree read differently. The first route ended at 310 overflow
(M4 159, M6 95, M2 34, M5 22), setup was -436.9 ps at 115 endpoints in receiver 3's credit count
(``g_receive[3].u_link_rx/owed[2]``) and -79.9 ps after repair, and hold was -79.4 ps at 1,850
endpoints (TNS -29.0 ns), most of them the scan inputs of the router's send registers. The hold
repair took 918 buffers and about 95 minutes to reach +10.0 ps (run 39: 63 buffers, 30 minutes).
After the slew repair (99 buffers) and the last route, the stage ended at setup -140.5 ps (TNS
-3.78 ns), hold -19.9 ps and 203 overflow (M4 112, M2 45, M6 34; run 39: 147, M4 85, M6 39,
M2 21).

.. list-table::
   :header-rows: 1

   * - Top, later stages
     - Run 39
     - Run 41
   * - detailed route
     - 0 markers after 7 iterations (33 min at 6 threads)
     - 0 markers after 4 iterations (85 min at 8 threads beside the partitions' runs)
   * - ECO swaps (flow's figures)
     - setup -201.3 to -62.2 ps, hold -35.1 to -27.2 ps, 7 slew pins
     - setup -104.5 to -49.2 ps (TNS -0.19 ns), hold -16.7 to -13.0 ps (TNS -0.62 ns), 9 slew
       pins (worst 331.2 ps, 8 of them test enables of receiver 1's entry gates)
   * - final
     - 36,970 cells, 6,762.7 um²
     - 40,102 cells, 7,017.1 um²
   * - top's flops at SS, extracted
     - 529 to 834 ps
     - 542.9 to 851.6 ps (308.6 ps)

The balance holds on the placement's estimate only. After routing the top's flops spread almost
as widely as in run 39, and hold repair on the routed estimate needed 918 buffers where the
tree stage had needed 521. Which clock nets the routed estimate slows was not analysed. The top
ran the flow's chain as it stood when it started, without the ECO stage with routing, which was
committed while it ran. Its sign-off reads the bank's views after that stage.

Sign-off of the engine and the top
==================================

``signoff run signoff/egu_engine.toml --record -j 4`` on the engine's final database (its swaps,
the ECO stage withdrawn): setup passes at every corner; slack fails on hold, -32.8 ps at FF at 21
of 23,025 endpoints and -12.0 ps at TT at 14, the queue paths above, which had no row (added);
electrical fails on 6 pins at SS (worst 396.7 ps at ``u_out/u_write_port/_1801_/B``) and 4 at TT
and FF, whose rows named SS only (widened). It ends **SIGNOFF FAIL** with 26 checks passed, lvs,
drc, equiv, gatesim, mutants, coverage, crossings, power (26.27 mW) and ir among them.

``signoff run signoff/egu.toml --only slack,clocks,electrical,ir -j 6`` on the top's final
database with the bank's views after the ECO stage:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 39
     - Run 41
   * - setup at SS
     - -62.2 ps at 27 endpoints
     - -49.2 ps at 11 (0.19 ns in all), the same send-gate enables of port 3
   * - hold at FF
     - -31.8 ps at 385 endpoints
     - -9.0 ps at 12 (52 ps in all), scan links in the ring registers; TT -3.7 ps at 3
   * - signal slew
     - 7 pins, worst 623.7 ps
     - 1 pin at SS (331.2 ps), 8 at FF (325.6 ps, receiver 1's entry gates' test enables)
   * - port-register skew at SS
     - 123.2 ps at 254 registers
     - 67.0 ps at 216 (against 55.5 ps)
   * - clock-pin slew at TT
     - 100.7 ps at 2 pins
     - 97.3 ps at 2
   * - IR
     - VSS 2.70%
     - VSS 1.62%, VDD 0.93% (pass)

The run ends SIGNOFF FAIL only on ir, whose VSS row matched nothing (removed), and open on the
rest. The top's full sign-off run, and with it levels and the summed IR, did not run.
