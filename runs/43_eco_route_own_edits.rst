============================================================================
Run 43: marker rounds, tie cells near their loads and the top's port window
============================================================================

Run 42's build folder survived again, so each level repeats only the ECO stage with routing
(``15_eco_route``) and the stages after it on run 41's swaps databases (``make LEVEL-abstract`` or
``make egu-final`` with ``-o LEVEL-eco``), the partitions at 5 threads and the top at 8. The
stage gained, at commit ``5d09fe8``: marker rounds that also send the nets of every cell within
2 um and then 4 um of a marker back to the router, a buffer halfway from the driver for a net with
a macro load, and a second round of hold buffers on the extraction of the routed result. Two
levels gained edits of their own, read by their stage alone (``flow/egu_bank_eco_route.tcl``,
``flow/egu_eco_route.tcl``), so that changing one leaves the other levels' stamps as they are.

The engine's stage
==================

.. code-block:: text

   slew: 20 nets over 288.0 ps, 34 buffers, 6 drivers one size up
   clock leaf clkbuf_leaf_59_clk moves from clkbuf_4_9__f_clk (74.6 ps of wire at SS) to clkbuf_4_13__f_clk
   DRT-1231 twice (u_in/park_address[2] SE, u_mem/weight_row_q[29] SE), 1 net each
   130 routing markers left; 56 signal nets at them lose their wires (round 1)
   131 routing markers left; 3064 signal nets at them lose their wires (round 2)
   DRT-1231 twice more, then 1,067 markers from the 10th iteration to the 30th
   1067 routing markers left; 18975 signal nets at them lose their wires (round 3)

The first route ended at 130 markers, against 51 in run 42's third pass, with the write-data
nets' slew buffers now halfway between their drivers and the SRAMs. Rerouting the named nets
changed nothing, and rerouting the 3,064 nets of every cell within 2 um of a marker brought the
count to 1,067, which the router's iterations no longer moved. The third round was stopped after
2 h 52 min, since it was not converging, and the engine keeps its swaps database; its stamp for
the stage was removed, so a ``make`` runs it again. The engine's incremental routes have now
ended at markers five times with different placements of the same 34 slew and 49 hold buffers.
Rerouting a wider area only spreads the conflicts, so the next step is upstream: the slew margin
and the parking SRAMs' leaf in the engine's own tree and repair stages, before its first route.

``signoff run signoff/egu_engine.toml -j 3`` on that database (unchanged since run 41) was run for
the summed IR drop, which reads its report.

The bank's stage
================

The bank's stage had changed since its signed-off run (tie cells' nets no longer buffered), and
its first run here ended with 64 pins over the slew limit, all on one tie net of the SRAM wrapper
(``g_pair[0].g_half[1].u_sram/_0_``, 1,336 ps at SS), which the earlier stage had buffered. The
bank's own edit gives each group of at most 12 loads in a 20 um square a tie cell of its own, and
the second run (commit ``6aa1796``) split that net into six groups (five TIEHIx1 added):

.. code-block:: text

   cells added                             271
   cells resized                            16
   cells moved                               9
   nets rerouted                           525
   router markers                            0
   before: setup -6.8 ps (TNS -0.01 ns) at SS, hold 4.6 ps at SS and -0.2 ps at FF, 84 pins over the slew limit (worst 1335.7 ps)
   after:  setup -5.9 ps (TNS -0.01 ns) at SS, hold 8.9 ps at SS and 4.1 ps at FF, 0 pins over the slew limit

The second run's ``flow/stage.sh`` was stopped by mistake, by a kill meant for the top's first
trial; its openroad ran on to the end, and the stage's stamp was then written with the stage
script's own hash of the unchanged inputs and command, so that ``make`` went on to the finish and
the views.

``signoff run signoff/egu_bank.toml -j 2 --record`` on the result fails slack alone among the
checks that had finished when this record was written (lock to gatesim, 25 checks, among them
electrical, drc, lvs, ir and routing): setup misses by 1.5 ps at one of 17,822 endpoints,

.. code-block:: text

   fail setup/func/SS: -0.001506 ns (at least 0), in_valid[4] to g_port[4].u_queue/u_arrival_gate/u_icg_copy13/ENA;
        1 of 17822 endpoints miss, by 0.001506 ns in all

an input budget path into one of the arrival gate's copies. The stage's own extraction read -5.9
ps there (-6.8 ps before it), and its setup repair runs only before routing, on the placement's
estimate of the new nets. A setup round on the routed extraction, beside the hold round that this
run added, is the next step for the bank; it was not written or run.

The engine's sign-off
=====================

``signoff run signoff/egu_engine.toml -j 3`` on the engine's swaps database: **SIGNOFF OPEN**, 27
passed, with slack (hold -32.8 ps at FF at 21 endpoints, -12.0 ps at TT at 14) and electrical (6
pins over 320 ps at SS, 4 at TT and FF) open as their rows in ``signoff/pending`` list them. The
figures equal run 41's, as the database is the same.

The top's stage
===============

The top's own edits ran three times. The first trial found port registers with the scan enable
free, which reaches every flop, took all 7,261 registers for port registers and was stopped; the
second stopped in the router on 20 tree buffers that the moves had left without loads
(DRT-0222). The third (commit ``ddc7917``) removed those buffers first:

.. code-block:: text

   port registers: 1678, late mean 727.8 ps against 683.3 ps at sign-off, window 59.1 ps
   u_reset_bank2/reset_n_out, u_reset_bank3/reset_n_out clocked over 127 and 132 um: a clock buffer halfway
   clock edits: 39 clock gates and 3 port flops moved to other tree buffers, 2 clock buffers halfway
     along long clock wires, 4 clock buffers ahead of early port flops
   25 clock buffers left without loads removed
   after:  setup -4.7 ps (TNS -0.01 ns) at SS, hold -11.2 ps at SS and -29.7 ps (TNS -0.16 ns) at FF
   hold passes on the routed extraction: 135, 21 and 3 endpoint buffers

The moved gates are those of receivers 0 and 1, the broadcast pin clocks, a copy of the router's
port 1 send gate (all late) and three copies of the memory write port's gate (early). Receiver 2's
arrival gate and its first copy had no tree buffer within 30 um that would bring their flops
about 20 ps later. The first route left no marker, and the hold round on its extraction buffered 159 endpoints, whose
nets were routed again with no marker:

.. code-block:: text

   cells added                             661 (637 BUFx2_R, 12 BUFx2_L, 8 BUFx6f, 4 BUFx4f)
   hold buffers at endpoints               159 (all after routing)
   nets rerouted                          1286
   router markers                            0
   after the routed hold round: setup -4.8 ps (TNS -0.01 ns) at SS, hold 7.3 ps at SS and 5.0 ps at FF

The 30 pins over the slew limit on the stage's own extraction are on the tie cells' nets of the
partitions' spare inputs, which sign-off does not count (its electrical check passes, as in run
42). The top has 40,738 cells.

``signoff run signoff/egu.toml --only slack,clocks,electrical -j 4`` on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 42
     - Run 43
   * - setup at SS
     - -5.2 ps at 3
     - -4.8 ps at 2 (``g_receive[3].u_link_rx/entry_bank[0]`` to ``used[1]``)
   * - hold
     - -21.2 ps at FF at 3
     - met (+5.0 ps); its pending row matched nothing
   * - port-register skew at SS
     - 81.2 ps at 223
     - 75.2 ps at 21 (``g_receive[3].u_link_rx/arrival_valid`` at 609.7 ps, mean 684.8 ps)
   * - port-register skew at TT
     - 61.2 ps at 1
     - 57.6 ps at 1
   * - clock-pin slew at TT
     - 97.3 ps at 2
     - met; its pending row matched nothing
   * - electrical
     - pass
     - pass

The port registers outside the window fell from 223 (run 42) to 21. Of those,
``g_receive[3].u_link_rx/arrival_valid`` sits on a register leaf, and the stage's own arrivals did
not count it early enough to edit; receiver 2's arrival gates found no tree buffer within reach.
The sign-off verdict of the limited run is FAIL (slack and clocks); the full sign-off run, levels,
the summed IR and the own checks were not run on it.

Revision 1
==========

The patch now counts free entries in a balanced tree and works out admission, the round robin's
grants, ``picking`` and ``last_port`` for both results of the count, which selects between them
last. It is proved equal to the frozen serial count at a reserve of 2 by SAT over six cycles
(``reserve_tree_serial``) and by reachability (``reserve_select_serial``), each beside a control
that differs (``make proofs``, 14 of 14). Revision 1's bench passes but for the listed starvation
run. The mutant draws were run again; the top's draw found a new survivor each time the form
changed, answered by new rows in the ``hazards`` run (the specification's "Late changes").
Synthesized alone at SS with no wires, the module's path from ``free_entries`` to its flops is
658.4 ps serial, 494.1 ps as a tree and 346.4 ps with the select last, for 135, 117 and 163
cells (estimate). The revision's physical ECO was not run on it, so its routed setup and its
count of added cells against the limit of 150 are not measured.

Not run
=======

The own checks (``scripts/checks/run.sh``), the top's full sign-off run, revision 1's physical
ECO on the new patch, revision 2, the revisions' top, the hand-off views and ``make signoff`` in
one go.
