=======================================
Run 26: top, first clock tree and route
=======================================

The top ``egu`` was built from synthesis with 4 threads on the engine's views from its routed
database (run 25) and on views of the bank written from its global-route database with estimated
parasitics, because the bank was still in detailed routing. The bank's LEF from that database
obstructs M1 to M5 over the whole block, as the routed one does. Scan was stitched after global
placement: chains 0 to 3 pass the five partitions and then 1,756 of the top's own flops each
(13,038 or 13,039 stages), and the 237 ``ring_clk`` flops make chain 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 493.248 x 236.88 um, 2.08:1
   * - channels
     - 11.826 to 11.880 um
   * - start utilization, partitions included
     - 78.5%
   * - setup after placement repair (ideal clocks)
     - +1.5 ps

Clock tree
==========

The tree builder puts the five partition clock pins on its macro tree and balances the top's
own flops against the insertion delay in the partitions' views (about 375 ps at SS), with chains
of delay buffers. The partition pins are reached at 454 ps, because the root buffer sits at the
die's centre, 166 ps from the pin at the middle of the south edge, and the top's flops at up to
1,045 ps::

   453.81         network latency u_bank0/clk
          1045.04 network latency u_reset_engine/_2_/CLK
   ---------------
   453.81 1045.04 latency
           591.23 skew

Before repair, setup missed by 159.5 ps (``scan_in[3]`` into ``u_bank0``) and hold by 129.0 ps at
3,742 endpoints, most of them scan links between the link receivers' gated branches. Hold repair
stopped at the buffer limit (RSZ-0060) after 6,194 buffers, which now leaves a warning instead of
a failed stage, and the tree ended at -78.5 ps setup and -67.7 ps hold (TNS -17.3 ns). The
insertion delay is far over the 600 ps target at the top's own flops, and the partitions' flops
sit at about 454 ps plus their own 300 to 400 ps. A tree whose trunk runs along the south strip
from the clock pin to the five partition pins, with the top's flops hung where their arrival
matches the partitions' flops, is the next step.

Global routing
==============

With ten overflow passes, the first route ended with 3,923 overflow, on the horizontal layers::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              819536        312305           38.11%             5 /  0 / 1127
  M3             1054239        407786           38.68%             1 /  3 / 34
  M4              815094        299774           36.78%             8 /  2 / 1363
  M5              761437        165379           21.72%             1 /  2 / 24
  M6             1259792        330902           26.27%             5 /  0 / 1360
  M7             1926464         26426            1.37%             1 /  4 / 15
  Total          6636562       1542572           23.24%            21 / 11 / 3923

Of the 2,710 congested cells in the report, 2,642 lie above y = 200 um, in the router strip
(212.88 um to 236.88 um) and the partitions' northern band beneath it, where the five streams run
along the die. This is the case of review finding 10, which stays open.

On the global route's parasitics, setup missed by 1,061.3 ps and hold by 220.2 ps, on the strip's
long nets. The run was stopped in the repair that follows, to leave the machine to the bank's
detailed routing and the partitions' sign-off runs, so the top has no routed database, GDS or
sign-off run yet.
