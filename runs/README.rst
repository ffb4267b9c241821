====
Runs
====

Every run below used the flow in ``flow/`` with 4 threads (8 for the bank's detailed routing in
runs 25 and 29, 7 from run 36 on, 10 for the top's detailed routing in run 37, 8 for it in run
38, and 4 for the partitions' ECO, finish and views in run 38; in run 39 every stage of a level ran at one count, 6 for the bank of run 39a and the top, 8 for the engine of run 39a, 5 for runs 39b and 39c; in runs 41 to 49, 5 for the partitions and 8 for the top, pinned by level in ``flow/flow.mk`` from run 45). Slack is at the SS corner for
setup and the FF corner for hold. Runs 01 to 09 stop after
placement, with ideal clocks; runs 20 to 26 have clock trees, and the figures of a routed run
come from extracted parasitics. The SRAMs are timed on their typical view with a 10% derate.
Area is the cell area of the level's own cells, taps included, without macros or partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - 01
     - ``egu_bank``, 156 um tall
     - detailed placement (repair stopped)
     - -1,969.6
     - -2,188.9
     - not run
     - not routed
     - not routed
     - 4,880 (synthesis)
   * - 02
     - ``egu_engine``
     - report
     - -66.8
     - -12.6
     - -3.6
     - not routed
     - not routed
     - 7,185
   * - 03
     - ``egu``
     - macro placement (failed)
     -
     -
     -
     -
     -
     -
   * - 04
     - ``egu_bank``
     - report
     - -328.7
     - -128.2
     - -8.6
     - not routed
     - not routed
     - 5,460
   * - 05
     - ``egu``, abstracts from detailed placement
     - report
     - -346.7
     - -67.5
     - -5.2
     - not routed
     - not routed
     - 3,800
   * - 06
     - ``egu_bank``, ``make ci-place`` from a clean copy
     - global placement and checks
     - not timed
     -
     -
     - not routed
     - not routed
     -
   * - 07
     - ``egu_bank``, later RTL
     - report
     - -2.4
     - -0.005
     - -6.2
     - not routed
     - not routed
     - 6,100
   * - 07
     - ``egu_engine``, later RTL
     - report
     - -3.7
     - -0.032
     - -5.2
     - not routed
     - not routed
     - 6,488
   * - 07
     - ``egu``, abstracts from the repaired partitions
     - report
     - +1.2
     - 0
     - -5.2
     - not routed
     - not routed
     - 3,585
   * - `08 <08_top_constant_fields.rst>`_
     - ``egu``, broadcast constants at the pins
     - report
     - -5.8
     - -0.006
     - -5.2
     - not routed
     - not routed
     - 3,567
   * - `09 <09_clean_rebuild.rst>`_
     - all three, clean copy
     - report
     - -2.4, -3.2, -5.8
     - -0.005, -0.007, -0.006
     - -6.2, -5.2, -5.2
     - not routed
     - not routed
     - 6,100, 6,528, 3,567
   * - `20 <20_engine_first_clock_tree.rst>`_
     - ``egu_engine``, first clock tree and global routing
     - global routing
     - -48.7
     - -0.050
     - +6.0
     - 0
     - not routed
     - not recorded
   * - `21 <21_bank_clock_tree.rst>`_
     - ``egu_bank``, clock tree, SRAM gates on the register tree
     - clock tree
     - -24.7
     - -0.054
     - +9.4
     - not routed
     - not routed
     - 6,827
   * - `22 <22_engine_detailed_route.rst>`_
     - ``egu_engine``, detailed routing
     - detailed routing (stopped, DRT-0255)
     - -58.1
     - -0.058
     - +9.1
     - 0
     - not reached
     - 7,425
   * - `23 <23_bank_global_route.rst>`_
     - ``egu_bank``, global routing
     - global routing (failed)
     - not timed
     -
     -
     - 50,055
     - not routed
     - 6,827
   * - `24 <24_partitions_first_route.rst>`_
     - ``egu_bank``, ``egu_engine``, no scan
     - engine final, bank global routing (overflow)
     - engine -10.5
     - engine -0.047
     - engine -2.5
     - engine 0, bank 519
     - engine 0
     - engine 7,420
   * - `25 <25_partitions_with_scan.rst>`_
     - ``egu_bank``, ``egu_engine``, with scan
     - engine final and sign-off, bank detailed routing
     - engine -32.8, bank -46.9 (global route)
     - engine -0.052, bank -2.33 (global route)
     - engine -7.5, bank -44.6 (global route)
     - engine 0, bank 0 (178 after repair)
     - engine 0, bank 3 (routing not finished)
     - engine 8,448, bank not recorded
   * - `26 <26_top_first_tree_and_route.rst>`_
     - ``egu``
     - global routing (stopped in its repair)
     - -1,061.3 (global route)
     -
     - -220.2 (global route)
     - 3,923
     - not routed
     -

   * - `27 <27_top_clock_trunk_and_strip.rst>`_
     - ``egu``, clock trunk, 32 um strip
     - global routing (stopped in its repair)
     - -562.0 (global route)
     -
     - -149.7 (global route)
     - 87
     - not routed
     -
   * - `28 <27_top_clock_trunk_and_strip.rst>`_
     - ``egu``, channels kept free while placing
     - global routing (stopped, dropped)
     - -718.5 (global route)
     -
     - -95.6 (global route)
     - 491
     - not routed
     -
   * - `29 <29_bank_routed_and_signed_off.rst>`_
     - ``egu_bank``
     - final and sign-off
     - -125.0
     - -16.25
     - -49.1
     - 0 (178 after repair, run 25)
     - 0 (3 markers, cleared by the route fix)
     - 7,360.5

   * - `30 <30_top_placement_slew_limit.rst>`_
     - ``egu``, slew limit from placement
     - global routing (stopped in its hold repair)
     - -321.7 (first global route)
     -
     - -337.7 (first global route)
     - 299
     - not routed
     -
   * - `31 <30_top_placement_slew_limit.rst>`_
     - ``egu``, hold repair capped
     - global routing (stopped in its hold repair)
     -
     -
     -
     -
     - not routed
     -
   * - `32 <34_top_routed_and_signed_off.rst>`_
     - ``egu``, no hold repair on the routed estimate
     - GDS, sign-off run (netlist checks stopped at a name clash)
     - -44.6
     - -0.39
     - -225.6
     - 180
     - 0 markers
     - 5,880.2
   * - `33 <30_top_placement_slew_limit.rst>`_
     - ``egu``, local receiver in the south strip (trial)
     - clock tree (dropped)
     - +0.2
     -
     - -59.1 (repair stopped at the buffer limit)
     - not routed
     - not routed
     -
   * - `34 <34_top_routed_and_signed_off.rst>`_
     - ``egu``, clock leaves dealt again, trunk nets renamed, ECO
     - GDS, full sign-off run
     - +2.0
     - 0.00
     - -193.9
     - 141
     - 0 markers (8 LVS shorts)
     - 5,846.0
   * - `35 <34_top_routed_and_signed_off.rst>`_
     - ``egu_bank``, ECO on run 29's routed database
     - GDS, full sign-off run
     - +0.9
     - 0.00
     - -49.1
     - 0 (run 25)
     - 0 markers
     - 7,360.5
   * - `36 <36_partitions_rebuilt.rst>`_
     - ``egu_bank``, rebuilt from the RTL on a new machine
     - GDS, full sign-off run
     - +0.3
     - 0.00
     - -5.4
     - 0 (253 after repair)
     - 0 markers (7 before the route fix)
     - 7,360.1
   * - `36 <36_partitions_rebuilt.rst>`_
     - ``egu_engine``, rebuilt from the RTL on a new machine, M5 closed along the SRAMs' pin
       edges while routing
     - GDS, views, full sign-off run
     - -29.3 (-16.0 in the flow)
     - -1.36
     - -7.3
     - 0
     - 0 markers (2 without the M5 strips)
     - 8,416.9
   * - `37 <37_top_rebuilt.rst>`_
     - ``egu`` on the run-36 partitions, local receiver fenced into the south strip, denser
       M8 and M9
     - GDS, full sign-off run
     - -63.6 (-79.7 before the ECO)
     - -0.09
     - -89.9
     - 133 (105 after repair)
     - 0 markers
     - 6,165.1
   * - `38 <38_committed_route_and_vt_eco.rst>`_
     - ``egu_bank`` routed by the committed stages from its run-36 global route; ECO with
       slew and hold swaps at every level; ``egu`` rebuilt with the scan fix
     - GDS, views, full sign-off runs
     - bank +0.4, engine -29.3 (-16.0 in the flow), top -40.5
     - top -0.17
     - bank -1.4, engine met, top -111.3
     - top 161 (111 after repair)
     - 0 markers (bank 10 before the route fix)
     - bank 7,360.1, top 6,165.4

   * - `39 <39_flop_names_and_cloned_gates.rst>`_
     - ``egu_engine`` rebuilt from the RTL, flop names kept, clock gates cloned (run 39b)
     - GDS, views, full sign-off run
     - -15.0 (-14.5 in the flow)
     - -0.71
     - met
     - 0
     - 0 markers
     - 8,722.1 (all cells)
   * - `39 <39_flop_names_and_cloned_gates.rst>`_
     - ``egu_bank`` rebuilt the same way, 5 ps hold margin at the global route (run 39c)
     - GDS, views, full sign-off run
     - -1.9 (-6.8 in the flow)
     - -0.002
     - -1.7 (at SS)
     - 0
     - 0 markers
     - 7,707.8 (all cells)
   * - `39 <39_flop_names_and_cloned_gates.rst>`_
     - ``egu`` on the run-39 partitions, its clock gates cloned
     - GDS (flow's figures; no full sign-off run)
     - -62.2
     - -0.82
     - -27.2
     - 147
     - 0 markers
     - 6,762.7 (all cells)
   * - `41 <41_rebuild_and_routed_eco.rst>`_
     - ``egu_bank`` rebuilt, then the ECO stage with routing
     - GDS, views, full sign-off run: SIGNOFF PASS
     - +2.2 (-2.7 in the flow)
     - 0
     - +4.5
     - 0
     - 0 markers
     - 7,731.1 (all cells)
   * - `41 <41_rebuild_and_routed_eco.rst>`_
     - ``egu_engine`` rebuilt under the measured memory budget; the ECO stage's route ended at
       149 markers and was withdrawn
     - GDS, views, full sign-off run: SIGNOFF FAIL
     - +2.9 (flow)
     - 0
     - -32.8 (flow)
     - 0
     - 0 markers
     - 8,716.7 (all cells)
   * - `41 <41_rebuild_and_routed_eco.rst>`_
     - ``egu`` on run 41's partition views, register tree balanced by delay
     - GDS (sign-off run limited to slack, clocks, electrical and ir)
     - -49.2
     - -0.19
     - -9.0
     - 203
     - 0 markers
     - 7,017.1 (all cells)
   * - `42 <42_eco_route_clock_leaves.rst>`_
     - ``egu`` from run 41's swaps database, the ECO stage with routing, 19 clock leaves moved
     - GDS (sign-off run limited to slack, clocks and electrical)
     - -5.2
     - -0.01
     - -21.2
     - 203 (run 41's route)
     - 0 markers
     - 7,051.8 (all cells)
   * - `42 <42_eco_route_clock_leaves.rst>`_
     - ``egu_bank`` revision 1 on the signed-off bank (129 cells added, 166 moved)
     - GDS, sign-off run in the revision's copy: SIGNOFF FAIL
     - -235.0
     - -36.9
     - +4.5 (flow)
     - not measured
     - 0 markers
     - 7,679.9 (all cells)
   * - `43 <43_eco_route_own_edits.rst>`_
     - ``egu_bank``, the ECO stage with routing again, tie cells split (271 cells added)
     - GDS, sign-off run: setup misses (SIGNOFF FAIL)
     - -1.5
     - -0.00
     - met
     - run 41's route
     - 0 markers
     - 7,730.4 (all cells)
   * - `43 <43_eco_route_own_edits.rst>`_
     - ``egu_engine``, the ECO stage with routing, marker rounds over 2 um areas
     - stopped at 1,067 markers; sign-off run on the swaps database: SIGNOFF OPEN
     - +2.9 (flow)
     - 0.00
     - -32.8
     - run 41's route
     - 1,067 markers (stage stopped)
     - not measured
   * - `44 <44_routed_rounds_and_engine_rebuild.rst>`_
     - ``egu_bank``, the ECO stage with its routed round (5 cells resized for setup)
     - GDS, sign-off run: SIGNOFF PASS
     - +6.3
     - 0.00
     - +4.7
     - run 41's route
     - 0 markers
     - 7,730.4 (all cells)
   * - `44 <44_routed_rounds_and_engine_rebuild.rst>`_
     - ``egu_engine``, rebuilt from synthesis, wire bounded at 60 um before routing
     - GDS, sign-off run: SIGNOFF PASS
     - +5.2
     - 0.00
     - +5.0
     - 0 overflow
     - 0 markers
     - 8,983.8 (all cells)
   * - `44 <44_routed_rounds_and_engine_rebuild.rst>`_
     - ``egu``, the ECO stage with the measured port window and a routed round (746 cells added)
     - GDS, sign-off run ended before it finished (22 checks reported)
     - met
     - 0.00
     - -1.5
     - run 41's route
     - 0 markers
     - 7,069.1 (all cells)
   * - `45 <45_clean_machine_rebuild.rst>`_
     - ``egu_bank``, rebuilt from synthesis on a new machine
     - GDS, sign-off run: SIGNOFF PASS
     - +6.3
     - 0.00
     - +4.7
     - 0 overflow
     - 0 markers
     - 7,730.4 (all cells)
   * - `45 <45_clean_machine_rebuild.rst>`_
     - ``egu_engine``, rebuilt from synthesis on a new machine
     - GDS, sign-off run: SIGNOFF PASS
     - +5.2
     - 0.00
     - +5.0
     - 0 overflow
     - 0 markers
     - 8,983.8 (all cells)
   * - `45 <45_clean_machine_rebuild.rst>`_
     - ``egu``, rebuilt from synthesis and its floorplan on run 45's partition views
     - ECO stage with routing (marker rounds running when recorded)
     - -11.9 (flow, after the swaps)
     - 0.02
     - -24.2 (flow, after the swaps)
     - 152 overflow
     - 0 markers after detailed routing; 930 after the ECO stage's first route
     - not measured
   * - `46 <46_credit_loop_and_weight_queue.rst>`_
     - ``egu_bank``, rebuilt from synthesis (RTL unchanged)
     - GDS, sign-off run: SIGNOFF PASS
     - +6.3
     - 0.00
     - +4.7
     - 0 overflow
     - 0 markers
     - 7,730.4 (all cells)
   * - `46 <46_credit_loop_and_weight_queue.rst>`_
     - ``egu_engine``, rebuilt from synthesis with the 32-beat weight queue
     - ECO stage with routing (216 markers that its marker rounds did not move)
     - +8.1 (flow, after the swaps)
     - 0.00
     - -12.9 (flow, after the swaps)
     - 0 overflow
     - 0 markers after detailed routing; 216 after the ECO stage's first route
     - not measured
   * - `47 <47_engine_route_session.rst>`_
     - ``egu_engine``, its ECO stage with routing again (476 hold buffers)
     - ECO stage with routing (marker rounds running when recorded)
     - +2.8 (flow, after a full route of the stage's cells; not kept)
     - 0.00
     - +1.2 (same route)
     - 0 overflow
     - 216 in the stage's own session, 0 when its routed database was read in a new session
     - not measured
   * - `47 <47_engine_route_session.rst>`_
     - ``egu``, from synthesis in a copy, on the engine's views of its withdrawn ECO stage
     - route fix (stopped in its swap stage)
     - -294.0 (global route's estimate)
     - -38.0
     - -15.9 (global route's estimate)
     - 106 overflow
     - 0 markers after detailed routing
     - not measured
   * - `48 <48_receiver_pop.rst>`_
     - ``egu``, copy 48a at ``21ec9a1``: receivers decide their own pop; on the engine's views of its
       withdrawn ECO stage
     - global route
     - -82.5 (global route's estimate)
     - -0.40
     - -33.7 (global route's estimate)
     - 128 overflow
     - not routed
     - not measured
   * - `49 <49_engine_signoff_and_top_tree.rst>`_
     - ``egu_engine``, its ECO stage with routing, session ahead of the marker rounds
     - sign-off (SIGNOFF FAIL: slack, goals)
     - -0.5 (sign-off; +4.2 on the stage's extraction)
     - -0.00
     - +0.7 (sign-off)
     - 0 overflow
     - 216 in the stage's own session, 0 in a session of its own
     - die 19,092 (limit 18,900)
   * - `49 <49_engine_signoff_and_top_tree.rst>`_
     - ``egu_engine``, its ECO stage again with the setup margin widened by 7.4 ps (withdrawn with
       that layout)
     - sign-off (SIGNOFF FAIL: goals)
     - +4.3 (sign-off; +7.3 on the stage's extraction)
     - 0.00
     - +0.7 (sign-off)
     - 0 overflow
     - 219 in the stage's own session, 0 in a session of its own
     - die 19,092
   * - `49 <49_engine_signoff_and_top_tree.rst>`_
     - ``egu_engine``, from synthesis at a starting utilization of 0.486
     - sign-off (SIGNOFF PASS)
     - +5.7 (sign-off; +6.6 on the stage's extraction)
     - 0.00
     - +4.8 (sign-off)
     - 0 overflow
     - 48 in the stage's own session, 0 in a session of its own
     - die 18,831
   * - `49 <49_engine_signoff_and_top_tree.rst>`_
     - ``egu``, copies of the clock-tree stage with the delay chains at their loads (engine's
       run-46 views)
     - clock tree
     - -0.9 (placement estimate)
     - -0.00
     - +5.0 (placement estimate)
     - not routed
     - not routed
     - not measured

Hold slack before a clock tree only shows that the flow reads the FF corner. It is repaired
after the tree. Runs 20 to 23 started from the placements of run 07, before the engine's output
stage became one module, so their databases are stale against the landing RTL.

``signoff.csv`` holds the figures of full sign-off runs, written by ``signoff run --record``; it
has the sign-off runs of run 46 for the bank, of run 49 for the engine and of run 38 for the top; the top's run 34 wrote no figures (its run was
cut off).
