==========================
Run 21: bank clock tree
==========================

The placed ``egu_bank`` (run 07's database, 42,682 cells) was taken through ``flow/cts.tcl``
three times with 4 threads. Each SRAM port clock comes from its own clock gate in
``egu_sram_2p128x64``, eight gates for the four macros.

First try: legalization failed
==============================

The tree and the setup repair went through (worst slack -60.0 ps to +2.2 ps), but the hold repair
added 5,526 buffers (5.3% of the area), most of them behind the ingress pins, whose hold budget is
0 ps against the mean clock arrival. The detailed placer, still with the placement's padding of
one site on either side of every cell, found no room for them::

  Total Placement Failures:        646
  [ERROR DPL-0036] Detailed placement failed.

Tree and repair cells are now legalized without padding, at the clock tree and at global routing.

Second try: SRAM clocks early
=============================

With the SRAM clock gates taken to ICGx4 (run 20), the worst setup slack before repair fell to
-164.0 ps, at ``g_pair[0].g_half[1].u_sram/u_macro/raddr_in[0]``. The tree builder had put the
gates on its macro tree, which it clocks ahead of the flops by the delay that it expects below a
gate, about 150 ps here. Below these gates there is only the macro pin, so the SRAMs captured their
addresses that much early. The slow ICGx1 edge of the first try had hidden most of it.

The try was stopped during setup repair.

Third try: gates on the register tree
=====================================

``cts.tcl`` now takes the SRAM clock gates off the root net before the tree is built and connects
each to the leaf net of the nearest flop that the register tree clocks without a gate in between.
All eight went onto register leaves (``clknet_leaf_10_clk_regs`` and alike), and an SRAM clock
pin is now the latest sink (494 ps at SS), one gate delay behind its flops.

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold)
     - First try
     - Second try
     - Third try
   * - worst setup slack before repair
     - -60.0 ps
     - -164.0 ps
     - -70.4 ps
   * - worst setup slack after repair
     - +2.2 ps
     - stopped
     - -24.7 ps
   * - worst hold slack before repair
     - -65.2 ps
     - -66.0 ps
     - -68.7 ps
   * - hold buffers
     - 5,526
     -
     - 5,806
   * - worst hold slack after repair
     - failed to legalize
     -
     - +9.4 ps
   * - insertion delay, SS
     -
     -
     - 338 ps to 494 ps

The hold repair of the third try gave back 25 ps of the setup slack that the setup repair had
won, on paths that both repairs touch; the repair at global routing starts from there. The skew
of 155 ps at SS comes from the gated branches, and exceeds the specification's 100 ps.
