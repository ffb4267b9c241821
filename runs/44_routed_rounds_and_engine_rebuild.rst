===========================================================================
Run 44: routed rounds, the engine's wire bound and the top's measured window
===========================================================================

Run 43's build folder survived. The bank and the top repeat only the ECO stage with routing
(``15_eco_route``) and the stages after it on run 41's swaps databases (``make LEVEL-final`` with
``-o LEVEL-eco``); the engine, whose level file changed, was rebuilt from synthesis. The
partitions ran at 5 threads and the top at 8. The scripts are those of commit ``c4934cf``:

- the ECO stage with routing ends with up to two routed rounds on the extraction of the routed
  result: a level's own clock edits where it has them, setup repaired by sizes and threshold
  voltages alone (no buffer) where it is under zero, hold endpoint buffers where hold is, and an
  incremental route of what they touched;
- the top measures its port registers as sign-off does (the constraints' own clock measure,
  midway between the early and late latency at SS), starts its edits 12 ps inside the 55.5 ps
  window, gives early clock gates that no nearer buffer brings in BUFx2 clock buffers ahead of
  their clock pin, and in the routed rounds measures the routed result again;
- the engine bounds one driver's wire at 60 um in every ``repair_design`` before routing;
- the tree stage moves a clock leaf more than 30 ps of wire behind its parent to a nearer tree
  node before hold is repaired, with the ECO stage's rule (``flow/clock_moves.tcl``).

The bank's stage
================

.. code-block:: text

   slew: 22 nets over 288.0 ps, 49 buffers, 10 drivers one size up
   after:  setup -5.9 ps (TNS -0.01 ns) at SS, hold 8.9 ps at SS and 4.1 ps at FF, 0 pins over the slew limit
   routed round 1: 5 cells resized for setup, 0 hold buffers
   after routed round 1: setup 6.3 ps (TNS 0.00 ns) at SS, hold 8.9 ps at SS and 4.1 ps at FF, 0 pins over the slew limit
   cells added 271, resized 20, moved 9; 525 nets rerouted; 0 router markers
   final: 49,325 cells, cell area 7730.4 um2

Up to the first route the stage repeated run 43 to the figure. The routed round resized five
cells on the extraction of the routed result and routed their nets again.
The bank's stage ran on the script as it stood before the routed rounds took a level's clock
edits (between the bank's start and the top's); the addition calls nothing at a level that
defines no clock edits, so the bank's path through the stage is the same, and its report lacks
only the new line for clock cells added after routing. The stage's stamp and the finish stage's
stamp were then written with ``flow/stage.sh``'s own hash of the current inputs.

The engine, rebuilt
===================

The placement's estimate put the write port's data nets, about 120 um from their drivers beside
the lanes to the port's flops at the SRAMs, at 146 to 174 ps of slew at SS, where the routed
extraction reads 336 to 397 ps (``u_out/write_data[55]``: 36.7 fF routed, where the estimate's
0.173 fF an um gives about 21 fF). Buffered only on the routed database, those nets took the
engine's ECO routes to markers five times in runs 41 to 43. With a driver's wire bounded at
60 um before routing:

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, hold at FF)
     - Run 41
     - Run 44
   * - repair after placement
     - not recorded
     - 883 long wires, 393 slew violations: 1,831 buffers in 970 nets
   * - clock tree, after repair
     - setup +0.1 ps, hold +4.7 ps, 2,862 hold buffers
     - setup +0.1 ps, hold +4.7 ps, 2,867 hold buffers; no leaf moved
   * - global route, after repair
     - 1,024 hold buffers
     - 628 and 182 long wires (966 and 200 buffers), 1,843 hold buffers; setup -41.2 ps, hold -1.9 ps
   * - detailed route
     - 0 markers
     - 0 markers
   * - ECO swaps
     - setup -52.6 to +2.9 ps, hold -40.7 to -32.8 ps, 25 to 6 slew pins
     - setup -94.1 to +4.8 ps, hold -8.6 to -0.1 ps, 6 to 0 slew pins
   * - ECO with routing
     - withdrawn (markers)
     - see below

The tree stage moved no leaf: on the placement's estimate ``clkbuf_leaf_59_clk`` was less than
30 ps of wire behind its parent, and the ECO stage found it 39.6 ps behind on the extraction and
moved it, as in run 41. The ECO stage with routing:

.. code-block:: text

   clock leaf clkbuf_leaf_59_clk moves from clkbuf_4_9__f_clk (39.6 ps of wire at SS) to clkbuf_4_13__f_clk
   slew: 4 nets over 288.0 ps, 4 buffers, 1 drivers one size up
   DRT-1231 once (u_mem/u_accumulators/g_entry[4].value[9] D), 1 net added
   cells added 92, resized 2; 187 nets rerouted; 0 router markers; no routed round
   before: setup 4.8 ps at SS, hold 18.0 ps at SS and -0.1 ps at FF, 0 pins over the slew limit
   after:  setup 5.2 ps at SS, hold 18.2 ps at SS and 5.0 ps at FF, 0 pins over the slew limit

The top's stage
===============

.. code-block:: text

   port registers: 1678, late mean 727.8 ps against 683.3 ps at sign-off
   clock edits: 48 clock gates and 4 port flops moved to other tree buffers, 2 clock buffers halfway
     along long clock wires, 14 clock buffers ahead of 5 early port flops and 2 early clock gates
     (receiver 2's arrival gate and its first copy, 2 each)
   27 clock buffers left without loads removed
   after:  setup -4.4 ps (TNS -0.01 ns) at SS, hold -11.2 ps at SS and -29.7 ps (TNS -0.31 ns) at FF
   routed clock edits: 18 early port registers, 15 clock buffers at 7 pins; 69 late ones left
   routed round 1: 0 cells resized for setup, 199 hold buffers, 15 cells of the clock edits
   after routed round 1: setup 2.7 ps (TNS 0.00 ns) at SS, hold 7.3 ps at SS and 4.2 ps at FF
   cells added 746, resized 8, moved 6; 1,445 nets rerouted; 0 router markers
   final: 40,821 cells; setup 2.7 ps, hold 2.9 ps at FF on the finish stage's extraction

Measured on run 43's routed top, the 21 registers that sign-off found outside the window were
receiver 3's ``arrival_valid`` (75.2 ps early), receiver 2's arrival flits behind its gate and the
gate's first copy (60.7 to 63.2 ps early) and the memory request port's three control flops (57.4
ps early). Receiver 3's flop and the request port's flops had been inside the window on the
swaps database (22.2 and 39.7 ps early): the flop was on ``clkbuf_leaf_62_clk_regs``, a leaf that
the stage moved to a nearer parent, and ended on ``clkbuf_leaf_61_clk_regs``, and the request
port's leaf hangs below ``wire6393``, which lost a moved leaf. The estimate over wires moved by
hand is not the routed result, and they came out 17 to 52 ps sooner once routed. The
routed round's measure found receiver 3's ``arrival_valid`` again at 609.7 ps and gave it three
clock buffers, the request port's flops two each, and receiver 4's ``arrival_valid``,
``pin_credit`` and a copy of its arrival gate two each. The 69 late registers it reports (receiver
1's arrival flits and the broadcast port's pin flits, 52 to 54 ps after the mean) lie inside
sign-off's window but outside the stage's 6 ps margin; no buffer makes a clock sooner.

Sign-off
========

``signoff run signoff/LEVEL.toml --record --out build/signoff/LEVEL`` (the bank at ``-j 2``, the
engine at ``-j 3``, the top at ``-j 8``), after the pending rows that the stage had answered were
taken out (a first bank run had failed slack only because its setup row no longer matched a miss):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Other figures
   * - ``egu_bank``
     - **SIGNOFF PASS**, 28 passed
     - +6.3 ps (run 43: -1.5 ps)
     - +4.7 ps
     - 49,325 cells, 20.7 mW, IR 0.15%
   * - ``egu_engine``
     - **SIGNOFF PASS**, 28 passed
     - +5.2 ps
     - +5.0 ps (run 43: -32.8 ps)
     - 54,421 cells, 26.6 mW, IR 0.92%, electrical passes (run 43: 6 pins)
   * - ``egu``
     - not finished
     - met
     - -1.5 ps at 1 endpoint
     - see below

The top's run ended before it finished: its log stops after the 22nd check (slack, at 22:07),
and no sign-off process was left when the session came back to it. Of the checks that reported,
``crossings``, ``macros`` and ``slack`` failed and the rest passed:

.. code-block:: text

   fail crossings unlisted/func: 81 crossings with no [[crossing]] entry: u_config_cdc.destination_valid (clk)
        to u_config_valid_sync.meta (ring_clk), u_config_cdc.held_data[9] (ring_clk) to u_config_cdc.destination_data[9] (clk), ...
   fail macros lef/egu_bank: 11 differences from the LEF that the layout was made with: the obstructions on LVTN,
        the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 6 more
   fail slack hold/func/FF: -0.001455 ns, u_reset_engine/reset_n_out$_DFF_P_/QN to u_engine/rst_n; 1 of 19511 endpoints miss

- The crossing entries still named the handshakes' flops by their synthesized names; synthesis
  keeps the RTL names since run 41. With the entries naming ``held_data``, ``destination_data``
  and ``destination_valid`` (also in both revisions' configurations), ``signoff run
  signoff/egu.toml --only crossings`` passes, 6 of 6.
- The top's database holds the bank's LEF of run 41, read by its floorplan; the bank's ECO stage
  has run again since. A rebuild of the top from its floorplan on the current views closes it.
- The hold miss is at the engine's reset pin, whose view changed with the engine's rebuild after
  the top's ECO stage had run.

Clocks (port-register skew), ir, drc, lvs, routing, mutants and levels did not report, so the
port-register window of the top after its routed round is measured only by the stage itself.

Own checks
==========

``make signoff-checks NUM_THREADS=2`` (while the sign-off runs went on): 8 passed, 4 failed.

.. code-block:: text

   flat_timing   FAIL  setup -4.5 ps at SS at one endpoint (scan_in[1] into bank 0's scan input);
                       hold -12.2 ps at FF at 27 endpoints (TNS -110.2 ps), all from the top into the engine
   clock_tree    FAIL  clk insertion 851.7 ps against 600, skew 235.8 ps against 100; ring_clk passes
   placed_cells  FAIL  49,325 bank, 54,421 engine (plan 51,000 within 10%), 40,821 top (plan 29,000): the top misses
   ir_drop_sum   FAIL  cannot run: it read the bank's report while the bank's sign-off run was writing it,
                       and the top's full report never came
   slvt_share, outline_pins, start_utilization, channels, and the scan shift of every chain at
   every level with its self-test: pass

Revision 1
==========

``make eco-rev1-egu_bank -o egu_bank-final NUM_THREADS=5`` on the new admission: the change
script compared 9,295 points, found 328 changed, added 101 cells and removed 68, and its setup
repair on the placement's estimate began at -490.1 ps over 328 endpoints (the worst at the SRAMs'
inputs). It had made no pass after 45 minutes and was stopped; nothing of it is measured.

Next
====

- The top: its ECO stage with routing again on the partitions' run 44 views (the reset and
  memory-response hold into the engine), then, or instead, a rebuild from its floorplan on those
  views for the bank's LEF; a full sign-off run to its end.
- Revision 1: the cause of the -490 ps at the start of the physical ECO's repair.
