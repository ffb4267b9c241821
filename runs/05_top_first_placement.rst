==============================
Run 05: top first placement
==============================

``egu`` (16,492 cells at synthesis, 2,965 um²) was placed with abstracts of the bank and the
engine written from their detailed-placement databases, on a 460.992 x 226.08 um die.

Cause
=====

Routability-driven global placement diverged. The strips are 24 um and 12 um tall, the
congestion estimate inflated the top's 2,965 um² of cells to 12,810 um², and after 4,950
iterations the wire length had grown tenfold::

     1970 |   0.5940 |  5.536670e+05 |   -0.28% |  2.42e-08 |
     4950 |   0.7450 |  5.578214e+06 |   -0.67% |  2.75e+22 |

Without it the placement converged in 344 iterations and 40 s.

Fix
===

Routability-driven placement is off at the top (``routability_driven`` in ``flow/egu.tcl``) and
on in the partitions. Congestion in the strips is to be judged at the top's global route.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - Value
   * - worst setup slack
     - -346.7 ps (``u_router`` to the banks' ``in_flit`` pins)
   * - total negative slack
     - -67.5 ns
   * - worst hold slack, FF
     - -5.2 ps
   * - cells after repair
     - 19,399, 3.4% SLVT

The top's worst path ends in the bank's timing model, which carries the bank's ingress compare
of run 04, so it follows that fix. The next were ``u_reset_engine`` to the engine's ``rst_n``
(-130 ps) and paths inside the link receivers (-98 ps). The abstracts came from detailed
placement, not from repaired blocks, and no clock tree existed, so these figures are estimates.
