========================================================================
Run 39: flop names kept, clock gates cloned, partitions and top rebuilt
========================================================================

Every level was rebuilt from a clean build folder on a new machine, with four changes to the
flow that rebuild every level:

- synthesis keeps each flop's RTL name (``splitnets``, then ``rename -wire`` on the flops before
  ``dfflibmap``), so that sign-off's rtl check can partner every register (commit ``4e2a675``);
- each clock gate whose sinks exceed a cluster of about 12 sinks or 25 um gets one copy for
  each cluster, placed at the cluster's centre, before the tree is built, and ``repair_design``
  keeps a 20% slew margin (commit ``e934247``);
- each SRAM's clock gate hangs two tree levels above the leaf of its nearest flop (commit
  ``da1e3c1``, with the level variable fixed in ``8611ff3``);
- at the top, the buffers above the regrouped clock leaves move to the centre of their loads,
  and hold is repaired again on the global route's estimate (commits ``93e4958`` and
  ``45c2bb6``).

The partitions were built twice. Run 39a used the scripts of ``8611ff3`` (6 threads for the bank,
8 for the engine). Its sign-off runs found the clock gate copies' test enables over the slew
limit and four boundary inputs of the bank short of hold, and run 39b rebuilt both partitions
with the last slew repair of the global-route stage run with the case on ``scan_en`` lifted
and a hold margin of 10 ps (commit ``02a36d9``, 5 threads each).

Run 39a: the partitions
=======================

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, hold at FF)
     - ``egu_bank``
     - ``egu_engine``
   * - clock tree, before repair
     - setup -75.7 ps, hold -39.1 ps
     - setup -87.7 ps, hold -45.5 ps
   * - clock tree, after repair
     - setup -0.4 ps, hold +4.8 ps, 1,928 hold buffers
     - setup -14.6 ps, hold +4.7 ps, 2,862 hold buffers (run 36: 4,438)
   * - global route, after repair
     - setup -22.3 ps, hold -0.6 ps
     - setup -32.3 ps (TNS -6.75 ns), hold +3.0 ps
   * - detailed route
     - 0 markers (25 min at 6 threads)
     - 0 markers
   * - ECO (flow's figures)
     - 1,239 setup swaps, 217 hold swaps: setup -70.3 ps to +0.5 ps, hold -8.7 ps to -6.7 ps,
       57 to 51 slew pins
     - 296 setup swaps: setup -28.7 ps to -20.9 ps, 37 to 7 slew pins
   * - clock tree at SS, final
     - 336.6 to 433.2 ps (96.6 ps; run 38: 342 to 465 ps)
     - 317.8 to 466.9 ps (149.1 ps; run 38: 305 to 466 ps)
   * - placed cells
     - 49,053 (run 38: 48,039)
     - 51,079 (run 38: 51,241)

``signoff run signoff/LEVEL.toml --record -j 3`` on each:

- ``egu_bank``: **SIGNOFF FAIL**, 25 checks passed. rtl failed only because its two pending rows
  matched nothing: with the flops named after the RTL, every register and SRAM input is
  partnered, and the rows are removed. Open: electrical, 49 pins over the 320 ps slew limit at
  SS, nearly all of them test enables of the clock gate copies (worst 429.9 ps at
  ``g_port[0].u_queue/u_arrival_gate/u_icg_copy9/SE``, 47 gates on one net driven by a BUFx16f
  repeater); slack, hold -2.1 ps at FF at 9 of 17,822 endpoints, the input ``in_flit1[32]``
  into its port queue's arrival register against the input's earliest budget of 20 ps. drc (38
  of 189 windows), lvs, equiv, gatesim, mutants, coverage, crossings, power (20.73 mW, 11.82 mW
  of it the SRAMs) and ir pass.
- ``egu_engine``: **SIGNOFF FAIL**, 25 checks passed. clocks failed only because its pending
  rows for clock-pin slew matched nothing: the cloned gates keep every clock pin within 60 ps
  at TT (run 38: 153.8 ps at 157 pins), and the rows are removed. Open: slack, setup -15.2 ps
  at SS at 99 of 23,025 endpoints, from ``mem_wr_ready`` to the write port's data flops against
  the input's budget of 750 ps (run 38: -29.3 ps at 129); electrical, 7 pins over the slew
  limit, in the write port (worst 370.3 ps at ``u_out/u_write_port/_1918_/B``). rtl, drc (42 of
  210 windows), lvs, equiv, gatesim, mutants, coverage, crossings, power (26.33 mW) and ir
  pass.

The slew of the gate copies' test enables comes from the global-route stage: its first slew
repair runs with the case on ``scan_en`` lifted, but the hold repair then moves cells, and the
last slew repair ran with the case held, which keeps ``repair_design`` off those nets.

Run 39b: the engine
===================

The engine was built again from synthesis with ``02a36d9`` at 5 threads (the thread count is
part of each stage's hash). With the 10 ps hold margin its global-route stage inserted 1,064
hold buffers (run 39a: 191); detailed routing ended clean. The flow's ECO swapped 8 drivers to
SLVT for slew and took setup from -41.5 ps to -14.5 ps (TNS -0.66 ns) and hold from -6.5 ps to
+0.2 ps; 51,952 placed cells.

``signoff run signoff/egu_engine.toml --record -j 4``: **SIGNOFF OPEN**, 26 checks passed. Open
on its rows: slack, setup -15.0 ps at SS at 87 of 23,025 endpoints, from ``mem_wr_ready``
against its 750 ps budget; electrical, 6 pins over the slew limit at SS (worst 375.9 ps at
``u_lanes/_4352_/B``). The capture flops of the ``mem_wr_ready`` paths are clocked about 60 ps
before the mean clock arrival from which the budget counts, so the partition has about 270 ps,
not 328 ps, for a pin buffer and the write port's load-enable fan-out.

Run 39b: the bank
=================

Built with the same scripts, the bank's global-route stage inserted 912 hold buffers (run 39a:
62) and left setup at -60.8 ps; detailed routing then stalled between 420 and 470 markers from
its 12th iteration and stood at 467 after 18 iterations and 70 minutes (run 39a: 0 markers after
25 minutes). The run was stopped. The bank keeps a 5 ps margin at the global route (commit
``3baa00a``), with the case on ``scan_en`` lifted for the last slew repair, and was built again
from its global route (run 39c, below).

Run 39: the top
===============

The top was built on run 39a's bank views and run 39b's engine views (the bank's run 39c was
not finished when the top started), with 6 threads. Two trials of its clock tree came first, on
the same placement:

.. list-table::
   :header-rows: 1

   * - Clock tree stage (placement's estimate)
     - Top's clock gates kept
     - Top's clock gates cloned (commit ``02d2249``)
   * - gate copies
     - none
     - 509 copies of 39 gates
   * - top's flops, mean arrival at SS
     - 606 to 611 ps
     - 688 to 695 ps
   * - trunk's wait ahead of the partitions
     - 5 buffers, partitions' flops at 603 ps
     - 9 buffers, partitions' flops at 682 to 685 ps
   * - hold repair
     - stopped at the buffer limit (RSZ-0060), 7,024 buffers, -92.0 ps (TNS -4.43 ns)
     - 474 buffers, +4.8 ps
   * - setup after repair
     - +0.8 ps
     - -1.2 ps

The copies bring the top's gated flops onto one balanced tree, and hold repair after the tree
needs a fifteenth of the buffers, so they were kept, at the cost of about 85 ps more insertion.
Moving the buffers above the regrouped leaves to their loads' centre moved 31, 15 and 7 buffers
at three levels, by up to 166 um: the tree builder's H-tree over the strips' bounding box puts
its branch points far from the sinks.

The top's run with the committed scripts:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - top's flops 529 to 834 ps at SS (305 ps spread), partitions' flops brought to 682 ps by
       9 buffers; setup +0.7 ps after repair; hold -98.2 ps after repair (RSZ-0064, TNS
       -0.44 ns; -167.5 ps and -94.8 ns before it)
   * - global route, repair
     - setup -374.0 ps before repair, -129.7 ps after it (ICG copy enables of the router's send
       gates); hold repair on the routed estimate: 1,575 endpoints, -6.1 ps after 63 buffers in
       about 30 minutes
   * - global route, final
     - setup -216.5 ps (TNS -6.23 ns), hold -45.5 ps (TNS -2.93 ns), overflow 147 (M4 85, M6
       39, M2 21)
   * - detailed route
     - 0 markers after 7 iterations (33 min at 6 threads; run 38: 1 h 9 min at 8)
   * - ECO (flow's figures)
     - setup -201.3 ps to -62.2 ps (TNS -0.82 ns), hold -35.1 ps to -27.2 ps (TNS -0.45 ns), 7
       slew pins
   * - final
     - 36,970 cells (run 38: 33,731), 10,593 of them hold buffers, 6,762.7 um² of cell area

The top's ICG copies take the setup misses: the router's send gates are cloned along the strip,
and their enable, one net from the send logic, reaches the far copies late while each copy is
clocked early, one tree level above its flops. Its hold buffers follow the spread of its own
tree.

Run 39c: the bank
=================

The bank was built again from its global route with ``3baa00a`` (5 threads): 62 hold buffers at
the global route, setup -10.4 ps and hold +2.8 ps after it (run 39a: -22.3 ps and -0.6 ps);
detailed routing 0 markers in 6 iterations (28 min); ECO setup -74.6 ps to -6.8 ps, hold -5.0 ps
to -0.2 ps, 31 to 20 slew pins; 49,054 cells; its own tree 326.5 to 423.6 ps at SS.

``signoff run signoff/egu_bank.toml --record -j 5`` (18 min): **SIGNOFF FAIL**, 26 checks passed,
rtl, lvs, drc, equiv, gatesim, mutants, coverage, crossings, power and ir among them. Failed:
slack, setup -1.9 ps at SS at 1 of 17,822 endpoints, ``in_valid[4]`` into the enable of a copy of
port queue 4's arrival clock gate, which had no row (added). Open on their rows: hold -1.7 ps at
SS at one endpoint, ``in_flit0[150]`` into its arrival register against the input's earliest
budget of 20 ps; electrical, 20 pins over the slew limit at SS, worst 344.5 ps, nearly all the
test enables of gate copies (run 39a: 49 pins, 429.9 ps).

The top's sign-off run and the own scripts
==========================================

``signoff run signoff/egu.toml --only slack,clocks,electrical,ir -j 6`` (the full run takes
about 1 h 48 min and did not fit before this landing): **SIGNOFF FAIL** on slack, open on the
rest. The pulse-width and output-hold rows of run 38 matched nothing and are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 38
     - Run 39
   * - setup at SS
     - -40.5 ps at 7 endpoints
     - -62.2 ps at 27 (router send gate enables)
   * - hold at FF
     - -111.3 ps at 1,113 endpoints
     - -31.8 ps at 385
   * - pulse width, output hold
     - -73.4 ps, -9.2 ps
     - pass
   * - port-register skew at SS
     - 125.1 ps at 366 registers
     - 123.2 ps at 254
   * - clock-pin slew at TT
     - 568.1 ps at 3 pins
     - 100.7 ps at 2
   * - signal slew at SS
     - 32 pins, worst 649.2 ps
     - 7 pins, worst 623.7 ps
   * - IR on VSS
     - 2.53%
     - 2.70%

``bash scripts/checks/run.sh checks`` (6 threads) on the three final databases: flat timing
setup -62.2 ps at SS and hold -70.0 ps at FF, across a partition port setup +8.0 ps and hold
-9.3 ps at 35 endpoints (run 38: -72.8 ps at 485); clock tree clk 795.9 ps insertion and 224.8
ps skew (run 38: 789.3 ps and 264.1 ps), ring_clk passes; placed cells pass at the bank (49,054
against 49,000) and the engine (51,952 against 51,000) and miss at the top (36,970 against
29,000); summed IR could not run, since it reads the top's full sign-off report; SLVT 4.69%,
outline, start utilization, channels and the scan shift of every chain at every level pass.

The flat session's port figures (``scripts/port_budgets.py``) are in the specification's
"Measured budgets". The engine's memory inputs take the measured budget of 320 ps; a run of the
engine's sign-off limited to sdc, constrained and slack on the same database reads it:
``signoff run signoff/egu_engine.toml --only sdc,constrained,slack`` found setup met at every
corner, sdc and constrained passed, and its slack check failed only because the engine's setup row matched nothing (removed).

Not done in run 39
==================

The top's full sign-off run, and therefore the levels check, did not run. The top's views and
the revisions' databases were not built. ``make signoff`` was not run from a clean checkout in
one go; each stage ran with the committed scripts at the thread counts given above.
