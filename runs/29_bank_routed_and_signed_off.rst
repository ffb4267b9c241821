=================================================
Run 29: the bank routed, to GDS and its sign-off
=================================================

The bank's detailed routing was run again from its global-route database of run 25, with 8
threads and the router bounded to 30 iterations (``flow/detail_route.tcl``), then the new route
fix stage, fill, extraction, GDS, the abstracts at SS, TT and FF (one corner a session), the full
``signoff run signoff/egu_bank.toml --record`` with 6 cores, and the scan shift simulation.

Detailed routing
================

Markers by iteration, 0 to 30 (about 76 minutes for 552,871 um of wire and 698,238 vias)::

   25051 6581 6132 1383 803 643 520 473 437 342 258 156 125 110 62 43 42 42 30 12 10 10 5 5 5 5
   4 4 3 3 3

The last three markers, unchanged from the 28th iteration on, as in run 25 up to its 43rd, are
M3 spacings between a signal wire and the M3 pad of a power via stack (M2 rail to M5 strap), among
the port queues' flops in the north-west corner (x 7 to 12.2 um, y 195.5 to 196.6 um)::

   Metal Spacing  VDD and g_port[3].u_queue/net2360   M3 (7.017, 195.733)
   Metal Spacing  VSS and net4904                     M3 (12.225, 195.463)
   Metal Spacing  entry_flit[905] and VSS             M3 (12.225, 196.543)

``flow/route_fix.tcl`` removed the three stacks (V2, V3 and V4 each) and their M3 pads, 12
shapes in all (``reports/route_fix.txt``). Each rail still meets a strap every 5.4 um on both
sides. A first version removed the vias alone, and sign-off's grid check then found the three M3
pads cut off from their nets; the stage now removes the pads too. On the iteration-25 report,
which still had a short between two signal nets, the stage failed as it must (FLW-0071).

Final figures
=============

.. list-table::
   :header-rows: 1

   * - Figure (setup SS, hold FF)
     - Global routing (run 25)
     - Final, extracted
   * - worst setup slack
     - -46.9 ps
     - -125.0 ps
   * - total negative setup slack
     - -2.33 ns
     - -16.25 ns
   * - worst hold slack
     - -44.6 ps
     - -49.1 ps
   * - total negative hold slack
     -
     - -3.93 ns
   * - route markers
     - 178 overflow
     - 3 after routing, 0 after the route fix
   * - cells, cell area
     -
     - 48,038, 7,360.5 um²

The setup misses lie inside the port queues, whose flops crowd the north-west corner above the
SRAM column; the extracted figure is 78 ps worse than the global route's estimate there. The
causes (detours, coupling or layer assignment) were not separated.

Sign-off
========

``signoff run signoff/egu_bank.toml --record -j 6``: **SIGNOFF FAIL**, 23 checks passed, failed
rtl, slack, clocks and electrical. Passed: lock, size, placement, structure (after the reserved
flit bit 175 was listed as an unread input), grid, design, crossings, LVS (asap7 has no LVS deck:
metal and vias traced to the cells' pins), equiv, macros, coverage, bench, parasitics, corners,
routing (no marker), gatesim, drc (38 of the die's 189 windows; 12,919 markers in rules that stock
blocks break too, not judged), power (18.98 mW, 11.82 mW of it the SRAMs), exceptions,
constrained, sdc, mutants (96.7% and 100%) and ir (0.15%, 1.08 mV). Figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - rtl
     - 1,681 registers of the RTL and 1,677 of the final netlist have no partner (synthesis named
       the latter ``_NNNN_``: the row table's arrays, the drain's state, the queues' match bits),
       so 533 registers and 32 SRAM read inputs fed through them are not proved. equiv and gatesim
       pass.
   * - slack
     - setup -125.0 ps at SS (467 endpoints), hold -49.1 ps at FF (181), -43.8 ps at TT, -31.9 ps
       at SS, scan links between port queues, in both modes
   * - clocks
     - port skew 70 ps at SS against 55.5 ps (92 of 2,400 port registers, port queue 4 late);
       clock-pin slew 60.4 ps against 60 ps at 2 of 8,500 pins at TT
   * - electrical
     - 221 pins over the 320 ps slew limit at SS (worst 453 ps), 8 at TT, 6 at FF

Each is a row of ``signoff/pending``.

Scan and views
==============

``scripts/scan_shift.sh egu_bank`` on the final netlist: 4 chains of 2,125 flops, 4,314 cycles,
no failure (88 s). The bank's SS view gives its clock pin a ``min_clock_tree_path`` of 265.1 ps
and a ``max_clock_tree_path`` of 376.3 ps.
