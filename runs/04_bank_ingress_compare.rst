=========================================
Run 04: bank ingress into the row table
=========================================

``egu_bank`` at 190.08 um height with its ingress pins on M3, taken through bounded timing
repair (RTL with 41,609 cells after repair, 5,460 um² of cells, 47.4% of a 13,882 um² core).
Repair took the worst slack from -1,207 ps to -329 ps. SLVT cells were 8.1%.

Cause
=====

The worst 3,000 endpoints start at the ingress pins. The row index of every incoming flit goes
through the row-table compare before it reaches a queue register, so a port that should reach a
flop through a buffer runs eight cells deep, and the unbuffered pin drove eight loads with a
273 ps transition::

  750.00 ^ input external delay
  143.98  893.98 ^ in_flit3[157] (in)
   79.90  973.88 ^ u_table/_18658_/Y (BUFx3_ASAP7_75t_SL)
   73.79 1219.65 v u_table/_27876_/Y (OR5x2_ASAP7_75t_SL)
   28.54 1390.33 ^ g_port[3].u_queue/_3270_/Y (BUFx2_ASAP7_75t_R)
  -328.67   slack (VIOLATED)

Inside the block the L stage still failed by 200 to 330 ps: queue head to ``u_drain`` (-325
ps), to the SRAM read address (-266 ps), to ``u_table`` (-225 ps) and to ``u_accumulate``
(-215 ps), and ``u_accumulate`` back to the queues (-234 ps).

Fix
===

The repair stage now buffers every port before it repairs (``buffer_ports``), which sign-off's
electrical check asks for too. The compare on the unregistered flit and the L-stage paths went
to the bank's RTL designer.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - Run 01
     - This run
   * - worst setup slack
     - -1,969.6 ps
     - -328.7 ps
   * - total negative slack
     - -2,189 ns
     - -128.2 ns
   * - worst hold slack, FF
     - not run
     - -8.6 ps
   * - cells
     - 38,592 (synthesis)
     - 41,609

Not checked: hold after a clock tree, routing, the shift mode.
