===================================================
Run 41: the ECO routing stage on the partitions
===================================================

The stage ``15_eco_route`` (``flow/eco_route.tcl``) was tried on copies of run 41's ``14_eco``
databases of both partitions, in a build folder of its own, with 4 threads and
``make -o LEVEL-eco LEVEL-final``. Run 41's ``14_eco`` figures equal run 39's (bank: setup -6.8
ps, hold -0.2 ps, 20 slew pins in the flow's ECO report; engine: setup +2.9 ps, hold -32.8 ps
at FF, 6 slew pins). The figures below are the stage's own, on parasitics extracted before and
after it in sessions of their own, with margins of 288 ps of slew (10% under the kit's 320 ps),
5 ps of setup at SS and 5 ps of hold at SS and FF.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - a script edited while its run was going
     - OpenROAD reads its script as it goes, so the run read the rest of the new file from the
       old offset and stopped on a broken line after saving its database. Scripts are now only
       replaced whole (a new file moved over the old) while a run is going.
   * - nets looked up by STA's name
     - the database keeps the brackets of net names escaped, so every bus bit was missed: the
       engine's three write-data nets over the limit (``u_out/write_data[55]`` and two more)
       were left alone and the slew stayed at 396.7 ps. Nets are now found from their pins
       (``9fbddfa``).
   * - new nets made before the router's incremental window opened (``9fbddfa``)
     - both partitions ended with 0 markers, but sign-off's lvs found the engine's 135 new nets
       open: the global router leaves out nets that it did not see made, and the detailed router
       had no guides for them. A probe on that database gave all 135 nets guides once each was
       made again inside the window (``ab69385``).

The trial of ``9fbddfa`` on both partitions:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - ``egu_bank`` before
     - ``egu_bank`` after
     - ``egu_engine`` before
     - ``egu_engine`` after
   * - setup at SS
     - -6.8 ps
     - +1.7 ps
     - +2.9 ps
     - +6.2 ps
   * - hold at SS, FF
     - +4.6 ps, -0.2 ps
     - +9.0 ps, +3.7 ps
     - +0.3 ps, -32.8 ps
     - +9.2 ps, +0.4 ps
   * - signal-net pins over 320 ps at SS
     - 84 (worst 1,335.7 ps)
     - 0
     - 6 (worst 396.7 ps)
     - 0
   * - nets over 288 ps, buffers, drivers sized up
     - 22, 57, 10
     -
     - 20, 34, 6
     -
   * - hold buffers (``repair_timing -hold``)
     - 217
     -
     - 101
     -
   * - cells added, resized, moved
     - 274, 16, 5
     -
     - 135, 7, 1
     -
   * - nets rerouted, markers
     - 528, 0
     -
     - 258, 0
     -
   * - stage time (4 threads, shared machine)
     - about 35 min
     -
     - about 26 min
     -

The stage counts slew with the case on ``scan_en`` lifted and clock nets aside, so its bank
count before the change (84 pins, worst 1,335.7 ps) is not comparable with sign-off's run 39c
(20 pins, worst 344.5 ps); which pins make the difference was not looked into. The trial's
sign-off run on the engine was started before the open nets were known (lvs failed on them).

Not done
========

The trial of ``ab69385`` (new nets made again inside the window), its finish stage and its
sign-off runs were started at the time of writing and are not recorded here. The top was not
run through the stage, and ``eco/physical.tcl``, which now shares the routing procedures of
``flow/reroute.tcl``, was not run again.
