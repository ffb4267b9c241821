==================================================
Runs 27 and 28: the top's clock trunk and strip
==================================================

Both runs built the top ``egu`` from its floorplan with 4 threads, on the engine's views of run
25 and the bank's views of its global route (run 25) up to the clock tree; the bank's views from
its routed database (run 29) were in place for the global routes below.

Run 27: trunk and a 32 um router strip
======================================

Two changes against run 26, each from its report:

- The router strip is 32 um instead of 24 um (``flow/egu.tcl``), for a third more M4 and M6
  tracks where run 26's first global route overflowed by 3,923. The die is 493.248 x 244.88 um
  (2.01:1) and the starting utilization 76.0%, partitions included.
- The partition clock pins leave the clock net before the tree is built and get a trunk of their
  own along the south strip (``flow/clock_trunk.tcl``): from the clk pin one BUFx16f, one BUFx12f
  for each side (west, centre, east) and one BUFx12f under each partition's pin. On a trial on
  run 26's tree the engine's pin, at the centre, came 74 ps before the banks', so the script
  delays the earlier partitions by BUFx4f buffers ahead of their leaf buffers; then a chain of
  BUFx4f at the clk pin delays the earlier of the two sides (the top's flops, or the partitions'
  flops taken as the pin's arrival plus the mean of the view's clock_tree_path arcs).

The clock tree stage reported, at SS, rising edges, latest over the loaded corners::

   u_bank0 pin 205.0 ps, view insertion 321.1 ps, flops 526.1 ps
   u_engine pin 130.6 ps, view insertion 317.9 ps, flops 448.5 ps
   top's 7024 flops at 655.0 ps mean, partitions' flops at 509.9 ps mean
   4 buffers ahead of u_engine's leaf (20.3 ps a buffer)
   7 buffers ahead of the partitions, -6.4 ps left

and after the last chain the partition pins arrived at 333.9 to 339.3 ps, the partitions' flops
at 656.1 ps and the top's flops at 649.7 ps, means at SS. The top's own flops spread from 501 ps to 716 ps at SS (215 ps of
skew). Before repair the tree missed setup by 123.8 ps and hold by 108.1 ps (2,788 endpoints);
after repair setup was +0.31 ps and hold +4.91 ps with 5,693 hold buffers, where run 26's hold
repair stopped at the buffer limit (6,194) at -67.7 ps.

The first global route overflowed by 87 (M2 43, M4 34, M6 17), against 3,923 in run 26. On its
estimate setup missed by 562.0 ps and hold by 149.7 ps. An analysis of the same database showed
two causes:

- The five streams that the router sends to all four banks were not buffered: ``send_flit[29]``
  runs from the router at x = 25.8 um to banks at x = 21, 118, 375 and 472 um on one INVx4, and
  reached bank 3 with 1.6 ns of slew on the placement estimate and 3.6 ns (1.2 ns of wire delay)
  on the routed one. The partitions' views give their input pins no slew limit, so repair did not
  see it. The flow now sets the kit's 320 ps limit on every pin of the top in the repair and
  global-route stages.
- The local receiver (``g_receive[4]``) was spread over the channels and the strip's west half,
  and its clock leaves spanned up to 142 um; the worst hold path ends on such a leaf, with 644 ps
  of slew and 214 ps of wire delay at the flop. 132 of the top's 1,237 clock nets span more than
  50 um.

The incremental route after the design-rule repair had not ended after 40 minutes, so the top is
now routed again in full there. With the slew limit set only in the global-route stage, the
design-rule repair on the routed estimate ran for over an hour and the run was stopped.

Run 28: channels kept free while placing
========================================

To keep the local receiver out of the channels, run 28 put soft blockages over the four channels
while the global placer ran (a fence of the south strip's logic made the placer diverge,
GPL-0305). The receiver then went to the router strip (1,892 of its cells north, 316 in the
channels and margins, 42 in the south strip), hold repair after the tree stopped at the buffer
limit (6,255 buffers, -53.1 ps), and the first global route overflowed by 491. The change was
dropped; the receiver's placement is still open.
