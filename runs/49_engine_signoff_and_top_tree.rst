=====================================================================
Run 49: the engine's first sign-off on the new RTL, and the top's tree
=====================================================================

The build folder of run 48 was still there. The engine's ECO stage with routing had been cut off
with the session that ran it, so the engine started again from that stage (``15_eco_route``); by
their stamps, all of its earlier stages were up to date.

The engine's ECO stage with routing
===================================

Commit ``012b7a0`` reads a route that ends with markers in a session of its own before the
stage's marker rounds. In run 48 each route of the stage went through three marker rounds (about
an hour) and ended at 3,542 markers, which a new session then read as 0.

.. code-block:: text

   first route of the stage       216 markers in the stage's session
   session of its own             0 markers, wire length 6,765,792 to 6,765,792,
                                  wire entries 3,058,827 to 3,058,827: the stage's database is kept
   after (stage's extraction)     setup +4.2 ps at SS, hold +21.2 ps at SS and +0.7 ps at FF
   routed rounds                  none (no figure under zero)
   whole stage                    under an hour (run 48: cut off after about 5 hours)

The engine's sign-off
=====================

``signoff run signoff/egu_engine.toml --record -j 3`` on that layout ended SIGNOFF FAIL. Of its
steps, slack and goals failed, and the other 26 that apply passed (drc, lvs, equiv, bench,
electrical, routing, power and the rest).

.. code-block:: text

   fail setup/func/SS: -0.000474 ns (at least 0), rst_n to u_scalar/u_div/remainder[25]$_SDFFE_PN0P_/D;
        3 of 24103 endpoints miss, by 0.001041 ns in all
   fail die_area_um2: 19092 (at most 18900)

Setup. The flow's own timing of the same layout, on the flow's extraction, read this path at
+10.2 ps, and its data path delays agree with sign-off's report to 0.1 ps. The difference is the
input delay's reference register. The constraints count port delays from the register
nearest the mean clock arrival (``at_mean_arrival``). Sign-off loads one corner a session and
takes the register nearest that corner's mean. The flow loads all three corners and takes the
one register nearest all three means:

.. code-block:: text

   session          reference register                                          clock at SS
   sign-off (SS)    u_mem/u_weights/u_entries/g_entry[18].value[71]$_DFF_P_/CLK    460.8 ps
   flow (SS TT FF)  u_lanes/g_lane[0].u_fma/result[23]$_SDFF_PP1_/CLK               450.1 ps

Commit ``8709150`` measures, in the engine's ECO stage, how far sign-off's reference of each corner
lies from the flow's (FLW-0174, midway between early and late latency as the constraints measure:
+7.4 ps at SS and +10.6 ps at FF on the stage's start), and widens the stage's setup margin by the
SS offset, to 12.4 ps. The stage's setup repair only sizes cells. The hold margin stays at 5 ps,
since the stage's hold repair buffers every endpoint under it. The top's stage reports its offsets
and keeps its margins.

The stage ran again with the change: its pre-route repair resized 4 cells and added 1 buffer, the
first route's 219 markers read 0 in a session of its own, and the extraction read setup +7.3 ps
and hold +0.7 ps at FF (no routed round). Sign-off on that layout passed slack (setup +4.3 ps,
hold +0.7 ps) and 26 other steps, and failed only goals, on the same die area as before.

Die area. The weight queue of 32 beats (run 46) grew the engine's cell area to 7,428.5 um2 and its
macros stay at 1,404.5 um2. At a starting utilization of 0.48 the width snapped up to the next
0.432 um step, 95.040 um, so the die came to 95.040 x 200.880 um (19,092 um2). Commit ``7f3726c``
starts the engine at 0.486: 93.744 um, 18,831 um2, 48.5% at the start, within a point of the
specification's 48%. The engine was started again from synthesis in a copy of the checkout at that
commit, at its pinned 5 threads, with the build folder's bank and platform.

The top's register tree
=======================

Sessions on copies of the top's clock-tree stage measured where the gated trees' spread comes
from. Arrivals are the latest over the loaded corners on the placement's estimate, which is SS,
unless marked; FF figures come from sessions with only FF loaded. "Engine's 1st views" are those of
the engine's first layout in run 49 (die 19,092 um2), "run-46 views" those of run 46.

.. code-block:: text

   step of 10_cts (copy, base flow)     flops' clock, min / 10% / median / 90% / max (ps)
   after the balance                    740.6 / 745.1 / 753.3 / 764.5 / 816.4
   after the partitions' trunk          744.7 / 749.2 / 757.4 / 768.6 / 820.5
   after the stage's legalization       733.9 / 773.6 / 789.0 / 837.8 / 894.6

The balance ran on tree buffers that had never been legalized: the tree builder's buffers, the
gate copies and the parents moved to their loads' centre. The stage's legalization then moved them
(up to 48.3 um), and the spread came back. Balancing after a legalization kept it, but raised the
target and the latency (810.2 to 890.2 ps after the balance), and the hold repair of that copy
stopped at the buffer limit (7,556 buffers, -74.2 ps; RSZ-0060).

A trace of the late branches on that copy showed why. The tree builder's delay buffers stood where
it had put them, between parents and children that the flow had moved, so the branches ran back
and forth:

.. code-block:: text

   clkbuf_1_1_1_clk   (296.7, 133.1) um
   delaybuf_25_clk    (198.4, 123.9) um    about 100 um west
   delaybuf_26_clk    (296.7, 126.1) um    about 100 um east again
   clkbuf_2_3_0_clk   (305.3, 128.0) um

Such a branch is mostly wire, and keeps its delay at FF, while the chains of balance buffers on
other branches lose about half of theirs. At FF the same tree clocked a launching register on a
chain branch at 441 ps and the capturing entry behind a wire-heavy branch at 585 ps, and after the
copy's repair a link input still missed hold by 35.7 ps against the constraints' reference
register.

Commit ``6937ae9`` lets a delay buffer follow its one load, the buffer ahead of it following in the
same level, and legalizes the tree before it is measured and after each depth's balance chains.

.. code-block:: text

   copy of 10_cts                        base (engine's 1st views)  6937ae9 (engine's run-46 views)
   before the balance                    593.6 to 816.6 ps          592.6 to 798.1 ps
   balance buffers                       369                        268
   end of stage, SS, 10% to 90%          773.3 to 837.8 ps          727.2 to 746.2 ps
   end of stage, SS, median              789.5 ps                   734.9 ps
   before the repair, FF, 10% to 90%     487.2 to 552.7 ps          456.3 to 483.0 ps
   partitions' flops before top's mean   56 ps at FF                16 ps at FF
   hold before the repair                2,684 endpoints, -173.9 ps 2,441 endpoints, -106.3 ps
   hold repair                           4,021 buffers, +4.8 ps     4,736 buffers, +5.0 ps
   setup after the stage                 -0.4 ps                    -0.9 ps
   global route's estimate, 10% to 90%   770.9 to 849.8 ps (48b)    734.2 to 798.3 ps

The base's rows before the repair and at FF come from a copy on the run-46 views, its other rows
from the top's clock-tree stage in the build, and the last row from copy 48b. The tree is tighter
and earlier. Its hold repair added more buffers than the base, and the global
route's estimate moves the gated branches later again (median +23.5 ps, 90% +56.9 ps against the
placement's estimate), so the tree's effect on the top's global-route hold repair is not known
from these copies.

The engine at 0.486
===================

Rebuilt from synthesis in a copy of the checkout at ``7f3726c`` (0 overflow at global route, 0
violations after detailed route), its ECO stage read setup +6.6 ps and hold +4.8 ps at FF on its
extraction, and its route's 48 markers read 0 in a session of its own. ``signoff run
signoff/egu_engine.toml --record -j 4`` on it ended SIGNOFF PASS: setup +5.7 ps, hold +4.8 ps,
die 18,831 um2, power 26.857 mW.

What did not run
================

The top on the engine's current views. A top built
in the build on the engine's withdrawn layout (die 19,092 um2) is a measurement of ``6937ae9`` at
global route only, and no top sign-off ran in run 49.
