================================================================
Runs 32, 34 and 35: the top routed, its clock leaves, the ECO
================================================================

Run 32: the top's first detailed route and sign-off run
=======================================================

Run 32's global-route database (``runs/30_top_placement_slew_limit.rst``) was routed in detail
with 12 threads: 20,630 markers after the first iteration, then 3,192, 2,410, 46, 8, 6, 6 and 0
after the eighth, in 39 minutes (838,318 um of wire, 483,871 vias). The route fix stage had
nothing to remove. The finish stage gave, extracted:

.. list-table::
   :header-rows: 1

   * - Figure (setup SS, hold FF)
     - End of global routing
     - Final, extracted
   * - worst setup slack
     - -61.1 ps
     - -44.6 ps
   * - total negative setup slack
     - -0.24 ns
     - -0.39 ns
   * - worst hold slack
     - -327.4 ps
     - -225.6 ps
   * - total negative hold slack
     - -105.5 ns
     - -85.4 ns
   * - cells, cell area
     - 29,234
     - 29,234, 5,880.2 um²

``signoff run signoff/egu.toml --record -j 8`` on that layout could not judge it: 14 nets of the
clock trunk had the names of the buffers that drive them (``clk_delay_0`` to ``clk_delay_6``,
``clk_trunk_west``, ``clk_trunk_centre``, ``clk_trunk_east``, ``clk_trunk_wait_u_engine_0`` to
``_3``), which is not legal Verilog, so the netlist did not load for rtl, structure, crossings,
equiv, gatesim, power and IR (each ERROR), and the parasitics check failed on the same 14 nets.
Among the checks that ran, it found the top's clock leaves at up to 628 ps of clock-pin slew at
TT (``u_router/_3792_/CLK``; 631 of 7,261 clock pins over 60 ps), port-register skew of 142.5 ps
at SS against 55.5 ps, hold misses at 1,887 endpoints at FF (-225.6 ps), 12 setup endpoints
(-41.5 ps), pulse width at 41 clock pins, output hold at ``ring_out_data``, 188 to 200 pins over
the slew limit, the functional budget of the scan ports missing from ``signoff/egu.toml``, and
LVS with 7 shorts between nets of the top (one of them joins VDD, VSS and two clock nets; the
partitions are traced to their pins only). The macros check found that the bank's abstract LEF
differs from the one that the top's database was made with in the obstructions on the
threshold-voltage implant layers: the top's floorplan read the bank's run-25 abstract, and the
bank's views were written again from run 29. Routing, grid, placement, corners, mutants,
exceptions, constrained, design, bench and coverage passed. The run was superseded by run 34.

Reading the clock of run 32
===========================

On run 32's global-route estimate, ``u_router/_3806_/CLK`` was clocked at 994.5 ps at SS: the
last wire, from the gated tree's leaf ``clkbuf_4_9__f_u_router/g_port[4].send_clk`` (BUFx12,
10 sinks, 53.3 fF), took 278.4 ps and arrived with 836 ps of slew, and the receiver's entry
leaves did the same (225.7 ps, 678 ps). The tree builder clusters the sinks of a large net only;
the top's gated nets (under 200 sinks each) got an H-tree whose last buffers stand on a
grid over the sinks' bounding box, and where the sinks lie along the strip, a leaf drove sinks up
to 96 um away. ``flow/clock_leaves.tcl`` now deals the sinks of each tree again among its own
leaves (``doc/physical.rst``, "Clock trees").

Two trials (not in the flow) on run 30's placement, each with a first global route and its
estimate:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Setup (ps)
     - Hold (ps, TNS ns)
     - Clock arrival at SS, top's flops
   * - run 30 as it was
     - 299
     - -321.7
     - -337.7
     - 625 to 995 ps (5th percentile to maximum, run 32's estimate)
   * - leaves dealt again, each at most 15% over an even share
     - 293
     - -311.4
     - -172.9 (-63.0)
     - 618 to 875 ps
   * - the same, clock nets on M5 to M7 instead of M4 to M7
     - 400 (290 on M6)
     - -321.8
     - -124.3 (-44.3)
     - 617 to 803 ps

The tighter share left some gated trees' widest leaf wider than before, so the flow takes at
most twice an even share and keeps a tree's old leaves where the new ones are no narrower. The
higher clock layers gave better hold but a third more overflow and were not taken.

Run 34: the top with its leaves dealt again
===========================================

Run 34 started from run 30's timing repair with the committed flow (``flow/clock_leaves.tcl``,
the trunk's nets renamed, the ECO stage): clock tree with 4 threads, global routing with 4,
detailed routing with 10.

Clock tree: the leaves of seven trees were dealt again (``FLW-0080``): the register tree below
the balancing buffer ``delaynet_45_clk`` (77 leaves, widest 66.2 um to 18.6 um), the router's
port 4 send clock (38.3 to 25.3 um) and the local receiver's arrival and entry clocks (65.8 to
25.8 um, and 34.9 to 48.7 um to 30.2 to 30.8 um). The trunk put 7 buffers ahead of the
partitions (partition pins at 331.1 to 339.3 ps, partitions' flops at 653.6 ps on average, the
top's flops at 648.9 ps, at SS on the placement's estimate). Hold repair after the tree took
5,352 buffers (run 30: 5,734) and ended at +0.15 ps setup and +4.85 ps hold.

.. list-table::
   :header-rows: 1

   * - Figure (setup SS, hold FF)
     - Run 32
     - Run 34
   * - first global route: overflow, setup, hold (ps)
     - 299, -321.7, -337.7 (run 30)
     - 209, -314.1, -213.0
   * - end of global routing: overflow, setup (TNS), hold (TNS)
     - 180, -61.1 (-0.24 ns), -327.4 (-105.5 ns)
     - 141, -69.1 (-0.52 ns), -199.1 (-120.1 ns)
   * - detailed routing: markers by iteration
     - 20,630 to 0 in 8 iterations, 39 min (12 threads)
     - 20,655, 3,151, 2,515, 95, 17, 16, 16, 0, 54 min (10 threads, beside other runs)
   * - wire, vias
     - 838,318 um, 483,871
     - 833,384 um, 483,315
   * - extracted before the ECO: setup (TNS), hold (TNS)
     - 
     - -47.2 ps (-0.09 ns), -193.9 ps (-98.0 ns)
   * - ECO
     - 
     - 55 cells to SLVT (7 refused for hold), one pass
   * - final, extracted: setup (TNS), hold (TNS)
     - -44.6 ps (-0.39 ns), -225.6 ps (-85.4 ns)
     - +2.0 ps (0), -193.9 ps (-98.0 ns)
   * - clock arrival at the top's flops, SS, extracted
     - 
     - 476.1 to 872.8 ps (396.7 ps of skew), both ends in the local receiver
   * - cells, cell area
     - 29,234, 5,880.2 um²
     - 28,807, 5,846.0 um²

The leaves helped hold on the first route's estimate, but the top's tree is still far from its
targets once routed: the local receiver's flops are clocked from 476 to 873 ps, and hold misses
by 193.9 ps at FF with 98 ns in all. The branch nets of the gated trees, which run along the
strip and the channels, arrive at the leaf buffers with up to 381 ps of slew
(``clkbuf_4_8__f_g_receive[4].u_link_rx/g_entry[1].entry_clk/A``), and the finish stage's
electrical report lists 53 pins over the 320 ps slew limit at SS, the worst a dummy clock load
(514 ps) and the receiver's data pins (455 ps).

Sign-off of run 34
------------------

``signoff run signoff/egu.toml --record -j 9`` on run 34's layout, the bank's run-35 views and
the engine's run-25 views: **no verdict**: the machine was shut down while the drc check ran (173 of its 201 windows done), so the run wrote no report and ``--record`` wrote no figures. The checks that had ended, as its log printed them, passed: lock, size, structure, design, bench, coverage, gatesim, placement, parasitics, grid, corners, power, mutants, constrained, exceptions, sdc and routing. Failed, each now a row
of ``signoff/pending`` unless said otherwise:

- slack: hold -193.9 ps at FF (2,217 of 19,002 endpoints, 96.5 ns), -203.9 ps at TT and
  -218.8 ps at SS, in the local receiver and the router; output hold -16.2 ps at FF at 29
  ``ring_out_data`` endpoints. Setup passes at every corner, and so does pulse width (41 clock
  pins missed in run 32).
- clocks: port-register skew 148.5 ps at SS against 55.5 ps (980 of 1,530 port registers);
  clock-pin slew 299.6 ps at TT at 47 of 7,261 pins (run 32: 628 ps at 631).
- electrical: 53 pins over the 320 ps slew limit at SS, 30 at TT, 26 at FF.
- ir: 6.23% on VDD (43.6 mV) and 6.11% on VSS at the engine's centre against 2%, fed at the 50
  bump sites of each rail. Power passes (each bank at 19.0 mW and the engine at 24.7 mW from
  their own runs).
- equiv and rtl: the 20 partition scan inputs, tied off in synthesis and joined to the chains
  after placement, differ from the synthesized netlist and the RTL; the rtl check also leaves
  11 registers undecided.
- macros: the bank's abstract LEF differs from the one in the top's database, read at the top's
  floorplan: there the obstructions on M1 to M5 and the implant layers start 1.08 um inside the
  bank's west edge (cell coordinates), in the current view 0.025 um.
- lvs: 8 shorts in the GDS, one of them joining VDD, VSS, ``_03_`` and
  ``clknet_2_3_0_ring_clk`` (run 32 had 7, with the same nets). The database was clean (the
  routing check's trace passed), so the shorts come from what the GDS adds: the banks' own
  shapes. A scan of the top's DEF found 96 top-level nets with route points inside that
  1.08 um band of one of the four banks (banks 2 and 3 are mirrored, so their band lies at
  their east edge), the shorted nets among them: the stale view let the router use the band.
  The top's floorplan is to be run again on the current views.
- crossings: 85 crossings between clk and ring_clk had no ``[[crossing]]`` entry; the entries
  for the two handshakes and the valid bit are now in ``signoff/egu.toml``, and
  ``signoff run signoff/egu.toml --only crossings`` passes with them (6 of 6 items).
- drc: no result (173 of 201 windows when the run was cut off); listed as ``egu:drc`` in
  ``signoff/pending``.

Own checks on the routed levels
-------------------------------

- ``scripts/scan_shift.sh egu``: 5 chains, 26,142 cycles, pass (384 s); ``egu_bank``: 4 chains,
  4,314 cycles, pass on the ECO's netlist.
- ``scripts/checks/flat_timing.py`` on the flow's final netlists and SPEF (all 555,798 cells,
  every loaded driver annotated): setup -25.6 ps at SS (4 endpoints, the router into bank 3's
  port 0; TNS -73.7 ps), hold -193.8 ps at FF (TNS -125.6 ns), across a partition port setup
  -25.6 ps and hold -11.2 ps at 81 endpoints (the engine's flit port into the broadcast skid).
  On sign-off's exported netlists and SPEF it first left 207,536 loaded drivers without
  parasitics, since the export renames nets; the script now takes the flow's by default.
- ``scripts/checks/clock_tree.py`` on that SS session: clk insertion 872.8 ps at the latest of
  52,187 sinks, skew 327.6 ps (415.5 ps between a launching and a capturing sink); ring_clk
  377.7 ps and 151.2 ps. Fail.
- ``scripts/checks/placed_cells.py``: 272,599 over all levels, fail against about 115,000;
  ``slvt_share.py``: 6.03%, pass; ``outline_pins.py`` (2.014:1), ``channels.py`` (11.826 to
  11.880 um) and ``start_utilization.py``: pass.
- ``scripts/checks/ir_drop_sum.py``: not run on run 34; it reads the top's sign-off ir report, and
  the cut-off run wrote none.

Run 35: the bank's ECO
======================

The ECO stage ran on the bank's run-29 route-fix database (``make egu_bank-abstract`` with the
upstream stages kept): 1,556 cells to SLVT in three passes (468, 18 and 5 failing endpoints; 5
refusals for hold), setup -125.0 ps (TNS -16.25 ns) to +0.9 ps at SS, hold -49.1 ps at FF as
before. The first version saved its database after extracting, and sign-off's LVS then found 7
M2 patches of the database missing from the GDS; the stage now extracts in a session of its own
and the second run, with the same swaps, passed LVS. Fill, extraction, GDS and the SS, TT and
FF views followed, and ``scripts/scan_shift.sh egu_bank`` passed on the new netlist (4 chains,
4,314 cycles).

``signoff run signoff/egu_bank.toml --record -j 5``: **SIGNOFF FAIL**, 23 checks passed; slack
failed only because the pending row for the setup miss now matches nothing (setup +0.88 ps at
SS, +94.5 ps at TT, +131.9 ps at FF), and that row is removed; rtl, clocks and electrical are
open on their rows, hold is open on its row (-49.1 ps at FF, 181 endpoints). Slew misses at SS
fell from 221 to 188 pins. Power 19.00 mW, IR drop 0.15% (1.08 mV), drc with no judged marker,
mutants 96.7% and 100%; figures in ``runs/signoff.csv``. The top's run 34 was finished with
these views from its ECO stage on; its earlier stages had read the bank's views of run 29.

A trial of the same stage on the engine's run-25 routed database (outside its build folder, not
taken into its views): 9 cells to SLVT, setup -32.8 ps to -24.7 ps at SS; the second pass found
one failing endpoint and made no swap (each cell on its path was SLVT already, a clock gate, or
short of hold slack). Hold stayed at -7.5 ps.
