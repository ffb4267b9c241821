======================================================================
Run 47: the engine's routed hold repair, and where its markers come from
======================================================================

The build folder of run 46 was still there. The engine started again from its ECO stage with
routing (``15_eco_route``): by their stamps, all of its earlier stages were up to date. The top
was built from synthesis in a copy of the checkout at commit ``4fa4658``, in a build folder of
its own. That copy used the engine's views of the withdrawn stage, which hold the same bytes as
the views in the main build folder.

The engine's hold repair on its routed extraction
=================================================

A session ran on the stage's start database (``14_eco.odb``). It read the stage's extraction
over the placement's estimate, with ``scan_en`` held at 0. For each hold margin it counted the
endpoints under that margin at FF, and it recorded what a hold repair to that margin adds:

.. code-block:: text

   margin   endpoints under it (FF)   buffers added   hold at FF after
   0 ps               38                    25              +0.0 ps
   1 ps              100                    68              +1.0 ps
   2 ps              188                   127              +2.0 ps
   3 ps              310                   216              +3.0 ps
   5 ps              663                   475              +5.0 ps

The stage's 476 buffers in run 46 were therefore a true repair to its 5 ps margin on the
extraction. Run 46's record put the need at about 86 buffers. That figure came from a repair
that was stopped after its first 120 moves, and it is wrong. The repair began at -60.5 ps
because of the clock leaf moves: the clock nets they edit keep the placement's estimate. With
the moves undone, it began at -12.9 ps, and the buffer count changed little (471 against 476).

The routes
==========

.. list-table::
   :header-rows: 1

   * - Trial (engine, ECO stage with routing)
     - Hold buffers
     - Markers after the route
   * - run 46, margin 5 ps, leaf moves
     - 476
     - 216 (incremental)
   * - run 46, margin 5 ps, leaf moves undone
     - 471
     - 184 (incremental)
   * - run 47, margin 2 ps (trial, not committed)
     - 129
     - 97 (incremental)
   * - run 47, margin 1 ps (trial, copy of the checkout)
     - 74
     - 60 (incremental)
   * - run 47, margin 5 ps, every signal net routed again on the guides (commit ``4fa4658``)
     - 476
     - 216 (full), the same count as the incremental route

In each of these routes the markers stopped falling by the fourth or fifth iteration. After
that, an iteration took under a second, and a marker round left the same markers in the same
places. The full route ended at the same 216 markers, although the full route of stage 12 on the
same guides, without the stage's cells, had ended at none. So the
kind of route was not the cause, and the fallback was reverted (commit ``1ff0d00``).
With the fallback's full route, the stage's extraction read setup +2.8 ps and hold +1.2 ps at
FF, which would pass if the markers were cleared.

Where the markers lie: 92 of the 216 markers have a cell of the stage (new, moved or swapped)
within 0.6 um, and 118 do not. The first is a short on M3 at x = 1.69 um between the port net
``bank0_hdr[22]``, whose only load is the stage's hold buffer ``hold9336`` at x = 1.67 um, and
``u_in/net4322`` of an earlier hold buffer beside it.

The markers are the session's
=============================

The routed database of a copy of the stage at 6 threads (its incremental route, 216 markers,
saved before the stage withdraws) was read into a new openroad session and given to ``detailed_route`` with
the detailed routing stage's macro pin strips. Its first iteration read 0 violations, and the
route ended there, with the same wire length (459,295 um) and the same vias (669,337) as the
stage's route. The markers are therefore an artefact of the stage's own session, which has run
the resizer, the legaliser and the global router's incremental window before its detailed
route, and not a fault of the wiring. Why the session differs was not found.

The engine's stage now saves its routed database when markers remain and routes it again in a
session of its own (``flow/route_session.tcl``, commit ``d57e430``). It keeps its own database
when that session reads no marker and changes no wire, and withdraws as before otherwise.

The top on the new receivers
============================

The top was built from synthesis in the copy (on the engine's views of the withdrawn stage), to
see the new receivers at the top before the engine's route was mended. It was stopped in its
swap stage, once the engine's mended stage was due to change those views; none of its figures
is a sign-off figure.

.. code-block:: text

   clock tree: register tree 595.4 to 803.1 ps before balance (target 702.9), 639.0 to 802.9
     after 225 buffers; the receivers' gated entries up to 834.8 ps at SS
   hold before the tree's repair: 2,410 endpoints, worst -163.5 ps at FF, most of them the
     receivers' arrival registers from the link and local ports (-50 to -163 ps) and the
     receivers' entries and SI links behind their gates; 6,962 hold buffers (run 45: 880)
   global route: setup -294.0 ps (TNS -38.0 ns) and hold -15.9 ps on the route's estimate,
     106 overflow
   detailed route: 0 markers (61 minutes at 8 threads on the loaded machine)

The worst setup path at the end of the global route runs from a receiver's ``used`` count
through its head-valid (the new bypass, which offers the pin register while the entries are
empty) into the router's arbitration, back through ``head_pop`` into the same receiver's entry
write (``write = accept && !(bypass && head_pop)``), and ends at the enable of an entry's clock
gate (``g_receive[3].u_link_rx/g_entry[1].u_entry_gate``): 1,115.6 ps from the launching
flop's clock pin against 821.6 ps to the gate's setup check at SS (the gate is clocked 222.4 ps
before the launching flop; ``report_checks`` on the copy's ``11_global_route.odb``). 169 of the endpoints under -50 ps are of this
kind. The receivers' mend of run 46 therefore puts a loop between the receiver and the router
into one cycle, which the top's clock does not hold; the mend needs to take the entry write off
``head_pop`` (for example, write the entry on every accepted flit and let the pop of a bypassed
flit free it), and that is RTL work for the next run.

The engine's stage with the session
===================================

``make egu_engine-abstract`` on commit ``d57e430`` ran the stage again: 8 clock leaves moved,
5 idle clock buffers removed, 3 slew buffers and 476 hold buffers, and an incremental route that
stood at 216 markers from its fourth iteration. The stage's marker rounds (up to three, from
``flow/reroute.tcl``) come before the session of its own, and they were still running when this
record was written. The session, the stage's figures, the engine's views and its sign-off run
had not reported, so the engine is **not signed off** on the new RTL in this record.

Not run or not met
==================

- The engine's sign-off on the new RTL (its stage above had not ended).
- The top on the engine's new views, its sign-off, and the revisions' top on them. The top's
  receivers miss setup by about 294 ps at the top's global route (above); this needs an RTL
  change before the top can close.
- The top's ECO stage with routing does not yet route in a session of its own; its run-45
  markers (930) may be of the same kind.
- The reason why detailed routing in the ECO stage's own session reads markers that a new
  session does not.
