Late changes
============

The two late changes of the specification's "Late changes" are kept as patches, so that the
frozen RTL and scripts can still rebuild the base database. Make applies them to a copy of the
repository's inputs, one copy for each revision, and each revision has its own sign-off
configurations for the bank and the top.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rev1.patch``
     - revision 1, the admission reserve: ``RESERVE`` of 2 in ``egu_bank_admit``, with its count
       of free entries as a balanced tree in place of the serial thermometer, and the admission
       and round robin worked out for both results of the count, which selects between them last
   * - ``rev2.patch``
     - revision 2 on top of revision 1, the overflow flag: the flag in ``egu_bank`` on
       ``spare_out[0]`` and its clear on ``spare_in[0]``, the flags' synchronizers and the clear
       handshake (``egu_cdc_pulse``) in ``egu``, ``OVERFLOW`` and ``OVERFLOW_CLEAR`` in
       ``egu_ring_regs``, and the new file in the design descriptions
   * - ``rev1.tests.patch``, ``rev2.tests.patch``
     - the test changes of a revision, applied after all RTL patches where the file exists
   * - ``source.sh``
     - makes a revision's copy
   * - ``eco.mk``
     - the make targets, included from the Makefile
   * - ``rev1/signoff/``, ``rev2/signoff/``
     - sign-off configurations of the bank and the top of each revision

The patches are unified diffs with paths from the repository's root. Revision 2 applies on top
of revision 1.

Copies
------

``eco/source.sh N`` copies the repository's inputs (everything but ``build/``) to
``build/eco/revN``, applies the RTL patches of revisions 1 to N and then their test patches,
and fails if any patch does not apply. A missing test patch is skipped with a printed note.
The copy is made again only when the content of an input changes, and its own ``build/`` is
kept. Its ``start/`` folder links to the build folders that the revision starts from.

.. list-table::
   :header-rows: 1

   * - Link
     - Revision 1
     - Revision 2
   * - ``start/egu_bank``, ``start/egu``
     - the base's ``build/egu_bank``, ``build/egu``
     - revision 1's ``build/egu_bank``, ``build/egu``
   * - ``start/egu_engine``, ``start/signoff``
     - the base's ``build/egu_engine``, ``build/signoff``
     - the same

Paths in the revisions' configurations count from the copy's root, so ``signoff`` runs there.
In a copy the lock check reads N/A, since the locked originals it compares against are not beside
the copy.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-rev1-source``, ``make eco-rev2-source``
     - the revision's copy
   * - ``make eco-rev1-bench``, ``make eco-rev2-bench``
     - ``signoff run --only lock,design,bench`` on the copy with the revision's configurations of
       the bank and the top, into ``build/eco/revN/build/bench/egu_bank`` and ``.../egu``
   * - ``make test``
     - among the CI checks (``scripts/ci.sh``), ``signoff run --only
       lock,design,bench,coverage,mutants`` on each revision's bank and top in its copy, into
       ``build/eco/revN/build/ci/signoff-LEVEL``, once ``eco_sources`` has made both copies
   * - ``python3 scripts/checks/eco_cells.py --revision N``
     - the cells added at the bank and the top, from the ``cells_added`` figures of their
       sign-off runs in the copy (``build/eco/revN/build/signoff/LEVEL``), failing above 150

Sign-off configurations
-----------------------

Each configuration is the base's with the same locked limits, and adds a ``[frozen]`` table
whose start is the routed database of the same level in ``start/``. The kept items, the layers
and the exceptions are given there with their reasons. Goals bound ``cells_added`` at 150 and
``cells_moved`` at 1% of the level's cells in run 38 (480 at the bank, 337 at the top). The
clock tree is kept, so no clock buffer may be added, and only the new flops are excepted from
it. The top reads the revision's bank views and sign-off report from the copy's own build, and
the base's engine through ``start/``. Revision 2 narrows the bank's allowances for unused spare
ports and lists the crossings of the flags and of the clear.

Test changes
------------

The base testbench's ``table_full`` run sent the first contributions of 17 rows to one bank on
one port, and their other contributions only after a row behind them at another bank had been
broadcast. With the reserve only 14 of the rows open, the beats of the other three fill that
port's queues and hold back the row at the other bank, so the run stopped at its watchdog in both
revisions. The test patches change the testbench and its cases as follows, and the copies' cases
are written by ``python3 tests/gen_cases.py --revision N``, which sizes sender rule 3's window to
the table less the reserve.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rev1.tests.patch``
     - ``table_full`` fills the 14 entries that the reserve leaves and sends a 15th row beyond the
       window. Then 14 new rows wait in turn behind 14 open rows, which finish one at a time and
       free every slot from 0 to 13 once. Each new row must hold back its port's credits until
       an entry is freed, and the port's next credit pulse must come at most 16 cycles after the
       row that freed it was written and broadcast (10 cycles in simulation). ``hazards`` ends
       with rows that each port sends 1 to 3 cycles behind the next port at every bank, so that
       every bank's window holds back every port's head. Every bank then holds the 14 rows that
       the reserve leaves room for, and the local port closes them, so that every bank admits
       with new rows held back.
   * - ``rev2.tests.patch``
     - the run ``overflow``: the flags of all four banks from infinite and NaN sums, finite sums
       that leave them clear, the clear's timing and the writes it ignores, sums at the clear's
       edge and one edge before and after it, and each reset alone in mid-traffic with a ring
       frame in its first cycle. The ``aligned`` rows run last in ``mixed``, because the bench
       has twelve runs at most.

The protocol models' case 1 (sender rule 3 dropped) is not a testbench run. For that input the
interface's "Sender rules" and "Admission reserve" specify that the bank stops, with the reserve
as without it, so a run of it fails in every revision. ``make model RESERVE=2`` keeps it as the
target ``model-starve-case`` (``model/murphi/model.mk``), whose deadlock is the expected result.

The testbench times the sums at the clear's edge from a fixed latency between a link flit and its
sum's write, which was found in simulation (``SET_LATENCY`` in ``tests/gen_cases.py``).
