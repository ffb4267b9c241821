=====================================================================
Run 45: every level rebuilt on a new machine, and revision 1 measured
=====================================================================

The build folder of run 44 was gone: the machine was a new one, and every level was rebuilt from
the committed files, the partitions from synthesis and the top from synthesis and its
floorplan on the partitions' new views. The partitions ran at 5 threads and the top at 8, now
pinned by level in ``flow/flow.mk`` (commit ``d2b54dd``).

Thread counts and stamps
========================

A stage's hash holds its command, and the command held ``NUM_THREADS``. The first ``make
egu-final NUM_THREADS=8`` therefore found the bank's floorplan stale and began to rebuild the
bank at 8 threads; it was stopped at the bank's global placement, and the bank's stages 2 to 6
were run again at 5 threads, which wrote the same stamps as before, so that stages 7 to the
abstract stood up to date. Each level now has its own count (5, 5 and 8, routing included), and a
count given on the command line still sets every level. The commands at those counts are the
ones the stamps were written with.

The partitions
==============

``make egu_bank-abstract NUM_THREADS=5 ROUTE_THREADS=5`` and the same for the engine, side by
side, from synthesis: each stage repeated run 44 to the figure (bank: 1 routed round, 5 cells
resized, setup +6.3 ps and hold +4.1 ps on the stage's extraction, 49,325 cells; engine: 966 and
200 buffers and 1,843 hold buffers at global routing, setup +5.2 ps and hold +5.0 ps after its ECO
stage with routing, 54,421 cells). On this machine the bank took 90 minutes from synthesis to
its abstract, the engine 72.

``signoff run signoff/egu_bank.toml --record -j 2`` and ``signoff/egu_engine.toml --record -j 3``:

.. code-block:: text

   SIGNOFF PASS egu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +6.3 ps and hold +4.7 ps at the bank (46 minutes), setup +5.2 ps and hold +5.0 ps at
the engine (32 minutes). ``runs/signoff.csv`` did not change: every recorded figure equals run
44's.

Revision 1
==========

``make eco-rev1-egu_bank -o egu_bank-final NUM_THREADS=2`` first stopped before its run: the
revisions' test patches carried ``signoff/pending`` hunks whose context, run 43's rows, had gone
in run 44, so ``eco/source.sh 1`` failed with "patch does not apply". The hunks were rebased
(commit ``5cb72a0``), and CI now applies both revisions' patches (``eco_sources``).

The change script then repeated run 44's start: 328 of 9,295 compared points differ in
structure and none is proved equal, so 328 points change (304 registers), 101 cells are added,
1,205 gates of the database are joined again and 68 removed. Its sizing repair began at -490.1
ps on the placement's estimate, and ``repair_start_ss.txt`` (new) showed why: the path runs from a
queue head through the row table's lookup into the admission's new gates, which came from
synthesis in LVT and RVT at their smallest sizes (``AND4x1``, ``INVx1`` with 200 ps of slew), and
took 500 ps where the frozen admission's gates, swapped to SLVT by the ECO stage, took 155 ps.
The new gates now start in SLVT of the same footprint, and the repair is bounded at 400 moves:

.. code-block:: text

   new gates start in SLVT: 101
   repair start (estimate):  -162.4 ps at 231 endpoints (was -490.1 ps at 328)
   repair end (estimate):    -136.8 ps at 167 endpoints, 622 cells resized
   cells added 118, removed 68, moved 110 (0.22%), resized 489, clock buffers 0
   nets rerouted 1,503, router markers 0
   setup at SS, extracted -244.1 ps (TNS -33.1 ns), hold at FF +4.8 ps

``signoff run eco/rev1/signoff/egu_bank.toml -j 3`` in the copy ends SIGNOFF FAIL: setup -244.1 ps
at 292 of 17,822 endpoints (33.15 ns in all), from ``g_port[1].u_queue/head_match[10]`` through
the admission into ``g_pair[1].g_half[0].u_sram`` ``raddr_in[5]``, as pending; and electrical fails
only because its pending slew row of run 42 has nothing under it now. frozen, lvs, drc, equiv,
routing, crossings and goals pass (118 cells added, 110 moved), and hold is +3.6 ps at FF. The rows were brought to these
figures (commit ``05f9d0a``).

The script then gained a routed round (commit ``c6738f4``): sizes and threshold voltages on
the extraction of the routed change, the resized cells legalized and their nets routed again. Run
again on the same start, it took the extraction's -244.1 ps to -108.5 ps on its sizing estimate
(437 cells resized), routed with 0 markers, and its extracted reports read setup -159.8 ps and
hold +4.4 ps (``final_setup_ss.txt``, ``final_hold_ff.txt``). The run then stopped with a Tcl
error before its change report and GDS, because the script file was edited (the port buffers
below) while the run was reading it; its sign-off run was stopped, since the GDS beside the new
database was the first run's. These figures are the script's own, not sign-off's.

The cause that remains was read from the paths and the change report, not proved: the revision's
synthesis gives the grant's whole fan-out cone a new structure, so the script rewires 328 points
and joins 1,205 existing gates again, where only the admission's own gates change function. A
change confined to those gates, with the admission's outputs as cut points of the comparison,
would keep the frozen buffer trees and sizes of the cone; it was not written.

Revision 2
==========

``make eco-rev2-egu_bank -o eco-rev1-egu_bank -o egu_bank-final`` on revision 1's database: 329
points differ in structure, 328 of them are proved equal (revision 1's), 2 change and 1 register
is new; 15 cells added (the flag's flop and 14 gates), 61 moved (0.12%), 230 resized, no clock
buffer, 0 markers; setup -178.8 ps (the sizing repair also worked on revision 1's paths) and hold
+4.6 ps, extracted. Its sign-off run in the copy failed lvs (``spare_in[0]`` does not reach the
new gate ``eco2_28_/B``), parasitics (that net has none at any corner), electrical (the port
meets logic with no port buffer) and routing: the frozen design left ``spare_in[0]`` unread, so
it had no port buffer and no wire, and the incremental router leaves out a net without guides
that has a port. The script now gives such a port a buffer beside its pin and routes its net in
a window of its own. Run again on revision 1's routed-round database:

.. code-block:: text

   input ports read for the first time get a port buffer: 1
   routed round: setup -153.0 ps extracted, 90 cells resized
   port nets without wires routed in a window of their own: 1
   cells added 16 (1 register, 1 port buffer), moved 24 (0.05%), resized 159, clock buffers 0
   router markers 0; setup at SS, extracted -152.1 ps; hold at FF +3.1 ps

Its sign-off run in the copy was still running when the run was recorded.

The top
=======

``make egu-final`` (8 threads) from synthesis (16,469 cells) and the floorplan, on the
partitions' views of this run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 45 (flow's own figures; setup at SS, hold at FF)
     - Minutes
   * - repair after placement
     - 1,074 input and 431 output port buffers; 1,411 slew misses, 4,925 buffers in 1,401 nets,
       1,108 cells resized
     - 1
   * - clock tree
     - 39 clock gates cloned into 509 copies; register tree before balance 606.1 to 824.0 ps
       (median 680.4), after 321 balance buffers 719.1 to 823.8 ps (median 735.6, target 746.9)
       on the placement's estimate; 11 leaves moved nearer their parents; 880 hold buffers;
       setup -3.2 ps, hold +4.9 ps
     - 5
   * - global route
     - setup -327.1 ps and hold -60.4 ps on the route's estimate; 334 and 52 buffers for setup;
       2,024 hold endpoints at -58.5 ps (most of them scan inputs of the router's send
       registers), 729 hold buffers; 65 slew buffers; after the last route setup -84.9 ps (TNS
       -1.05 ns), hold -28.3 ps (TNS -1.79 ns), 152 overflow (M4 76, M2 42, M6 32, M5 2; run
       41: 203)
     - 99
   * - detailed route
     - 0 markers
     - 27
   * - ECO swaps
     - setup -65.8 to -11.9 ps, hold -32.1 to -24.2 ps, 1 slew pin
     - 3
   * - ECO with routing
     - 53 clock gates moved to other tree buffers, 8 clock buffers ahead of 4 early port flops
       and 2 early gates, 2 halfway along long clock wires, 21 left without loads removed; 11 slew
       nets (10 buffers, 9 drivers one size up); 930 markers after the first route; marker rounds
       still running when recorded
     - more than 60

The global route's hold repair took most of that stage, as in run 41 (918 buffers, about 95
minutes). The tree stage had met hold on the placement's estimate; why the route's estimate
leaves 2,024 endpoints short, most of them scan links, was not analysed beyond their endpoints.

The ECO stage's markers (``reports/eco_route_drc.rpt`` after its first route): 472 shorts, 308
end-of-line keep-outs, 55 metal spacings, 43 end-of-line spacings, 31 cut spacings and 21 others;
449 on M2, 222 on M3, 147 on M4 and 62 on M5; almost all between x = 50 and 450 um and y = 200
and 250 um, the north strip where the router's streams run, whose global route had ended at 152
overflow. They stayed at 930 through the router's iterations, and the stage's first marker round
(736 nets' wires removed) left 930 again, so its second round removed the wires of 14,516 nets
around them. Run 44's stage on run 41's route had routed with no marker. Why this route's strip
does not take the stage's edits was not analysed.

The stage and the finish stage had not ended when the run was recorded, so the top has no
sign-off run and no own-check figure of run 45. The partitions' abstracts, the top's database
and ``signoff/pending`` are now consistent: the top's floorplan read the bank's current LEF, and
the macros row of run 44 is gone.

Next
====

- The top: finish its ECO stage with routing and finish stage, its full sign-off run, then
  ``make signoff-checks`` (flat timing, clock tree, placed cells and the summed IR drop on the
  rebuilt top), and the layout picture.
- The top's global-route hold repair (2,024 endpoints, 729 buffers, about an hour): find why the
  route's estimate leaves the scan links short that the tree stage met.
- Revision 1: a clean run of the change script with the routed round and its sign-off; a change
  confined to the admission's gates, with its outputs as cut points, so that the grant's fan-out
  cone keeps its frozen buffers and sizes.
- Revision 2's sign-off on the mended script, the revisions' top, their views, and ``make
  signoff`` in one go for release 1.0.
