=================================================================
Run 48: the receivers decide their own pop, and the top's route
=================================================================

The build folder of run 47 was still there. Its engine ECO stage with routing had been cut off
with the session that ran it, so the engine started again from that stage (``15_eco_route``) at
commit ``56d6231``; by their stamps, all of its earlier stages were up to date.

The top was built from synthesis to its global route (``make egu-global_route``) twice, each time
in a copy of the checkout with a build folder of its own. Both copies used the engine's views of
run 47's withdrawn ECO stage (the same bytes as run 46's views), since the engine's new views did
not exist yet, and the bank's views of run 46. The figures of these two tops therefore judge the
top's RTL and constraints, not a hand-off.

.. list-table::
   :header-rows: 1

   * - Copy
     - Commit
     - RTL of the receivers and the router
   * - 48a
     - ``21ec9a1`` (with the flow of ``f0ca304``)
     - the receiver decides its pop from the router's ``bank_ready`` and writes every accepted
       flit to an entry; the router's send gate is enabled by the pop
   * - 48b
     - ``5beb5d6``
     - as 48a, and the send gate is enabled by the receiver's ``head_offer``

The receivers' loop through the router
======================================

Run 47's top missed setup by 294.0 ps at its global route (TNS -38.0 ns). The loop ran from a
receiver's ``used`` count through its bypass to ``head_valid``, along about 250 ps of wire to the
router's arbitration, back along about 250 ps to the receiver's ``head_pop``, and on to the entry
write and the enable of an entry's clock gate, which is clocked about 220 ps before the flops.

Commit ``21ec9a1`` keeps the loop inside the receiver. The router's credit counters stay where
they were, and the router sends each receiver a ready bit for each bank, decoded from its
registers (``bank_ready``). The receiver pops its head when the head's owner bank is ready, and it
writes every accepted flit to an entry, so that a bypassed flit that leaves in its arrival cycle
frees the entry that the same edge writes. No clock-gate enable in the receiver waits for the pop.
The flits, credits and cycles at the ports are unchanged: ``signoff run signoff/egu.toml --only
lock,bench`` passed 16 of 16, with ``link_stream_cycles`` 130 against its limit of 136.

Copy 48a, at its clock tree and global route
============================================

.. code-block:: text

   clock tree (10_cts)
     register tree before balance   7,024 flops, 598.7 to 860.1 ps, target 737.8 ps
     after balance                  323 buffers, 694.2 to 860.1 ps (10% 718.8, median 725.3, 90% 738.2)
     setup repair                   -208.6 ps to +0.4 ps (router credit counters' inputs)
     hold repair                    2,484 endpoints under its margin, 10 buffers (RSZ-0064)
   global route (11_global_route)
     before repair                  setup -231.4 ps, hold -83.1 ps
     setup repair                   143 endpoints, 131 buffers, +0.5 ps
     hold repair (10 ps margin)     2,104 endpoints, worst -88.5 ps (an entry's data input),
                                    15 buffers after about 90 minutes (RSZ-0064)
     after the final route          setup -82.5 ps (TNS -0.40 ns), hold -33.7 ps (TNS -0.83 ns),
                                    128 overflow

Run 47's copy had setup -294.0 ps (TNS -38.0 ns) and 6,962 hold buffers at the same stage. The
loop through the router is gone: 18 endpoints miss setup on the route's estimate, and only one
kind by more than 20 ps.

.. code-block:: text

   slack    endpoint                                             startpoint
   -82.5    u_router/g_port[4].u_send_gate/u_icg/ENA             u_router/credit_returned[14]
            (and its 4 copies: -82.3, -71.4, -51.2, -29.5)
   -18.1    g_receive[3].u_link_rx/arrival_flit[56] D            link3_flit[56]
   ...      7 more link3_flit bits, -15.5 to -1.2
   -9.7     u_router/g_port[4].credits[5] D                      g_receive[4].u_link_rx/arrival_flit[131]
   ...      4 more credit counters, -8.4 to -1.4

The worst path starts at the router's captured credit, reaches the local port's receiver in the
south strip (about 150 ps of wire), decides the pop there, and returns the pop along about 430 ps
of wire and buffers to the send register's clock gate in the north strip:

.. code-block:: text

    Delay   Time   Description
    774.3  774.3   clock network delay (propagated)
     67.4  841.8 ^ u_router/credit_returned[14]$_SDFF_PN0_/QN
    ...
     77.7 1038.8 v g_receive[4].u_link_rx/wire2031/Y
     68.8 1107.6 v g_receive[4].u_link_rx/wire2030/Y
    110.5 1218.0 v g_receive[4].u_link_rx/_1865_/Y (pop)
    ...
     57.7 1392.9 v u_router/wire1507/Y
     51.2 1444.1 v u_router/wire1506/Y
    102.2 1546.4 v rebuffer15179/Y
     33.3 1579.7 v wire14757/Y
    118.2 1697.9 v rebuffer15164/Y
     47.2 1745.1 v u_router/g_port[4].u_send_gate/u_icg/ENA
          1662.6   data required time (gate clocked at 630.4 ps, setup 60.1 ps)
          -82.5   slack (VIOLATED)

Commit ``5beb5d6`` takes the pop off that gate: the router loads a port's send register whenever
the receiver offers a head (an entry in use or a flit in the pin register), and a bank reads the
stream only in the cycle of its valid, which still follows the pop. Bench 16 of 16 again, with
``link_stream_cycles`` 130.

Copy 48b, at its clock tree
===========================

.. code-block:: text

   clock tree (10_cts)
     register tree before balance   7,024 flops, 593.6 to 816.6 ps, target 764.8 ps
     after balance                  370 buffers, 740.6 to 816.4 ps (10% 745.2, median 753.3, 90% 764.5)
     before repair                  setup -517.3 ps (the local port's send-gate copies, behind the
                                    unbuffered wire from the south receiver), hold -173.1 ps
     setup repair                   69 endpoints, 126 buffers, +1.2 ps
     hold repair (5 ps margin)      2,683 endpoints, worst -173.1 ps (receiver 3's entry scan
                                    input), 4,018 buffers, +5.0 ps
     after legalization             setup -0.3 ps, hold +4.8 ps (placement estimate)

The send gate's enable now leaves registers, so its miss before repair was wire that the repair
buffers; after repair no path through the router misses by more than 0.3 ps at this stage. Copy
48a's tree hold repair had stopped after 10 buffers with setup still at -208.6 ps before its
repair; copy 48b's, with setup repaired first to +1.2 ps, added 4,018. On copy 48b's tree
database (after that repair, placement estimate) the receivers' entries reach 769.2 to 894.6 ps,
the pin registers 770.2 to 852.8 ps and the router's send registers 760.9 to 888.5 ps.

The top's hold at its global route
==================================

A session on copy 48a's clock-tree database, routed globally as the stage does and estimated on
that route (before the stage's own repairs), measured the clock arrival at SS by register group
and the hold endpoints under 10 ps at FF with ``scan_en`` held at 0:

.. code-block:: text

   group (clk arrival, SS)          flops   placement estimate       global route estimate
   receivers' entries               3,500   744.2 to 783.7 ps         745.1 to 843.3 ps
   receivers' pin registers           870   745.5 to 782.3 ps         746.3 to 840.8 ps
   router's send registers            875   745.9 to 775.1 ps         746.2 to 840.3 ps

   hold under 10 ps at FF (global route estimate)   endpoints   worst
   entry data from the pin register                    253      -38.7 ps
   entry scan input from the entry before              176      -26.3 ps
   pin registers from link1, link0, link3, local       629      -45.3 ps
   broadcast skid from the engine                      107      -30.1 ps
   send register from an entry                          73      -30.2 ps

The gated trees of the receivers and the router spread by about 95 ps on the route's estimate,
against about 40 ps on the placement's. Their hold misses come from that spread; the stage's hold
repair added 15 buffers to them in about 90 minutes and stopped (RSZ-0064). Why it added so few
was not found in this run.

A trace of the clock paths on the database that copy 48a's global-route stage saved (after its
repairs and its last route, on that route's estimate) shows where the spread comes from. Arrivals are at the cells' outputs, at SS:

.. code-block:: text

   latest send registers, port 4 (899.1 ps at the flop)
     delaybuf_41_clk      (87.9, 220.9) um    635.7 ps   its net drives 10 loads
     clk_balance_172_0    (171.3, 214.4) um   775.9 ps   about 85 um further on
     clkbuf_leaf_28_clk                       803.3 ps
     clk_balance_206_0                        824.0 ps
     u_send_gate/u_icg_copy11                 844.9 ps
     two buffers of the gate's own tree       898.4 ps
   earliest entries, receiver 4 (750.3 ps at the flop)
     delaybuf_50_clk      (101.4, 66.2) um    620.7 ps
     clkbuf_leaf_127_clk  (125.2, 7.0) um     675.3 ps   about 83 um further on
     u_entry_gate/u_icg_copy7                 697.6 ps
     two buffers of the gate's own tree       750.1 ps

The late branch loses 140.2 ps between ``delaybuf_41_clk`` and the next buffer on a long net of 10
loads, and carries one balance buffer more below its leaf. The spread is therefore in the long
nets above the leaves and in balance buffers that were placed on the placement's estimate.

What did not run
================

The engine's stage, its views and sign-off are in the README's status at the commit that records
them. Neither copy of the top went past its global route, and neither is a hand-off: the top's
layout on the engine's new views, its ECO stages and its sign-off did not run in run 48.
