====================================
Run 01: bank at the planned height
====================================

The first full-size synthesis of ``egu_bank`` (38,592 cells, 4,880 um² of cells) was placed at
the planned partition height of 156 um and the starting utilization of 46%, which gave a die of
87.3 x 156 um against the planned 60.5 x 156 um. Timing repair was stopped by hand after 20
minutes without a finished iteration, so the figures are from detailed placement, with ideal
clocks at the SS corner.

Cause
=====

Two path families failed. The first is in the RTL: one cycle runs from a port queue's head
through the row-table compare, the forwarding window, the admission pick and the drain's
port arbitration to the enable of an SRAM read-port clock gate, 30 cells deep::

    0.0    0.0 ^ g_port[2].u_queue/_1890_/CLK (DFFHQNx1_ASAP7_75t_L)
  357.1  771.2 v u_table/_17987_/Y (INVx1_ASAP7_75t_R)
  118.2 2144.5 ^ u_admit/_208_/Y (AND2x2_ASAP7_75t_R)
   80.4 2704.2 ^ u_drain/_2191_/Y (AOI221x1_ASAP7_75t_R)
  117.9 2942.1 ^ g_pair[1].g_half[1].u_sram/u_read_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
        -1969.6   slack (VIOLATED)

The second came from the constraints. ``rst_n`` had the 750 ps outside budget of every other
port, which left 328 ps for a synchronous reset that reaches all 3,000 flops (``rst_n ->
u_table`` at -567 ps).

Fix
===

The L-stage path went to the bank's RTL designer. ``rst_n`` now has 300 ps outside, because
its register at the top stands next to the pin, and 778 ps inside for the fan-out. Setup repair
now has a bounded effort (20% of the failing endpoints, 3,000 iterations), so that a path that
only the RTL can fix does not hold a run for hours.

At 156 um the die would have been about 2.6:1 against the required 2:1, which set the
partition height to 190.08 um (see *Arawana-EGU physical design*, section "Partition sizes").

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - After the fixes (run 04)
   * - worst setup slack, SS
     - -1,969.6 ps
     - -328.7 ps
   * - failing endpoints
     - 5,628
     - 743
   * - ``rst_n`` paths
     - -567 ps
     - met

Not checked: hold (ideal clocks), routing, the shift mode.
