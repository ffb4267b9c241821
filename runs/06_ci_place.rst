==========================
Run 06: CI placement check
==========================

``make ci-place`` ran in a copy of the repository with an empty ``build/`` and 4 threads: it
unpacked the kit's Liberty, synthesized ``egu_bank``, took it through global placement and ran
``flow/place_checks.tcl`` in both modes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - whole target
     - 5 min 41 s
   * - SDC read, modes ``func`` and ``shift``
     - no warning
   * - unconstrained endpoints
     - none in either mode
   * - macros
     - 4, fixed, inside the core, on the grid, none overlapping
   * - supply pins
     - all on VDD or VSS, each net one connected grid
   * - ``scripts/check_floorplan.tcl`` on the result
     - passed, scan chains N/A (not stitched)

In mode ``shift`` OpenSTA passes no clock edge through an ICG whose SE input is held high, so
every register behind a clock gate read as unconstrained (388 endpoints in the first try). The
check leaves ``scan_en`` free in that mode. Sign-off times those registers itself.

The checks were shown to fail where they should: an SDC with an unknown port stopped the run
with ``[ERROR FLW-0001] ... port 'nonexistent_port' not found``, an SDC without output delays on
``out_data`` failed on those unconstrained endpoints, a database with one bank SRAM turned R0
failed ``check_floorplan.tcl`` on macro orientation (exit 1), and settings that declare the scan
chains stitched failed it on the chains (0 of 4).
