======================================================
Run 09: all levels from a clean copy through placement
======================================================

``make egu-place`` and ``make egu_engine-place`` ran with 4 threads in a fresh clone with an
empty ``build/``, on the RTL after the engine's output stage became one module
(``egu_engine_port``) and stopped registering the broadcast flit's constant fields.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, FF (ps)
     - Cells
     - SLVT
     - Utilization
   * - ``egu_bank``
     - -2.4
     - -4.7
     - -6.2
     - 42,682
     - 3.0%
     - 47.8%
   * - ``egu_engine``
     - -3.2
     - -7.4
     - -5.2
     - 42,092
     - 2.9%
     - 49.4%
   * - ``egu``
     - -5.8
     - -5.8
     - -5.2
     - 18,608
     - 0.1%
     - 77.8% (partitions included)

The bank and the top reproduced their earlier figures to the last digit, so the stages repeat
exactly at 4 threads. The engine gained 0.5 ps of slack and 149 cells over run 07, because the
output stage's module boundary now keeps the flops of the three ports apart. Placed cells over
all levels are 231,428. Hold is shown before any clock tree and is not repaired at this stage.
