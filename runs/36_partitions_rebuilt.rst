=========================================================
Run 36: every level rebuilt from the RTL on a new machine
=========================================================

The build folder of runs 25 to 35 did not survive a change of machine, so every level was built
again from the committed files: the bank and the engine side by side from synthesis with 7
threads each (``make egu_bank-abstract`` and ``make egu_engine-abstract`` with
``NUM_THREADS=7 ROUTE_THREADS=7``), the top to follow on their views. The top's RTL now joins
the partitions' chain links itself (the specification's "RTL freeze", changes after the freeze);
the partitions' RTL and flow inputs are those of runs 29 to 35, so the bank's run shows how far
the flow repeats.

The bank
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (setup at SS, hold at FF)
   * - clock tree
     - setup -0.7 ps (TNS -1.0 ps), hold +4.8 ps on the placement's estimate
   * - global routing
     - first route 0 overflow, 253 after the design-rule repair's incremental route (run 25:
       178); setup -61.5 ps (TNS -1.61 ns), hold -5.7 ps (TNS -18.4 ps) on the routed estimate
   * - detailed routing
     - markers by iteration 24,311, 6,842, 5,801, 1,337, 795, 680, 487, 473, 451, 451, 357, 226,
       203, 152, 89, 89, 41, 41, 35, 33, 33, 18, 17, 17, 17, 17, 17, 12, 12, 7, 7; 549,273 um of
       wire, 694,682 vias, 1 h 53 min
   * - route fix
     - 20 supply shapes removed (5 via stacks and their pads, as in run 29); 2 markers left, an
       M2 short between two signal nets (``net4962``, ``net4992``) and an M3 spacing of
       ``net3317`` beside a removed stack, both in the north-west corner; the new rule of
       ``flow/route_fix.tcl`` laid an obstruction over each, took the wires of the 3 nets and
       routed the block again: 0 markers
   * - ECO
     - 1,386 cells to SLVT (3 refusals for hold), setup -118.5 ps (TNS -15.05 ns) to +0.3 ps,
       hold -5.4 ps (TNS -0.02 ns) unchanged
   * - final
     - 48,039 cells, 7,360.1 um² of cell area

``signoff run signoff/egu_bank.toml --record -j 4`` on it: **SIGNOFF FAIL**, 23 checks passed.
clocks failed only because the pending rows for port-register skew and clock-pin slew matched
nothing: both now pass, and the rows are removed. Open on their rows: slack (hold -5.4 ps at FF
at 14 of 17,361 endpoints, scan links from port queue 3 into port queue 4; run 35 had -49.1 ps
at 181; setup +0.3 ps at SS, +101.6 ps at TT, +153.5 ps at FF; hold +5.7 ps at SS and +1.6 ps
at TT), electrical (139 pins over the 320 ps slew limit at SS, worst 424.9 ps; TT and FF pass)
and rtl (the same 1,681 unpartnered registers and 32 SRAM inputs). lvs, drc (38 of 189 windows),
routing, equiv, gatesim, mutants, coverage, crossings, power (18.99 mW, 11.82 mW of it the
SRAMs) and ir (0.15%, 1.07 mV) pass. The figures are in ``runs/signoff.csv``.

The engine
==========

Clock tree: 4,438 hold buffers, setup -38.5 ps (TNS -1.73 ns), hold +4.7 ps on the placement's
estimate. Global routing: 0 overflow; setup -47.0 ps, hold -9.4 ps on the routed estimate.
Detailed routing: markers by iteration 20,210, 3,669, 2,758, 103, 12, 4, then 2 or 3 up to the
30th; 432,071 um of wire, 604,629 vias, 45 minutes. The two markers left are one M4 short of
``park_data[52]`` (into the write data pin ``wd_in[52]`` of the parking SRAM
``u_park/u_low/u_macro``) with the SRAM's VDD bar and its obstruction at (62.773, 104.4) um,
0.17 um inside the SRAM's east edge: the net's guide ran up an M5 gcell column astride that
edge, and the router dropped a via to M4 inside the SRAM. The route fix stage of run 25 had no
rule for a signal marker and failed (``FLW-0071``).

Trials of a rule for such markers, each on a copy of the routed database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the net's wires removed, the router again
     - the same short at the same place after 30 iterations (the router is deterministic)
   * - wires of the 56 nets whose guides pass within 1.2 um removed
     - stopped with ``DRT-1231`` (a pin of an untouched net without an access point), as
       ``signoff help closing`` warns for ECO routes
   * - an obstruction over the marker on M4, the net's wires removed
     - the via moved 1.5 um south along the edge, the same short
   * - also an M5 obstruction along the SRAM's edge, 0.4 um deep and 5 um each side (round 1
       of the committed stage), then rounds on the new markers
     - round 1 ended with one short at the pin itself (the access from inside the SRAM), and
       rounds 2 and later drew it again
   * - the whole detailed route again with 4 threads
     - stopped after its first iteration: its marker counts equalled those with 7 threads
       (20,210, then the same progress counts), so the thread count does not change the route

The fix taken into the flow is upstream of the route: ``flow/detail_route.tcl`` now closes M5
0.4 um deep along each macro edge that carries signal pins while the router runs (the pins are
on M4 and reached on M4 from outside), and removes those obstructions after it. The engine's
detailed routing was run again from its run-36 global route with it, 7 threads, in a side
folder with the stage's own script, and installed as the stage's output with the stamp that
``make egu_engine-detail_route NUM_THREADS=7 ROUTE_THREADS=7`` writes: markers by iteration
20,198, 3,680, 2,761, 96, 8, 8, 0 (432,069 um, 604,520 vias, 40 minutes). The route fix then had
nothing to do, and ``make egu_engine-abstract`` went on:

.. list-table::
   :header-rows: 1

   * - Figure (setup SS, hold FF)
     - Run 25
     - Run 36
   * - ECO
     - not in the flow then (a trial: 9 cells, -32.8 ps to -24.7 ps)
     - 41 cells to SLVT, setup -31.7 ps (TNS -0.28 ns) to -16.0 ps (TNS -0.21 ns)
   * - final, extracted: setup, hold
     - -32.8 ps, -7.5 ps
     - -16.0 ps (TNS -0.21 ns), -7.3 ps (TNS -0.20 ns)
   * - cells, cell area
     - 51,640, 8,448 um²
     - 51,241, 8,416.9 um²

``signoff run signoff/egu_engine.toml --record -j 12`` on it: **SIGNOFF FAIL**, 24 checks passed
(lvs, drc, routing, rtl, gatesim, power 24.66 mW, ir, mutants and coverage among them); figures
in ``runs/signoff.csv``. slack failed: setup -29.3 ps at SS at 128 endpoints (the input
``mem_wr_ready`` into the write port's data flops, against the port budget; the flow's own
report, without it, read -16.0 ps), hold -7.3 ps at FF at 72 endpoints and -1.8 ps at TT at one
(scan links in the parking queue); the TT hold had no pending row, which made the run fail, and
is now a row of ``signoff/pending``. Open on their rows: clocks (clock-pin slew 153.8 ps at TT at
157 pins, run 25: 211 ps at 153) and electrical (70 slew pins at SS, worst 393.3 ps in the write
port).

The bank was built before this rule: its detailed route of run 36 ran without the M5 strips, and
its route fix with the first form of the signal-marker rule (one round, no obstruction along a
macro's edge), which takes the same steps on the bank's two markers (neither lies inside a
macro, and one round cleared them); the bank has not been routed again with the committed
stages.

The top
=======

The top was not built in run 36: the engine's views came too late in the session for the top's
flow (about two and a half hours) and its sign-off run (about two more, most of it drc). Its
figures stand from run 34, whose database was lost with the earlier machine.
