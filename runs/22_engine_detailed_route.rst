==================================
Run 22: engine detailed routing
==================================

``egu_engine`` was taken from run 07's placement through the clock tree (ICGx4 SRAM gates, still
on the macro tree), global routing with the ``scan_en`` repair, and detailed routing with 4
threads. Detailed routing stopped in its first iteration, so the engine has no routed database,
GDS or sign-off run yet. The engine's RTL changed while this run was in detailed routing (the
port registers moved into ``egu_engine_port``), so the netlist routed here is the earlier one.

Global routing
==============

Global routing had no overflow, and after its repair one setup endpoint failed, the enable of the
memory write port's clock gate (run 20).

.. list-table::
   :header-rows: 1

   * - Figure (setup SS, hold FF, estimated parasitics)
     - Before repair
     - After repair
   * - worst setup slack
     - -124.3 ps
     - -58.1 ps
   * - total negative setup slack
     -
     - -58.1 ps
   * - worst hold slack
     - -23.0 ps
     - +9.1 ps
   * - hold buffers, clock tree and global routing
     - 5,003 and 694
     -
   * - overflow
     - 0
     - 0

With the SRAM clock gates still on the macro tree, the western SRAM was clocked at 266 ps at SS
and the latest flop at 483 ps (217 ps of skew). The version of ``cts.tcl`` that hangs these
gates on the register tree (run 21) was not run on the engine.

Detailed routing
================

Six nets of the western SRAM ``u_park/u_high/u_macro`` found no path, all at the macro's pin edge
(x = 27.1 um), and the router stopped::

  Failed to find a path between pin u_park/u_high/u_macro/rd_out[6] and source aps:
  ( 154 552 3 ) (Idx) / ( 23940 75804 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net u_park/read_data\[70\] in worker of
  routeBox ( 23940 71820 ) ( 27930 75810 ).

The failing pins are ``rd_out[6]``, ``rd_out[30]``, ``rd_out[48]``, ``wd_in[15]``, ``wd_in[39]``
and ``clk``. Every signal pin of both SRAMs lies 12 nm off the M4 tracks (tracks at 12 nm plus a
multiple of 48 nm, pin centres at 24 nm plus a multiple of 48 nm), because the macros are placed at
a y that is a whole number of rows but not of M4 pitches. In the bank the pins lie 18 nm off. This
is the probable cause and was tested as below.

Test
====

Both macros were moved down by 12 nm in a scratch session, which puts every pin centre on an M4
track, and detailed routing was run for one iteration.

Pin access then found 278 planar access points on the macro pins, where it had found none before
(and 278 through vias), and the first iteration passed 40% without a DRT-0255. The original run
had logged all six failures before 10%. The test was stopped there: it shows the cause and gives
no routed engine.

.. list-table::
   :header-rows: 1

   * - Pin access and first iteration
     - Macros as placed
     - Moved down 12 nm
   * - macro planar access points
     - 0
     - 278
   * - macro via access points
     - 278
     - 0
   * - nets without a path (DRT-0255)
     - 6, before 10%
     - none up to 40%

Next step
=========

The macro placement should put each macro's pins on the M4 tracks (y a multiple of 48 nm in the
engine, and the same test for the bank), and the power grid is then built on that position.
Neither placement script is part of this run's changes.
