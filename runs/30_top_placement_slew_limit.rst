===================================================
Run 30: the top with the slew limit from placement
===================================================

Run 30 started from run 27's detailed placement, with 4 threads, on the routed views of both
partitions (runs 25 and 29). The kit's 320 ps slew limit now holds on every pin of the top from
the placement repair on (``flow/repair.tcl``), as well as in global routing, so the streams to
the four banks are buffered before the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 30
   * - placement repair: slew violations, buffers
     - 1,276, 943 in 504 nets
     - 1,280, 3,636 in 1,280 nets
   * - clock tree, before repair: setup, hold (ps)
     - -123.8, -108.1
     - -128.7, -108.0
   * - clock tree, after repair: setup, hold (ps)
     - +0.31, +4.91 (5,693 hold buffers)
     - +0.27, +4.80 (5,734 hold buffers)
   * - first global route: overflow
     - 87
     - 299 (M2 30, M4 181, M5 18, M6 66, M7 4)
   * - first global route's estimate: setup, hold (ps)
     - -562.0, -149.7
     - -321.7, -337.7
   * - design-rule repair after it
     - over an hour, stopped
     - 116 slew violations, 204 buffers
   * - end of the stage (run 32): overflow, setup, hold (ps)
     - 
     - 180, -61.1, -327.4 (no hold repair on the estimate)

The setup miss on the routed estimate fell from 562 ps to 322 ps, and the design-rule repair
after the first route now finds little to do. Hold on that estimate is worse: the top's clock
leaves in the local receiver (``g_receive[4]``) span up to 142 um and reach its flops 471.7 ps
apart at SS (511.4 to 983.0 ps), and the worst hold path, -311.6 ps at FF, ends on such a leaf.

The hold repair on the routed estimate found 3,023 endpoints under the 5 ps margin, at -412.5 ps
and -114.7 ns in all, and its first pass had not ended after 70 minutes, when the run was
stopped. Run 31 repeated the stage from run 30's clock tree with the repair capped at 2% of the
cells in buffers; its first pass had not ended after 10 minutes either, and it was stopped. Run 32
repeats the stage without hold repair at the top (``FLW-0052``), so that the top reaches detailed
routing with the hold it had after its clock tree and the misses that the routed estimate adds;
the top's clock leaves, and the local receiver's placement that stretches them, are the fix.

Run 32's global-route stage ended with 180 overflow (max 4 on a horizontal edge), setup -61.1 ps
(TNS -0.24 ns) and hold -327.4 ps (TNS -105.5 ns) on the routed estimate, 29,234 cells. Its
detailed routing (12 threads) had just started when these records were landed, so the top still
has no routed database, GDS or sign-off run in them.

Run 33: the local receiver moved into the south strip
=====================================================

A trial (not in the flow) moved the local receiver's 1,879 cells into the south strip's rows
after global placement, each at its own x; detailed placement moved cells by up to 28.8 um. The
top's flops then came to 591.5 ps on average after the tree (4 buffers ahead of the
partitions), but hold before repair was worse (-140.4 ps against -108.0 ps), and the hold repair
after the tree stopped at the buffer limit (6,870 buffers, -59.1 ps). The trial was stopped
before global routing and dropped.
