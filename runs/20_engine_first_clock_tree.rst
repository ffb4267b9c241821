=====================================
Run 20: engine first clock tree
=====================================

The placed ``egu_engine`` (run 07's database, 41,943 cells) was taken through the first versions
of ``flow/cts.tcl`` and ``flow/global_route.tcl`` with 4 threads. The tree was built from
BUFx12 and BUFx8 (LVT) with clock wires estimated on M5, the SDC was read again with
``::clock_tree_built`` set, and setup and then hold (10 ps margin) were repaired at the clock
tree and again at global routing.

Results
=======

The tree builder put the 98 clock gates on a macro tree of their own and the 3,720 ungated flops
on a register tree::

  [INFO CTS-0011]  Clock net "clk" for macros has 98 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 3720 sinks.
  [WARNING CTS-0041] Net "u_park\/u_low\/macro_clk" has 1 sinks. Skipping...

Insertion delay at SS ran from 333 ps to 486 ps (153 ps of skew), and from 183 ps to 271 ps at
FF. Global routing had no overflow (37.8% of the M2 to M5 resources, 455,131 um of wire). Three
faults showed in the electrical report after global routing:

.. code-block:: text

  u_out/u_flit_out_gate/u_icg/SE        320.00 1315.76 -995.76 (VIOLATED)
  u_park/u_low/u_gate/u_icg/GCLK        320.00  387.24  -67.24 (VIOLATED)
  u_park/u_queue/u_entries/_312_/D      320.00  350.53  -30.53 (VIOLATED)

``scan_en`` drives every clock gate's SE pin unbuffered, because it is held by case analysis in
both modes and so neither ``buffer_ports`` nor ``repair_design`` touches it. An SRAM clock net
has one sink, which the tree builder skips, so an ICGx1 drives the macro pin alone. The D-pin
slews came from hold buffers added after the last ``repair_design``.

One setup endpoint failed after every repair, the enable of the memory write port's clock gate.
``mem_wr_ready`` enters the block 750 ps after the mean clock arrival and reaches
``u_out/u_write_out_gate/u_icg/ENA`` through the gate's enable logic, while the gate's own clock
pin, on the macro tree, is clocked about 200 ps ahead of the flops.

Fix
===

``global_route.tcl`` lifts the case analysis on ``scan_en`` for its ``repair_design``, which then
buffered the net (224 buffers in 111 nets, against 215 in 110 before), and runs
``repair_design`` again after the hold repair. ``cts.tcl`` takes the SRAM clock gates to ICGx4.
The enable path went to the engine's RTL designer, since only a register on ``mem_wr_ready`` or a
gate clocked with the flops gives it back its time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
   * - worst setup slack, SS, before repair
     - -148.8 ps
     - -122.0 ps
   * - worst setup slack, SS, after repair
     - -49.4 ps
     - -48.7 ps
   * - worst hold slack, FF, before repair
     - -69.7 ps
     - -30.6 ps
   * - worst hold slack, FF, after repair
     - +9.9 ps
     - +6.0 ps
   * - hold buffers inserted
     - 4,844
     - 1,008
   * - overflow
     -
     - 0

The engine was not routed in this run, and the slacks rest on estimated parasitics and on the
SRAMs' typical view with a 10% derate.
