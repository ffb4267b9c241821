=====================================================
Run 24: partitions routed without scan, bank overflow
=====================================================

Both partitions were rebuilt from synthesis on the flow of commit ``ef3f1e0`` with 4 threads:
the engine's port register on a load enable, SRAM pins on the M4 tracks, partition inputs no
earlier than 20 ps after the mean clock arrival, a hold margin of 5 ps and the SRAM clock gates
one level above a register leaf. Scan was not yet in the flow, so these netlists have plain flops.

Engine
======

Both SRAMs moved down 12 nm onto the M4 tracks, and detailed routing ran through without a
DRT-0255 (run 22 stopped in its first iteration). It took 53 minutes and seven iterations::

  Number of violations = 14739.    (iteration 0)
  Number of violations = 2907.
  Number of violations = 2248.
  Number of violations = 83.
  Number of violations = 13.
  Number of violations = 0.        (last)

.. list-table::
   :header-rows: 1

   * - Figure (setup SS, hold FF)
     - Clock tree
     - Global routing
     - Final, extracted
   * - worst setup slack
     - -15.6 ps
     - -17.4 ps
     - -10.5 ps
   * - total negative setup slack
     - -0.41 ns
     - -0.81 ns
     - -0.047 ns
   * - worst hold slack
     - +5.0 ps
     - +4.7 ps
     - -2.5 ps
   * - hold buffers
     - 3,229 (+2.8%)
     -
     -
   * - overflow, route markers
     -
     - 0
     - 0
   * - cells
     -
     -
     - 49,504

The worst setup paths run from ``mem_wr_ready`` (750 ps outside) through the write port's load
enable to its 80 data flops. The hold misses at FF appear only with extracted parasitics. The
final database and GDS were written by running ``flow/finish.tcl`` on the routed database by
hand, because the make of this run was stopped with the detailed-route stage still unstamped.

Bank
====

The clock tree took 3,002 hold buffers (run 21: 5,806) and ended at +0.1 ps setup and +5.0 ps
hold. Global routing came within 519 of clearing (run 23: 50,055)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              376919        221310           58.72%             2 /  1 / 14
  M3              501723        355391           70.83%             0 / 10 / 239
  M4              382375        115766           30.28%             7 /  1 / 53
  M5              371819        147223           39.60%             0 / 11 / 213
  Total          1632836        839690           51.43%             9 / 23 / 519

Every congested cell of the report lay in the north-east corner (x 70 to 78 um, y 181 to 188
um), where the row fields of the five ingress streams (bits 128 to 159) came in at the end of the
edge and met the row table's compares. Cell density by band after the tree was 76% in the
northern 10 um, with 1,080 of the hold buffers there, against 30 to 40% in the southern half.

The ingress pin plan now puts the row fields and the control pins mid-edge (commit
``3e2e570``), and run 25 carries that change.
