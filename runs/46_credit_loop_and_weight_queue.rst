=====================================================================
Run 46: the receivers' credit loop, the engine's weight queue, rebuilt
=====================================================================

Two rate defects were mended in the RTL: the link and local receivers carried 4 flits in 6 cycles
against the 4-cycle loop of the specification's "Credit loops", and the engine kept 64 cycles a
row only up to a memory latency of 36 cycles against the about 60 of its "Engine" section. The
build folder was gone again, so every level was started from synthesis: the bank, whose RTL did
not change, and the engine at 5 threads, the top at 8 (``flow/flow.mk``).

Cause and fix
=============

``egu_link_rx`` wrote each flit into an entry at the edge after the pin register sampled it,
popped it from the entry in the next cycle, and counted the pop in ``owed`` before the credit
register took it: two edges more than the loop allows. A well-formed flit that finds the entries
empty is now offered to the router from the pin register and takes an entry only if it is not
sent on in that cycle, and the credit register is driven from the pop or drop of the same cycle
(the counter keeps the 4 initial credits and a second credit of one cycle). ``egu_engine``'s
weight queue held 28 beats, so a row's 16 weight beats were requested only once the lanes had
used 4 beats of the previous row, about 48 cycles ahead of its steps; it now holds 32, and the
read goes out as the lanes begin the previous row.

The testbench gained the two checks without a new run, since sign-off allows twelve per level:
``workload`` now has its memory answer 60 cycles after each request and releases a row every 56
cycles, and ``drain_stream`` has a link-stream phase after its core reset, in which each port in
turn sends 128 flits to one row with a partner that spends each credit one edge after it arrives.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - RTL before the change
     - RTL after
   * - ``row_cycles`` at a memory latency of 60 (64)
     - 78.00, FAIL
     - 64.00
   * - ``link_stream_cycles``, each port (136)
     - 194, FAIL
     - 130

``signoff run signoff/egu.toml --only lock,design,bench,coverage,mutants``: every check passes;
coverage 1,405 of 1,409 lines and 548 of 552 branches, mutants 27 of 30 and 18 of 20 in control
logic. The revisions' test patches were rebased on these runs; in their copies every check of
lock, design, bench, coverage and mutants passes for both revisions' bank and top (figures in
the commit message of ``0434ca6``). Revision 2's overflow case needed its set latency from 11 to
10 cycles, because the receiver now sends a flit on one cycle sooner.

Layout
======

The bank repeated run 45 to the figure (setup +6.3 ps, hold +4.1 ps on the ECO stage's
extraction, 49,325 cells). Its full sign-off run ``signoff run signoff/egu_bank.toml --record -j
2`` gives **SIGNOFF PASS** (28 passed) with setup +6.3 ps and hold +4.7 ps, as in run 45, in 78
minutes on the loaded machine. The figures it wrote to ``runs/signoff.csv`` that changed are the
bench's (the new workload and stream phase, and the receivers' sooner credits: aligned 74,
drain_stream 18, state_to_write 92, link_stream 130) and the power, 19.04 mW against 20.73, which
follows the bench's new activity.

The engine's synthesis gives 42,068 cells. Its clock tree stage added 2,913 hold buffers for
1,823 endpoints and its global route 1,288 for 1,499 (run 45: 1,843 at global routing). After
the swaps of its ECO stage setup was +8.1 ps and hold -12.9 ps at FF. The ECO stage with routing
then stopped twice:

- its clock leaf moves took all the leaves off two tree nodes (``clkbuf_6_26`` and ``_27``), and
  detailed routing stopped on their driver-only nets (DRT-0222). The engine's stage now removes
  tree buffers left without loads, as the top's does (``flow/clock_idle.tcl``);
- its hold repair found 656 endpoints at up to -60.5 ps (SI and D pins of the input queue's
  entries, ``u_in/u_queue/u_entries``) and added 476 buffers, and the route that followed stood
  at 216 markers through its iterations. The first marker round (216 nets' wires removed) gave
  the same 216 markers at the same places, spread over the die's whole width (95 um), mostly
  shorts on M2 and M3 between a new net and a neighbour. A trial with the leaf moves undone
  found 658 endpoints, added 471 buffers and stood at 184 markers (29 within 5 um of the west
  edge's port pins), so putting the leaves back on their parents after the moves does not help,
  and the trial was taken out again.

A separate session on the stage's start (``14_eco.odb`` with the stage's extraction, ``scan_en``
held at 0) reads hold -12.9 ps at FF at the same worst endpoint (``u_lanes/last_step`` into the
SI pin of ``u_in``'s first queue entry, capture clock 38.7 ps later than launch), and a hold repair
started there begins at -12.9 ps and reaches +1.3 ps after 86 buffers in its first 120 moves. In
the stage the repair began at -60.5 ps, after the clock leaf edits and the extraction read again
over them (STA-1650 and STA-1651 name the edited clock nets, which no longer match the
extraction and keep the placement's estimate). The stage therefore added about five times the
buffers that the extracted timing asks for. Which step moves the 48 ps was not isolated in this
run; the clock nets' estimate after the leaf edits, which the trial also touched, is the first
candidate, and run 45's top (53 clock gates moved to other tree buffers, then 930 markers) may
share the cause.

The same pattern stopped run 45's top (930 markers that two marker rounds left unchanged). Why
the incremental route of the ECO stage cannot clear markers that the full detailed route never
had was not found in this run. The engine was not signed off, and the top did not start its
floorplan before the run was recorded.

Not run or not met
==================

- The engine's and the top's layout and sign-off on the new RTL, and therefore the revisions'
  top on them; the engine's SIGNOFF PASS of runs 44 and 45 holds for the RTL before the change.
- Gate-level simulation of the revisions on their netlists (their sign-off runs in the copies).
- The CI dry run on a clean clone of ``0434ca6`` passed 16 of 16 checks in about 30 minutes on a
  machine loaded with two routes and a sign-off run.
