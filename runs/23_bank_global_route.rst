==============================
Run 23: bank global routing
==============================

``egu_bank`` was taken from run 21's clock tree (third try, 5,806 hold buffers) into
``flow/global_route.tcl`` with 4 threads. Global routing ran its 50 extra iterations and stopped
with overflow on every layer, so the stage wrote no database::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              376840        245619           65.18%            33 /  2 / 11440
  M3              501723        394611           78.65%             1 / 76 / 23314
  M4              382357        146110           38.21%            25 /  2 / 9508
  M5              371819        167069           44.93%             2 / 17 / 5793
  Total          1632739        953409           58.39%            61 / 97 / 50055
  [ERROR GRT-0116] Global routing finished with congestion.

The engine, on a larger core, needed 644,949 of 1,706,070 resources (37.8%) for 455,131 um of
wire, the bank 953,409 of 1,632,739 for 679,812 um.

Cause
=====

Of the 4,230 congested cells in the report, 3,793 lie in the northern 30 um of the 190 um block
(1,675 between 160 um and 180 um, 2,118 above 180 um), and the nets that cross them are the
ingress pins ``in_flit0`` to ``in_flit4``, the ``g_port[*].u_queue`` entries, their gated clock
leaves and hold buffers (``net2373`` and alike), and ``u_accumulate``. The ingress pins on M3
take about 42% of that edge's M3 tracks, and the hold repair put most of its 5,806 buffers on the
paths from those pins into the queues, whose hold budget is 0 ps against the mean clock arrival
while the gated queue leaves are clocked up to 80 ps after it.

Test
====

With the global-routing derate lowered from 0.25 to 0.10 on M2 to M5 in a scratch session, no
repair and 20 extra iterations (``-allow_congestion``), global routing still ended congested::

  [WARNING GRT-0115] Global routing finished with congestion.

The report held 3,390 congested cells against 4,230, and 3,348 of them in the northern 30 um, so
more track capacity alone does not clear that edge.

Next step
=========

The bank's north edge needs more room than placement gives it: a lower placement density near the
ingress pins or a taller block, and fewer hold buffers there, which a tree that clocks the queue
entries nearer the mean arrival would give. These are floorplan and clock-tree changes that were
not tried in this run. The bank was not detail-routed and has no GDS or sign-off run.
