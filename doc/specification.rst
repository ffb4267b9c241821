=========================
Arawana-EGU specification
=========================

Arawana-EGU is the row-wise Adagrad update engine of a recommendation training accelerator.
Replicas send deduplicated gradient rows of 16, 32 or 64 binary32 values, and the block sums the
contributions to each row in one of four owner banks. When a row has all its expected
contributions, the update engine reads the row's accumulator and weights from memory, adds the
row's mean squared gradient to the accumulator, steps every weight by lr · g / (eps + √acc′),
writes the row back and broadcasts the updated weights. The block is built in ASAP7 for 900 MHz
(1.111 ns) and retires a 64-dimension row every 64 cycles, which is 14.06 million rows a second.
Four copies are placed on the die, one for each HBM stack.

Ports, formats and the rules that hold at them are specified in the *Arawana-EGU interface*,
which this document refers to by section. Figures marked as estimates are planning figures. The
runs that replace them are listed under `Results`_.

Data flow
=========

Flits arrive on four link ports at the north edge and on the local port at the south edge. Each
port has a receiver (``egu_link_rx``) that registers the flit at the pins, checks its header and
holds it in one of four clock-gated entries. The receiver's head flit drives one 176-bit stream
that runs along the router strip to all four banks. ``egu_router`` counts the port's credits at
each bank and tells the receiver which banks can take a beat; the receiver hashes the head
flit's row index to its owner bank and pops the head when that bank is ready, and the router
then raises that bank's valid for the port. Beats of one port stay in order, and a head whose bank queue is full holds back only
its own port.

Each bank (``egu_bank``) queues the beats of every port, admits one beat a cycle into its
accumulate pipeline and sums it into the row's slot in four 128x64 two-port SRAMs. When an
instance of a row has all its contributions, the bank offers the row to the engine and answers
the engine's pulls with the row's beats.

The engine (``egu_engine``) takes one finished row at a time, squares its beats as they arrive
and parks them in two 256x64 SRAMs. It reads the row's accumulator and weights on the memory
read ports, computes the row's step factor once and steps every weight on two fused
multiply-add lanes. The new accumulator and weights leave on ``mem_wr`` and the updated weights
also leave as flits on ``bcast``. Port register stages at the top, each with a two-entry skid
buffer, carry the memory and broadcast interfaces between the engine and the pins. They report
``mem_wr_sent`` and ``bcast_sent`` to the engine, which then frees the row's entry in its owner
bank with ``done_valid``.

The register ring runs on ``ring_clk`` at the west edge. ``egu_ring_node`` executes and forwards
frames, ``egu_ring_regs`` holds the register map, and ``egu_cdc_handshake`` carries learning rate
and epsilon into the core domain and the error count back.

Levels and hierarchy
====================

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
     - Cells (estimate)
   * - ``egu``
     - top level
     - five link receivers, router, memory and broadcast port stages, ring node, register map,
       configuration handshake, reset synchronizers
     - 9,000
   * - ``egu_bank``
     - ``u_bank0`` to ``u_bank3``
     - port queues, ``egu_bank_admit``, ``egu_row_table``, accumulate pipeline with four
       ``egu_fp_add`` lanes, ``egu_bank_drain``, four 128x64 two-port SRAMs
     - 20,000 each
   * - ``egu_engine``
     - ``u_engine``
     - ``egu_engine_in``, ``LANES`` ``egu_fp_fma`` lanes, ``egu_scalar``, ``egu_engine_out``,
       two 256x64 SRAMs
     - 26,000 at two lanes

The banks and the engine are hardened partitions. ``u_bank2`` and ``u_bank3`` are the same
block as ``u_bank0`` and ``u_bank1``, placed mirrored about the y axis. ``LANES`` (2 in this
revision, 1 to 3 accepted) sets the engine's rate and moves its size more than any other
parameter.

The top's figure is the least certain. A flop inventory of the receivers, bank-side registers, skid
stages and ring gives about 5,600 flops (estimate), which could bring the top to 12,000 or 13,000
cells with repeaters, so the first synthesis of ``egu`` sets the figure used for the floorplan. The
bank's figure was set for two-entry port queues. The input registers and five-entry queues that
the credit loop needs (see `Credit loops`_) add about 2,600 flops to each bank, and the first
synthesis of ``egu_bank`` shows what they do to its size.

Clocking and reset
==================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns in mode ``func``, 10 ns in mode ``shift``
     - every flop and SRAM except the ring domain
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring node, register map and the ring side of the handshakes (top level only)

Mode ``func`` is normal operation with ``scan_en`` low. Mode ``shift`` is scan shift with
``scan_en`` high and both clocks at 10 ns.

Every control signal that crosses between the two domains passes through ``egu_sync``, a
two-flop synchronizer without reset. These are the request and acknowledge of the configuration
transfer, the configuration-valid bit (into the ring domain), and the request and acknowledge of
the ``ERRORS`` snapshot. The 64-bit configuration and the 16-bit error count cross as data that
their sender holds stable while its request is high, so they need no synchronizer. The two reset
synchronizers are built from ``egu_sync`` as well.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each passes through a two-flop
synchronizer in its own domain, and every other flop has a synchronous reset, because no ASAP7
scan flop has an asynchronous reset. The top's logic leaves reset three ``clk`` cycles after
``rst_n`` rises. The partitions take the core reset from the top through one more register
stage, so they leave reset one cycle later. Both clocks must run while a
reset is asserted. What the core reset and the ring reset each do alone is specified in the
*Arawana-EGU interface*, sections "Core reset alone" and "Ring reset alone".

Bank
====

A bank takes one beat a cycle through the stages below. The entry states, the admission rule,
the forwarding window and the drain are specified in the *Arawana-EGU interface*, sections
"Bank", "Admission", "Accumulate pipeline" and "Drain".

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Q
     - an input register for each port at the partition boundary, then a five-entry queue for
       each of the five ports; each beat's row is compared with the table as it enters its queue
   * - L
     - ``egu_bank_admit`` picks one admissible head, round robin over the ports.
       ``egu_row_table`` compares the head's row with the 16 entries and takes the hit or the
       lowest free entry. The address {slot, beat} is compared with the beats in R, A1, A2, A3
       and W, and the read of pair beat[0] is issued at {slot, beat[3:1]}.
   * - R
     - SRAM read. The operand is the sum in W, a one-cycle hold of W's sum, the SRAM data, or
       −0.0 for the first beat of an instance at that address (written mask clear).
   * - A1, A2, A3
     - four ``egu_fp_add`` lanes, three stages
   * - W
     - write of the sum to both SRAMs of the pair

A head whose address matches a beat in R, A1 or A2 is not admissible, because that beat's sum
does not exist yet, and the pick takes another port's admissible head in its place. A match in
A3 or W is forwarded in R. A beat's sum is written 6 cycles after the beat enters L. The SRAM
wrapper's model returns X for a read of the address being written in the same cycle, so a
forward that is missed fails in simulation.

Pair p holds the beats with beat[0] = p, so consecutive beats of one contribution alternate
between the pairs. Each entry keeps a 16-bit written mask and counts its contributions started
and ended. ``egu_bank_drain`` reads a finished row through a pair's read port only in a cycle
when L leaves that pair free, and marks each answer with ``out_valid``. The admission rule and
the credit return sit in ``egu_bank_admit`` alone, so that the first late change is an edit of
one module.

Engine
======

``egu_engine_in`` takes one bank's finished row at a time, round robin over the banks, when one of
the 16 parking slots is free and the configuration-valid bit is set. It latches learning rate and
epsilon for the row and issues the read of the row's state beat at once. It then pulls the
row's beats at the rate the lanes can square them and writes them into the parking SRAMs at
{slot, beat}, values 0 and 1 of each beat in one SRAM and values 2 and 3 in the other.

The ``LANES`` lanes (``egu_fp_fma``, four stages each) do all 2·D operations of a row. The D
squares are taken as the values arrive and accumulate into eight partial sums in turn. At two
lanes a partial sum is used again every four cycles, which is exactly the lane's latency, so no
square waits for the previous one. The D weight steps w′ = fma(−s, g, w) use the parked values,
each read back once. The row statistic is accumulated while the values stream past and only
one square root is taken for the row, the arrangement used for a streaming standard deviation
in H. Bendaoudi, F. Cheriet and J. M. P. Langlois, *Memory Efficient Multi-Scale Line Detector
Architecture for Retinal Blood Vessel Segmentation*, section III.D, "Mean and standard deviation
values computation". Here the sum is binary32 in the fixed order of the *Arawana-EGU interface*,
section "Order of operations".

``egu_scalar`` has its own adder, square root and divider. Once a row it computes acc′ = acc + T,
√acc′, eps + √acc′ and the step factor s = lr / (eps + √acc′). The chain takes about 38 cycles
(estimate) and runs while the lanes step the previous row, so it must finish within that row's
64 cycles. The testbench checks the cycles from a state beat to its row's first step.

State and weights are separate read requests. The weight read of a row is issued when the lanes
begin the previous row's steps, one row period (64 cycles) before the row's own steps begin.
Memory that answers L cycles after a request, with about four cycles of port stages at the top
(estimate), delivers the first weight beat about L + 4 cycles into that period and then a beat a
cycle, while the steps use one beat every 4 cycles. A memory latency of up to about 60 cycles
therefore keeps the rate, and one row of lookahead is enough. The workload run measures the rate
with a latency of 60. Because ``mem_rsp_ready`` stays high outside reset, the engine holds every
beat it has requested. With one row of lookahead these are at most two rows of weights (32 beats)
and the state beats of the parked rows. The weight queue holds 32 beats, and a row's weight read
is issued only while the queue has room for its D/4 beats besides those already requested.

``egu_engine_out`` writes the state beat and then the D/4 weight beats to ``mem_wr`` and sends
the D/4 broadcast flits. It raises ``done_valid`` to the owner bank only after ``mem_wr_sent``
and ``bcast_sent`` have reported the row's last write beat and last flit at the pins, so a read
of the row's next instance can never pass its write.

Memories
========

.. list-table::
   :header-rows: 1

   * - SRAM
     - Kit macro
     - Count
     - Size (um)
     - Signal pins
     - Use
   * - bank accumulator
     - ``fakeregfile_128x64``, one read and one write port
     - 4 a bank, 16
     - 8.36 x 33.6
     - 210, all on one 33.6 um side, M4
     - 16 slots x 16 beats x 128 bits, pair p holds the beats with beat[0] = p
   * - engine parking
     - ``fakeram_256x64``, one port
     - 2
     - 16.72 x 42.0
     - 139, all on one 42 um side, M4
     - 16 rows x 16 beats, two values of each beat a macro

Each macro is instantiated only in its wrapper (``egu_sram_2p128x64``, ``egu_sram_1p256x64``),
which has its own behavioural model because the kit's model of these macros does not match their
pins.

The wrappers gate each port's clock with that port's enable through ``egu_clock_gate`` (ICGx1, test
enable on ``scan_en``). The two-port macro's Liberty charges 1.345 pJ on every rising and every
falling edge of ``rclk`` and of ``wclk``. Ungated at 900 MHz that is 4.8 mW from the clock pins and
about 5.4 mW a macro with leakage and the other pins, against the 2 mW a macro that the power grid
is planned for (about 21 mW for a bank's column instead of 8). Gated, the energy follows the
accesses. In the workload a bank takes a beat about every 8 cycles, and a macro draws about 0.5 mW
(estimate). A bank that takes a beat in every cycle brings each of its macros to about 2.5 mW
(estimate), so the 2 mW figure holds for the workload's rate and not for a sustained peak. The
parking macro draws 2.5 mW ungated against 3 mW planned and is gated as well.

Floorplan
=========

Partition sizes
---------------

A partition's core area at the start is its cell area at the planning figure of 0.16 um² a cell
plus its macro area, divided by the starting utilization of the requirements. Every partition
is 156 um tall, which holds a bank's column of four 33.6 um SRAMs (134.4 um), and its width is
the core area over 156 um, rounded up to 0.5 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Cell area (um²)
     - Macros (um²)
     - Utilization
     - Core area (um²)
     - Planned size (um)
   * - ``egu_bank``
     - 20,000
     - 3,200
     - 4 x 280.9
     - 46%
     - 9,400
     - 60.5 x 156
   * - ``egu_engine``
     - 26,000
     - 4,160
     - 2 x 702.2
     - 48%
     - 11,590
     - 74.5 x 156
   * - ``egu``
     - 9,000
     - 1,440
     - the partitions
     -
     -
     - 377 x 192

The die is four banks, the engine and four 12 um channels wide (4 x 60.5 + 74.5 + 4 x 12 =
364.5 um), with 12.5 um of margin left at the west and east edges, so 377 um. It is the 24 um
router strip, the partitions and the 12 um south strip tall (24 + 156 + 12 = 192 um). The outline
is 1.96:1. The strips, channels and margins cover about 23,000 um², so the top's logic fills 6%
of them at 9,000 cells and about 15% at 13,000 cells of 0.27 um². The top's size is set by its
wiring, not by its cells.

::

    north:   link0      link1        bcast        link2      link3
    +---------------------------------------------------------------+
    | router strip 24 um: link receivers, router, credit counters   |
    +-+--------+--+--------+--+-----------+--+--------+--+--------+-+
    | | bank0  |  | bank1  |  |  engine   |  | bank2  |  | bank3  | |
    | | R0     |12| R0     |12|           |12| MY     |12| MY     | |
    +-+--------+--+--------+--+-----------+--+--------+--+--------+-+
    | south strip 12 um: local receiver, memory port stages         |
    +---------------------------------------------------------------+
    west: ring, scan         south: local  clk  mem_req mem_rsp mem_wr

Each bank's SRAMs stand in one column on its outer edge, placed MY inside the bank so that their
pin sides face the logic. A bank's ingress pins are on its north edge and its egress pins on the
edge toward the engine. Banks 1 and 2 reach the engine across one channel. Banks 0 and 3 reach it
across their neighbour, over that block on M6 or through the south strip. The engine takes banks
0 and 1 on its west edge, banks 2 and 3 on its east edge, the broadcast on its north edge and
memory on its south edge, and its parking SRAMs and lanes sit between those sides.

Router strip
------------

Every cut between banks in the router strip carries the five 176-bit streams, about 975 long nets
(estimate) with their valids, credits and the configuration. The strip runs east to west, so its
long tracks are on M4 (48 nm pitch) and M6 (64 nm pitch), since M2 is taken by rails and pin
access. A 24 um strip gives 500 M4 and 375 M6 tracks, about 875 in all before the top grid's M6
straps. The remaining nets run on M6 over the northern 20 um of the partitions (312 tracks), which
the partitions leave free because they route only to M5, with M7 jogs into the strip and repeaters
in the strip and the channels. A 16 um strip would give only about 550 tracks after the straps.

The strip is now 32 um (667 M4 and 500 M6 tracks), and the die 493.248 x 244.88 um (2.01:1). At
24 um the top's first global route overflowed by 3,923, almost all of it in the strip and the band
beneath it (run 26); at 32 um, with the clock trunk below, the first route overflowed by 87
(run 27).

Edge pins
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length (um)
     - Mean pitch (nm)
     - Layers and pitch (nm)
   * - die north: four links, broadcast
     - 890
     - 377
     - 424
     - M5, 48 and M7, 64
   * - die south: local, memory, ``clk``, ``rst_n``
     - 515
     - 377
     - 732
     - M5, 48 and M7, 64
   * - die west: ring, scan, ``ring_clk``, ``ring_rst_n``
     - 111
     - 192
     - 1,730
     - M4, 48 and M6, 64
   * - bank north: five streams, valids, credits
     - 890
     - 60.5
     - 68
     - M3, 36 and M5, 48, alternately
   * - bank edge toward the engine
     - 176
     - 156
     - 886
     - M4, 48
   * - engine west and east: two banks each
     - 352 each
     - 156
     - 443
     - M4, 48
   * - engine south: memory
     - 335
     - 74.5
     - 222
     - M3, 36 and M5, 48

The bank's north edge is the only dense one. Alternating M3 and M5 puts a pin every 136 nm on
each layer, every fourth M3 track or every third M5 track.

Layer plan
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Partitions
     - Top
   * - M1, M2
     - rails, horizontal
     - rails and local wiring
     - rails and local wiring only
   * - M3
     - vertical
     - routing, bank ingress pins
     - short wiring
   * - M4
     - horizontal
     - routing, east and west pins
     - long strip nets, west die pins
   * - M5
     - vertical
     - routing, grid straps, north and south pins
     - north and south die pins, channel crossings
   * - M6
     - horizontal
     - not used
     - long strip nets, bank 0 and bank 3 egress over the neighbouring bank, west die pins, grid
       straps off the strip's tracks
   * - M7
     - vertical
     - not used
     - north and south die pins, jogs into the strip, grid
   * - M8, M9
     - horizontal, vertical
     - not used
     - grid to the bump sites

Clock plan
==========

The top's tree runs from ``clk`` at the middle of the south edge to a central point and from
there to the five partition clock pins and to the strips' flops, which are balanced against each
partition's own insertion delay. As built (run 27), the partition clock pins have a trunk of their
own: from the pin, one buffer, one buffer for each side (west, centre, east) and one under each
partition's pin, along the south strip, with delay buffers ahead of the engine's leaf so that all
five pins see the same arrival. The tree builder clocks the top's own flops and clock gates alone,
and a chain of buffers at the pin delays whichever side is earlier, so that the top's flops meet
the partitions' flops: the partition pin's arrival plus the mean of the clock_tree_path arcs of
its SS view (``flow/clock_trunk.tcl``). With the tree builder's macro tree (run 26) the partition
pins were reached at 454 ps, the top's flops at up to 1,045 ps, and hold repair stopped at its
buffer limit. Each SRAM's clock pin, behind its wrapper's clock gate, hangs on
the register tree rather than on a separate macro tree, to keep the macros within the registers'
skew. Registers on both sides of a partition boundary are balanced with each other, and the port
registers with the mean clock arrival. The flow uses LVT and RVT cells and SLVT only where timing
needs it.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - insertion delay to every flop and SRAM clock pin, over all levels
     - at most 600 ps
   * - a partition's own insertion
     - at most 350 ps (estimate)
   * - top tree from ``clk`` to the partition clock pins
     - at most 250 ps (estimate)
   * - skew over all levels
     - at most 100 ps
   * - registers on both sides of a partition boundary
     - within 20 ps of each other
   * - port registers
     - within 30 ps of the mean clock arrival
   * - SLVT cells
     - at most 32%

The partition and top budgets split the 600 ps. The top's trunk reaches the partition pins
through three buffers and up to about 250 um of wire, 212 ps at the banks' pins and 145 ps at the
engine's before any balancing (run 39, SS), so 250 ps covers it and leaves 350 ps for a
partition's own tree. Every clock gate sits one tree level above the flops it gates and adds
its own delay, so a gated flop is clocked later than an ungated one unless the gate is driven
earlier. Each gate whose sinks exceed about 12 or span more than 25 um is therefore cloned by
location before the tree is built, one copy for each cluster, so that the tree builder reaches
the copies as ordinary sinks and each copy drives a short net (``flow/clock_leaves.tcl``).

.. list-table::
   :header-rows: 1

   * - Tree (SS)
     - Earliest
     - Latest
     - Spread
   * - ``egu_bank``, own tree (runs 39c and 41)
     - 326.5 ps
     - 423.6 ps
     - 97.1 ps (run 39a: 96.6 ps, run 38: 123 ps)
   * - ``egu_engine``, own tree (run 41)
     - 320.0 ps
     - 490.0 ps
     - 170.0 ps (run 39a: 149.1 ps, run 38: 162 ps)

Neither partition meets 350 ps at its latest flop. The top's own flops, with its clock gates
cloned as well, reach about 690 ps on the placement's estimate, and the trunk delays the
partitions to match. After the top's tree its flops spread from 529 to 834 ps and the
partitions' flops are brought to 682 ps, so the insertion over all levels is 795.9 ps at the
latest sink, 196 ps over the 600 ps target, with 224.8 ps of skew (run 39, flat). Without the
top's gate copies its flops were at 606 ps on the placement's estimate, but its hold repair
stopped at the buffer limit (7,024 buffers, -92 ps) against 474 buffers and +4.8 ps with them.

From run 41 the top's register tree is balanced by delay once the tree stands. Walking down from
``clk``, each node gets as many BUFx4f delay buffers (about 21 ps each) ahead of its clock input
as the gap between the 90% quantile of the flops' arrivals and the latest flop below it allows
(``top_leaves_balance`` in ``flow/clock_top.tcl``). On the placement's estimate this took the
top's flops from 608.1 to 824.0 ps to 714.0 to 823.8 ps with 353 buffers, the middle 80% within
19 ps, and hold repair after the tree needed 521 buffers. The partitions' flops are delayed to
the top's mean by the trunk (12 buffers). The latest sink is not moved, so insertion over all
levels stays above 800 ps.

Power plan
==========

The partitions carry their grid up to M5, with rails on M1 and M2 and straps on M5 that also
cross the SRAMs' M4 supply pins, and present their supply pins on M5. The top carries its grid on
M6 and above and joins the partitions' M5 straps from M6. It is fed from bump sites 50 um apart on
each rail, 50 sites a rail over the die, each a 16 um pad on the rail's M9 straps, and its straps keep off the M6 tracks that the
router strip's long nets use.

Static IR drop is at most 3% per rail over the whole block. Because the drops of the levels add,
the limit is shared out.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Static IR drop per rail
   * - ``egu_bank``, ``egu_engine``
     - M1 to M5
     - 1.0%
   * - ``egu``
     - M6 to M9, bumps
     - 2.0%

Each 128x64 SRAM is counted at 2 mW and each 256x64 SRAM at 3 mW, 38 mW for the 18 macros.
Sign-off adds these figures to what the macros' Liberty gives for the workload, so the drop is
judged with margin.

Scan plan
=========

Scan uses the kit's SDFH flops, swapped in by script before the die is sized and stitched by
location after global placement. Once the clock tree stands, each chain keeps its flops, its
first and its last, and visits the rest one clock leaf at a time, so that a shift link shares its
whole clock path and needs no hold buffer.
Every partition has four chains. Top chain k (0 to 3) enters at ``scan_in[k]``, passes chain k of
``u_bank0``, ``u_bank1``, ``u_engine``, ``u_bank2`` and ``u_bank3`` in that order, then the top's
own chain-k flops stitched by location back toward the west edge, and leaves at ``scan_out[k]``.
The ring-domain flops form chain 4. No chain mixes clocks or ends on a synchronizer's first
stage. The SDFH flops have only an inverted output, so the data are inverted at every flop of a
chain, and the scan shift simulation expects this. Clock gates take their test enable from
``scan_en``, so every gated register and SRAM is clocked during shift.

Late changes
============

Two functional changes follow netlist freeze, and both revisions are delivered. The frozen
design's RTL and scripts stay as they are, so that make can rebuild its database. Each change is a script on the frozen database, with
its RTL and test changes as patches in ``eco/`` that make applies to a copy, and it has its own
sign-off configuration with the same limits.

1. Admission reserve. ``RESERVE`` in ``egu_bank_admit`` goes from 0 to 2, so a new row is
   admitted only while more than two entries are free. A new row's head that finds two or fewer
   entries free stays in its queue, and its credit is withheld until it is admitted. The window
   of sender rule 3 falls from 16 to 14 rows, and the link team must approve the change because
   it alters the credit flow that their buffers assume. The reserve does not prevent the
   starvation of case 1 in the *Protocol models*, section "Cases for the testbench". With rule 3
   dropped, the message model with the reserve still deadlocks on that case's script, and the
   bank then holds as many open rows as the reserve leaves usable, 14 at the design's size, with
   two entries free (``make model RESERVE=2``, target ``model-starve-case``). The frozen RTL's
   serial count of free entries, with the reserve of 2, was about a dozen gates deep and failed
   setup by 235 ps at SS on the routed bank (run 42), on a path that went on through the
   admission rule and the round robin to the port queues' head registers. The patch therefore
   counts the free entries with a balanced tree. It works out the admission rule, the round
   robin's grants, ``picking`` and the next value of the last port picked once with new rows held
   back and once with new rows allowed, and the count's result (``new_allowed``) selects between
   the two at the end, so that it meets only a multiplexer on its way to ``grant``.
   Synthesized alone at SS, the module gives the figures below (estimate: ``flow/synth.tcl`` on
   the module alone, timed by OpenSTA without wires or derating, with input and output delays of
   zero). The tree alone, from ``free_entries`` to ``new_allowed``, is 5 cells and 241.1 ps.

   .. list-table::
      :header-rows: 1

      * - Form of ``egu_bank_admit``
        - Cells
        - ``free_entries`` to the flops
        - ``free_entries`` to ``grant``
      * - serial count (frozen RTL, ``RESERVE`` of 2)
        - 135
        - 14 cells, 658.4 ps
        - 12 cells, 602.2 ps
      * - balanced tree
        - 117
        - 12 cells, 494.1 ps
        - 10 cells, 444.5 ps
      * - balanced tree, selected last (the patch)
        - 163
        - 8 cells, 346.4 ps
        - 7 cells, 298.7 ps

   The selecting form is 28 cells larger than the serial form, which the physical ECO of run 42
   added as 129 cells against the bound of 150, so the revision's cell count must be checked again
   on the physical ECO. The ECO has not been run on the tree or on the selecting form.
2. Overflow flag. Each bank sets a sticky flag when a partial sum leaving its adders is infinite
   or NaN. The flag reaches the ring on ``spare_out[0]`` and its clear comes back on
   ``spare_in[0]``. The register map gives ``OVERFLOW`` (0x04), which reads the four flags
   and a busy bit, and ``OVERFLOW_CLEAR`` (0x05), whose write clears the flags of a mask. The
   clear crosses into the core domain through a request and acknowledge handshake, and each
   flag crosses back through a two-flop synchronizer, so the request, the acknowledge and the
   four flags join the signals that pass through ``egu_sync``, and the mask crosses as data held
   stable by its sender. The register layout awaits the customer's approval of the register
   map.

The behaviour of both revisions at the ports and registers is specified in the *Arawana-EGU
interface*, section "Revisions".

Each change adds at most 150 cells in all, a bank counted once, moves at most 1% of the cells and
adds no clock buffer. New flops join existing clock leaves and scan chains by script. The flow
leaves whitespace near the adders' outputs and near the admission logic for them.

RTL freeze
==========

The RTL is frozen at commit ``b868a80``. Its last change put the engine's port register on a load
enable at its data pins in place of a clock gate, because the memory write port's ready input
reached that gate's enable and failed setup by 58 ps after global routing (run 22). Any later
change to ``rtl/`` or ``models/`` needs a reason from a report, a review finding or a failing
test, given in its commit message.

Changes after the freeze:

- The top's RTL joins the partitions' chain links itself (``scan_in[k]`` to ``u_bank0``, on
  through ``u_bank1``, ``u_engine`` and ``u_bank2`` to ``u_bank3``, whose output drives
  ``scan_out[k]`` until the top's own flops are stitched in after placement). Reason: the top's
  sign-off run of run 34 failed equiv and rtl on the 20 partition scan inputs, which the RTL and
  synthesis tied low while the layout joined them to the chains. The order is the one of the
  "Scan plan"; in mode ``func`` the links carry no function.
- ``egu_link_rx`` offers a flit to the router from its pin register while its entries are empty
  and drives its credit register from the pop or drop in the same cycle. Reason: with a partner
  that adds one register each way, a port carried 4 flits in 6 cycles against the 4-cycle loop
  of `Credit loops`_ (the link-stream phase of the testbench's ``drain_stream`` run fails without
  the change).
- ``egu_link_rx`` writes every accepted flit to an entry and decides its own pop from the
  router's per-bank ready bits (``bank_ready``); the router sends on the popped head. Reason:
  with the change above, the loop from a receiver's entry count through the router's arbitration
  back to the receiver's entry write and an entry's clock-gate enable missed setup by 294.0 ps at
  the top's global route (run 47). The router loads a port's send register whenever the
  receiver offers a head (an entry in use or a flit in the pin register), and the bank takes the
  stream only with its valid. Reason: with the pop as that clock gate's enable, the local port's
  gate missed setup by 82.5 ps at the top's global route (run 48), since the pop crossed the die
  from the south receiver to the router and back. The flits, credits and cycles at the ports are
  unchanged.
- The engine's weight queue holds 32 beats in place of 28. Reason: its row's weight read waited
  for room until the lanes had used 4 beats of the previous row, so the workload kept 64 cycles
  a row only up to a memory latency of 36 cycles against the about 60 of `Engine`_ (the
  testbench's ``workload`` run, whose memory answers 60 cycles after a request, fails without the
  change).

Timing budgets
==============

The budgets are set at the SS corner (0.63 V, 100 C) with 5% OCV and must also hold at the FF
corner. Setup uncertainty is 33 ps and hold uncertainty 8 ps.

Port budgets
------------

The external delays count from the mean clock arrival at the port registers. Every data port is
registered next to its pins, so the time left holds a pin buffer, a short wire and the
register's setup, or the register's clock-to-output, a short wire and a pin buffer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside (period − uncertainty − delay)
   * - ``link*``, ``bcast_*``
     - ``clk``
     - 555 ps
     - 523 ps
   * - ``mem_*``
     - ``clk``
     - 445 ps
     - 633 ps
   * - ``local_*``
     - ``clk``
     - 390 ps
     - 688 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.0 ns
     - 5.97 ns
   * - ``scan_*`` (mode ``shift``)
     - ``clk``, ``ring_clk``
     - 4.0 ns
     - 5.97 ns

Partition boundaries
--------------------

Every signal between levels is launched by a flop and captured by a flop, so a flop-to-flop path
across a boundary has 1,111 − 33 = 1,078 ps. A partition closes its own part of such a path, from
the pin through a buffer and wire to the capture flop or from the launch flop to the pin, in
328 ps, so its constraints set input and output delays of 750 ps. A flop and a buffer need far
less than 328 ps, so the two levels' budgets overlap, and a path between two partitions is judged
whole by the flat-timing script. If both partitions used their full share, 422 ps would remain
for the top's wiring. The longest crossing, bank 0 to the engine over bank 1, is estimated at
about 630 ps flop to flop, of which about 480 ps is wire and repeaters (estimate).

Hold is the binding check at the boundary. At the fast corner a strip register reaches a bank's
ingress flop in about 52 ps (estimate). With 100 ps of skew between the two sides, hold would
fail by about 81 ps on every ingress bit. With the two sides within 20 ps and 8 ps of hold
uncertainty, about 24 ps is left against the flop's hold time, which is not enough, so the cell
budget holds one hold buffer for each boundary bit.

Measured budgets
----------------

The flat-timing script writes, for every partition pin, the arrival at the partition's loads
(inputs) or the time the top needs after the pin (outputs), counted from the partition's mean
clock arrival, and ``scripts/port_budgets.py`` turns them into budgets: the worst figure at SS
plus a setup margin of 100 ps, and the earliest at FF less a hold margin of 20 ps. The margins
cover the change of the top's tree and routing from one build to the next. On run 39:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Latest outside at SS
     - Earliest outside at FF
     - Budget (max, min)
   * - bank ``in_valid``, ``in_flit``
     - input
     - 892.5 ps
     - 46.5 ps
     - 1,000 ps, 20 ps
   * - bank ``out_take``, ``out_pull``, ``done_*``
     - input
     - 394.5 ps
     - 15.3 ps
     - 500 ps, -10 ps
   * - bank ``in_credit``
     - output
     - 476.3 ps
     - 13.2 ps
     - 580 ps, -10 ps
   * - bank ``out_*``
     - output
     - 369.1 ps
     - 10.3 ps
     - 470 ps, -10 ps
   * - engine ``bank?_*``
     - input
     - 476.1 ps
     - 14.5 ps
     - 580 ps, -10 ps
   * - engine ``mem_*``
     - input
     - 215.8 ps
     - 30.8 ps
     - 320 ps, 10 ps
   * - engine ``mem_req_*``, ``mem_rsp_ready``
     - output
     - 409.0 ps
     - -44.5 ps
     - 510 ps, -70 ps
   * - engine ``mem_wr_*``
     - output
     - 355.0 ps
     - -63.7 ps
     - 460 ps, -90 ps
   * - engine ``bcast_ready``, ``bcast_sent``
     - input
     - 112.3 ps
     - 18.5 ps
     - 220 ps, -10 ps
   * - engine ``bcast_*``
     - output
     - 488.8 ps
     - -25.9 ps
     - 590 ps, -50 ps
   * - engine ``cfg_*``
     - input
     - 396.0 ps
     - 71.4 ps
     - 500 ps, 50 ps

Only the engine's memory inputs take the measured budget so far (320 ps, with the minimum of
20 ps kept, which the measured 30.8 ps covers): at 750 ps the write port's load enable behind
``mem_wr_ready`` failed setup inside the engine by 15.0 ps (run 39b). The other groups keep 750
ps and 20 ps (0 ps for outputs) until the next build of every level. The banks' inputs from the
router need more than 750 ps outside, because the router's send registers sit in the north
strip up to about 300 um from bank 3; their flat paths pass (8.0 ps at the worst, to an SI pin),
and a budget of 1,000 ps leaves the bank 78 ps, so those paths are judged whole by the
flat-timing script. Several output groups need a negative hold budget: the top captures them
earlier than the partition's mean arrival. The flat script's boundary hold, -9.3 ps at 35
endpoints (the engine's request port into the top's memory request skid), is that side.

Credit loops
------------

A credit loop of n cycles needs n credits for a transfer in every cycle.

.. list-table::
   :header-rows: 1

   * - Loop
     - Cycles
     - Depth
   * - link and local receiver: flit sent on from the pin register and credit registered,
       partner's input register, partner's flit register, pin register
     - 4
     - 4 entries, 4 credits
   * - bank queue: router's send, bank input register, row compared and queue written, beat
       leaves to L and the credit is registered, credit captured at the top, next send
     - 5
     - 5 entries, 5 credits per port at each bank
   * - broadcast: flit at the pin, partner's credit (4 cycles in the workload), credit captured
     - about 6 (estimate)
     - 4 credits, against one flit in 4 cycles needed

A flit that finds the receiver's entries empty is the head straight from the pin register. It
is written to an entry in any case, and if it leaves in that cycle the same pop frees the entry,
so that no entry's clock-gate enable depends on the pop. The receiver decides the pop itself from
its head and the router's per-bank ready bits, which come from registers, so the one-cycle loop
from a receiver's state to its pop stays inside the receiver. Its credit is registered at the
edge that sends it, so neither the entry nor the credit count adds a cycle to the loop. A flit that waits behind others leaves from its entry and returns its credit in the
same way. The receiver's loop assumes that a link partner adds one register each way. A partner with more
stages lowers that port's rate to 4 flits per loop. With two credits per port and bank, as first
planned, the bank queue's loop would limit a port to under half a beat a cycle. The bank's
input register, which keeps the row compare off the boundary wire, adds the fifth cycle.

Accumulate loop
---------------

A beat enters L, is summed in A1 to A3 and is written in W 6 cycles after it entered L. The
requirements bound this loop at 8 cycles. A later beat to the same address waits in its queue
for 3 cycles at most before its operand exists.

Engine rate
-----------

A row of D dimensions needs D squares and D steps, 2·D operations over ``LANES`` lanes. At two
lanes a 64-dimension row takes 64 lane cycles, so the lanes bound the rate at 900 MHz / 64 =
14.06 million rows a second, and their scheduler must leave no bubble in steady state. Every
other resource needs less.

.. list-table::
   :header-rows: 1

   * - Resource
     - Use per 64-dimension row
     - Of 64 cycles
   * - lanes, two
     - 128 operations
     - 64
   * - memory read
     - 1 state beat and 16 weight beats
     - 17
   * - memory write
     - 1 state beat and 16 weight beats
     - 17
   * - broadcast
     - 16 flits
     - 16
   * - each parking SRAM
     - 16 writes and 16 reads
     - 32
   * - bank drain
     - 16 beats
     - 16 or more, when L uses the pairs
   * - scalar chain
     - one pass
     - about 38 (estimate)

At one lane a 64-dimension row takes 128 cycles and at three lanes 43. At three lanes the eight
partial sums allow at most two squares a cycle, so the scheduler must then mix one row's squares
with the previous row's steps in every cycle. Rows of 16 and 32 dimensions are bound by the
scalar chain, not the lanes.

Verification
============

The reference model and this specification come before the RTL. The reference model follows the
arithmetic and the order of operations of the *Arawana-EGU interface* bit for bit and gives the
expected memory writes and broadcast flits of every testbench run. Its ``--revision`` option
selects revision 1 or 2, for which it also follows the admission reserve and the overflow
registers, and ``make model-selftest`` checks all three revisions.

Protocol models
---------------

Two Murphi models are checked before the bank and router RTL is written. ``make model`` runs them
outside CI with rumur, whose C output is compiled with -O2 -mcx16, and ``make model RESERVE=2``
runs them again with the admission reserve of the first late change.

- The message model holds the ports, credits, row table, parking, broadcast and done messages,
  at the smallest size at which requests collide: 2 table entries, 3 rows and 2 ports. A message
  that a state does not expect is an error.
- The pipeline model steps the bank pipeline cycle by cycle with its tables and only the stalls
  and forwards stated here, with a producer at each of the five window positions.

Both check ownership, data, order and deadlock. Idle fields are undefined to keep the state
space small. A model that runs for more than five minutes is cut down, and what it leaves out is
recorded under `Results`_. Each counterexample becomes a testbench case.

Testbench
---------

The top-level testbench is self-checking and is written from this specification and the
*Arawana-EGU interface* by someone other than the author of the RTL. It tests the partitions
where they stand and compares every memory write and broadcast flit with the reference model.
Rows whose contributions come from several ports use values whose sums are exact in any order,
and rounding is checked with rows from one port. Its twelve runs take under 40 seconds together.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``workload``
     - sustained 64-dimension rows with an expected count of 2 over all banks, a row released
       every 56 cycles, memory answering 60 cycles after a request and broadcast credits back 4
       cycles after each flit. It prints ``FIGURE row_cycles N`` (at most 64) and gives the
       activity for power.
   * - ``table_full``
     - 17 rows at one bank under sender rule 3, in both revisions. Then a new row in every
       slot is opened a beat every 4 cycles while another port streams into the row opened before
       it, so that the new row's first beats at each address add to −0.0 after other slots'
       beats at that address. Last, in every slot, a contribution of a row's next instance with
       the same parity arrives once the open instance has started its count, against sender rule
       2, and must wait until the entry is freed.
   * - ``parity``
     - contributions of two consecutive instances of one row interleaved beat by beat
   * - ``write_before_read``
     - ``mem_wr_ready`` low for 100 cycles over a row's last write beat while the row's next
       instance finishes, the memory model flagging a read of a row whose write is incomplete
   * - ``aligned``
     - two and then five ports sending one row with their beats aligned, the bank at a beat a
       cycle with exact sums
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, with links at zero credits, the broadcast partner full and a
       read half returned, partners leaving reset up to 8 cycles apart, an access in the first
       cycle after reset, and the first rows after reset exact with reloaded configuration
   * - ``ring_reset``
     - ``ring_rst_n`` alone during and after a configuration transfer, frames with done set or a
       non-zero hop count, ``LR`` written without ``EPS``, and a frame in the first cycle after
       reset
   * - ``malformed``
     - every malformed header case, each followed by normal traffic with exact results, then
       the local port streaming one row into a bank beside a row every 17 cycles on a link, first
       rows already open and then new rows. The second stream may take at most 2 cycles more than
       the first (``local_beside_open_cycles`` and ``local_beside_new_cycles``), because an
       allocation holds back no head of another row.
   * - ``fp_specials``
     - NaN, infinities, subnormals and signed zeros through the banks, the lanes and the scalar
       chain, and the adder's corners (every leading-zero count, rounding carries) in each lane of
       every bank, the sums whose squares stay finite on rows of zero weights so that each shows
       bit for bit in the new weights, and subnormal gradients added to sums of ±2\ :sup:`−126`
       on rows of zero weights and a zero accumulator, where w′ = −(lr / eps) g shows the sum's
       last bit
   * - ``hazards``
     - beats to one address at distances 1 to 6, one of them while a drain reads the same pair
       (the drain never stalls L, so the review's drain-forced stall cannot occur)
   * - ``drain_stream``
     - a one-port stream into a bank while it drains another row, and a short core reset just
       after the last beat of a row in an idle bank is picked. After the reset each port in turn,
       link0 to local, streams 8 contributions to one 64-dimension row into an idle bank, the
       next port starting once the previous row was broadcast. The partner of such a stream takes
       each credit pulse into an input register and drives its flit from a register, so the
       credit loop is the 4 cycles of `Credit loops`_. The run prints
       ``FIGURE link_stream_cycles N``, the worst port's cycles from the first flit of its stream
       to the credit of the last one. The limit of 136 is 128 flits at one a cycle with 8 cycles
       for the loop.
   * - ``mixed``
     - rows of 16, 32 and 64 dimensions from random ports and counts, with memory and broadcast
       stalls

Mutants are run from the first landing whose testbench passes, and a survivor is answered with a
better test. Coverage is measured from RTL freeze on and must reach 90% of lines and branches.
Gate-level simulation repeats every run on the synthesized and the final netlists.

Own scripts
-----------

Sign-off does not trace scan chains, time the levels together or measure every target, so the
project's own scripts cover these. ``make signoff`` builds every level to GDS, runs ``signoff run``
on the bank, the engine and the top, then every script below, and fails if any of them failed.
Each script fails when it cannot read its inputs, and ``scripts/checks/selftest.sh`` and
``scripts/scan_shift_selftest.sh`` show each failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/scan_shift.sh``
     - a pattern flushed through every chain of a level's final netlist (the top with both
       partitions' netlists), each chain at its stitched length
   * - ``scripts/xcheck.sh`` (Icarus)
     - no control output is unknown after reset
   * - ``scripts/checks/flat_timing.py``
     - every level's final netlist and parasitics linked together, setup at SS and hold at FF,
       with the paths across a partition boundary listed apart
   * - ``scripts/checks/clock_tree.py``
     - insertion at most 600 ps to every flop and SRAM clock pin at SS, and skew at most 100 ps,
       over all levels
   * - ``scripts/checks/placed_cells.py``, ``slvt_share.py``
     - placed cells of each level against its planned size in `Cell count and lane count`_
       (within 10%), SLVT at most 32%
   * - ``scripts/checks/outline_pins.py``, ``start_utilization.py``, ``channels.py``
     - outline 1.8 to 2.2, pin sides, starting utilization within one point, channels at most
       12 um
   * - ``scripts/checks/ir_drop_sum.py``
     - a partition's worst static drop plus the top's, per rail, at most 3%

Results
=======

The figures below come from the flow's runs recorded under ``runs/`` and from the testbench on the
RTL of the same commit. Slack is at SS for setup and at FF for hold. Placement figures have ideal
clocks, and routed figures come from extracted parasitics. The SRAMs are timed on their typical
view with a 10% derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
     - Run
   * - cells of ``egu_bank`` at synthesis
     - 20,000
     - 41,036
     - sign-off of run 39c (first synthesis: 38,768)
   * - cells of ``egu_engine`` at synthesis, two lanes
     - 26,000
     - 41,266
     - sign-off of run 39b (first synthesis: 51,610)
   * - cells of ``egu`` at synthesis, partitions aside
     - 9,000
     - 16,493
     - sign-off of run 38 (first synthesis: 16,492)
   * - placed cells over all levels
     - about 115,000
     - 285,138 (4 x 49,054 bank, 51,952 engine, 36,970 top, from their final databases;
       ``scripts/checks/placed_cells.py``)
     - run 39
   * - worst setup slack after placement at SS
     - no worse than -55 ps
     - bank -2.4 ps, engine -3.2 ps, top -5.8 ps
     - run 09
   * - ``row_cycles``
     - at most 64
     - 64
     - ``workload``
   * - ``link_stream_cycles``, 128 flits on one port
     - at most 136
     - 130 on every port
     - ``drain_stream``
   * - state beat to its state write
     - within the previous row's steps
     - 92 cycles (write_before_read), rows retire every 64 cycles in ``workload``
     - ``write_before_read``, ``workload``
   * - worst slack after routing, extracted
     - no miss
     - engine -15.0 ps setup at 87 endpoints against the former 750 ps budget of
       ``mem_wr_ready``, met with the measured 320 ps, hold met; bank -1.9 ps setup at 1
       endpoint and -1.7 ps hold at SS at 1 endpoint; top -62.2 ps setup at 27 endpoints and
       -31.8 ps hold at FF at 385 endpoints in a sign-off run limited to slack, clocks,
       electrical and ir (run 38's full run: -40.5 ps, and -111.3 ps at 1,113)
     - sign-off of runs 39b and 39c, run 39
   * - router strip overflow at the top's first global route
     - zero
     - 3,923 with a 24 um strip (run 26), 87 with a 32 um strip and the clock trunk (run 27),
       209 in run 34 (141 at the end of its global routing), 133 in run 37 (105 at the end of
       its global routing), 161 in run 38 (111 at the end), 147 at the end of run 39's global
       routing; detailed routing ended with no marker in each
     - runs 26, 27, 34, 37, 38, 39
   * - insertion and skew at SS
     - 600 ps, 100 ps
     - bank 326.5 to 423.6 ps (run 39c), engine 317.8 to 466.9 ps (149.1 ps, run 39a); over
       all levels flat after routing, clk 795.9 ps at the latest sink and 224.8 ps of skew
       (run 38: 789.3 ps and 264.1 ps)
     - run 39
   * - static IR drop per rail
     - 1.0% in a partition, 3% summed
     - engine and bank within 1.0% (sign-off ir passes in runs 39b and 39c; bank 0.15%, run
       36); the top 2.70% on VSS at the engine's centre against its 2% in run 39's limited
       sign-off run (run 38: 1.75% on VDD and 2.53% on VSS; run 34: 6.23%); summed with a
       partition's own drop, VSS 3.37% for the engine and the top (own check, run 38; it reads
       the top's full sign-off report and did not run on run 39), the rest within 3%
     - runs 36, 38, 39

Cell count and lane count
-------------------------

The first synthesis put the block at about twice the planned 115,000 cells. The row table of a
bank (17,059 cells) compares the rows of five ports with 16 entries every cycle, the five
five-entry port queues with their input registers hold about 4,400 payload flops, and four
adders take 6,636 cells, so a bank is 40,866 cells against 20,000 planned. The engine holds a
32-beat weight queue in flops (about 7,400 cells, estimate) that the plan did not count, because
memory answers a beat a cycle while the steps use one beat every 4 cycles. The top's five receivers
hold 4 flits each behind a pin register. Removing the reset from payload flops took the top from
18,675 to 13,937 cells and the engine from 49,333 to 40,416; storing wide register files
inverted, because the flow's flops have only an inverted output, saved a further 5,800 engine
cells and 2,600 bank cells.

``LANES`` moves the engine from 30,330 cells (one lane) to 35,885 (two) and 43,213 (three) in a
synthesis of the engine alone. One lane comes nearest 115,000 in total, but it retires a
64-dimension row every 127 cycles, against the specification's 64, so ``LANES`` stays at 2. The
total remains about twice the planned figure; no function was cut to reach it.

The planned placed size of each level is therefore its synthesis plus what the flow adds to it:
buffers at the ports, the clock tree with its gate copies, buffers for slew, setup and hold, and
tie cells. Taps, fill, decap and macros are not counted. The requirements' estimate of about
115,000 cells stands beside it for comparison only.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements
     - Synthesis
     - Added by the flow
     - Planned placed
   * - ``egu_bank``
     - 20,000
     - 41,040
     - about 8,000: 1,070 port buffers, 3,200 clock cells (461 of them gate copies), 3,750
       buffers for slew, setup and hold
     - 49,000
   * - ``egu_engine``
     - 26,000
     - 41,268
     - about 9,800: 1,290 port buffers, 4,000 clock cells (528 gate copies), 4,500 buffers for
       slew, setup and hold
     - 51,000
   * - ``egu``
     - 9,000
     - 16,469
     - about 12,500: 1,500 port buffers and 4,830 repeaters and repair buffers along the die
       (placement), about 1,500 clock cells, and one hold buffer for each of the 4,498 partition
       inputs (see `Partition boundaries`_)
     - 29,000
   * - all levels
     - about 115,000
     -
     -
     - 276,000 (four banks)

The bank's and the engine's additions are those of run 39, and the top's placement additions
those of its placement in run 39. ``scripts/checks/placed_cells.py`` holds each level's placed
count to its planned size within 10%.

Verification results
--------------------

All twelve testbench runs pass on the RTL in about 4 seconds together. Sign-off's coverage check
gave 99.7% of lines and 99.3% of branches at the top, 100% and 100% in the bank and 99.8% and
99.2% in the engine. Its mutant checks gave the figures below, each drawn from the level's own
modules, in the CI run of the landing commit.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``egu``
     - 28 of 30
     - 17 of 20
   * - ``egu_bank``
     - 29 of 30
     - 20 of 20
   * - ``egu_engine``
     - 30 of 30
     - 18 of 20

These survivors are left, with the reason no run reaches them where one is known:

- ``egu_row_table``, the allocation bypass of slot 0 for port 0. The bypass matters only for a
  first beat of the row being allocated, whose address equals that of the beat in R, so the
  window already holds it back through its own match term.
- ``egu_fp_div``, the divisor registers loaded in every cycle. The divisor is written only by the
  row's own epsilon add, which the scalar unit issues after the previous division has ended, so
  it never changes during a division.
- ``egu_fp_sqrt``, the rounding flag inverted. Its only effect is a done pulse in the first cycle
  after reset, when no root can have been asked for.
- ``egu_engine_out``, the last-flit flag stuck at one. It slows the broadcast to one flit in three
  cycles, which no figure of this specification bounds; a 64-dimension row still retires every 64
  cycles.

- ``egu_skid`` of the write port, the output register loaded whenever it is free. It then loads
  payload while ``mem_wr_valid`` stays low, which the interface leaves undefined.
- ``egu_bank_accumulate`` in bank 1, bit 74 of the −0.0 operand that the first beat of an
  instance adds to (bit 10 of lane 2). The operand becomes the negative subnormal 0x80000400,
  which the adder takes as −0.0 by rule 1 of the interface's "Arithmetic", so no beat or address
  can show it. A SAT proof of one adder fed each of the two operands against any other operand
  finds no difference.
- ``egu_fp_add`` in lane 3 of bank 3, bit 0 of the leading-zero count of the lowest two bits of
  the adder's 28-bit raw sum, taken when the two bits above them are zero. It changes the
  normalization shift only for a raw sum of 1 to 3 units, a count of 26 or 27, and no operand
  pair gives one. A subtraction of operands with equal exponents leaves a multiple of 8 units,
  with exponents one apart at least 4 units, and with a wider gap, like any addition, at least
  2\ :sup:`24` units. The largest count reached is 25 (2.0 added to 0xBFFFFFFF). A proof of the
  adder with and without the change finds no difference.

Revision 1's patch counts the free entries in ``egu_bank_admit`` with a balanced tree of four
levels. Each node of the tree records whether the entries below it hold at least one, two or three
free ones, and two nodes merge in one and-or level. It replaces the frozen RTL's serial
thermometer over the 16 entries. The admission and the round robin are worked out for both
values of the count, which selects between them last, for the timing given in `Late changes`_.
A SAT proof of the patched module against the frozen module with ``RESERVE`` of 2 finds no
difference at ``grant``, ``picking`` or ``in_credit``, and the frozen module with ``RESERVE`` of 3
differs. Because the count's select also gives the next value of the last port picked, the same
pair is proved equal by reachability, and a copy of the patch that loads that register from the
outcome with new rows allowed, whatever the count, differs. Both proofs were seen to fail on a
copy of the patch whose admission with new rows held back ignored ``head_joinable``: the SAT
proof in the third cycle (port 2's head present but not joinable, ``free_entries`` 0), and
reachability in the first frame. The SAT proof had also failed on a copy of the tree alone whose
root dropped the term for one free entry in the lower half and two in the upper half
(``free_entries`` 0x0504 in its first cycle).

The operand proof and the first proof of revision 1's admission are SAT proofs over six cycles of
free inputs from zeros. That covers every input of the adder's three-stage pipeline, and every state
of the admission logic, whose last port picked takes each of its values within two cycles. The
adder's count proof, the reachability proof of revision 1's admission and the proofs of sequential
changes below are unbounded. Yosys writes the two copies with their clock gates turned into logic as
one circuit, and ABC's register correspondence and property-directed reachability show that no
sequence of inputs from zeros makes their outputs differ. Where the bank's other modules keep a rule
that the proof needs, the rule is stated and a sequence that breaks it is excluded. Every proof has
a control change that matters, which the same method must find to differ: bit 87 of the operand, the
same count bit for the two sum bits above, a reserve of 3 and the register loaded from the wrong
outcome for revision 1's admission, and the controls given below. ``make proofs`` runs the fourteen
(``tests/proofs/proofs.tcl``, about 50 seconds on a loaded machine) and fails when a proof or a
difference is not decided, within 120 seconds for a SAT proof and 60 seconds for a reachability
check.

Revision 1's bank is drawn with ``--seed 2`` on the revision's copy (``make eco-rev1-source``).
From the copy's root the command is ``signoff run eco/rev1/signoff/egu_bank.toml --only mutants
--seed 2 -j 3``. On the tests of the admission proof's commit it caught 24 of 30 mutants and 17 of 20 in
control logic. The survivors were answered as follows.

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Change
     - Answer
   * - ``egu_fp_add.sv`` line 41, lane 3 (all)
     - ``b_normal`` stuck at 1 in bit 1 of the mask of a subnormal gradient, which then adds
       2\ :sup:`−148` instead of flushing to zero
     - caught by ``fp_specials``: subnormal gradients added to sums of ±2\ :sup:`−126`
   * - ``egu_row_table.sv`` line 240, slot 12 (control)
     - the written mask of slot 12 set by every pick, so a new row's beat in slot 12 adds to the
       slot's older sum instead of −0.0
     - caught by ``table_full``: new rows opened slowly beside a stream into the previous row
   * - ``egu_row_table.sv`` line 175, port 4 (all)
     - ``allocated_equal[4]`` inverted in the window, which holds the local port's first beat
       back for a cycle after every allocation of another row
     - caught by ``malformed``: ``local_beside_new_cycles`` 225 against 211 and a limit of 213
   * - ``egu_bank_queue.sv`` line 87, port queue 0 (all)
     - bit 3 of ``~allocating`` stuck at 1 for queue entry 0, so its match keeps table entry 3 as
       that entry is allocated
     - proved equal (``kept_match_allocating``). A queued match names only entries in use, and an
       allocation takes a free entry, so the bit is already clear. The proof assumes that a new
       row takes a free entry, that the engine frees only an entry in use, and that an arriving
       beat's match names the entry being allocated or entries in use and not being freed. Bit 3
       of ``~freeing`` stuck at 1 differs.
   * - ``egu_row_table.sv`` line 243, slot 14 (all)
     - bit 1 of slot 14's start count zeroed at each start
     - proved equal (``start_count_slot14``) with slot 14 never picked, since the reserve never
       allocates it. The same change in slot 13 differs.
   * - ``egu_row_table.sv`` line 252, slot 11 (control)
     - slot 11 kept in DRAIN when the drain reports it, instead of moving to UPDATE
     - proved equal (``drained_slot11``). Both states hold the entry in use and not open, and
       nothing else reads the state. The proof assumes that a new row takes a free entry and that
       the drain reports only the entry it drained. Slot 11 kept in UPDATE when the engine frees
       it differs.
   * - ``egu_row_table.sv`` line 229, slot 10 (control)
     - bit 5 of slot 10's start count inverted at every edge out of reset, so a count that has
       reached zero reads 32 in every second cycle
     - caught by ``table_full``: a start beyond the count waiting in every slot
   * - ``egu_bank_admit.sv`` line 30 (all)
     - the count of three free entries zeroed after entries 0 to 3, in the serial count
     - proved equal with entries 14 and 15 free, which the reserve never allocates; the tree
       replaced the serial count, and the proof with it
   * - ``egu_row_table.sv`` line 146, port 1 (all)
     - ``allocated_equal[1]`` stuck at 0 in the allocation bypass of port 1's match
     - open, see below

The bypass survivor is of the same kind as the base's port 0 survivor above. A first beat of
the row being allocated finds its address in R, because the allocating beat is beat 0 of the
same slot, so the window's own allocation term holds the head back in that cycle and the bypass
is never used. No proof was reached. Reachability on the row table, the admission logic and the
accumulate pipeline together, with the adders cut out, was undecided after 300 seconds, and again
when the property also required that a new row's pick leaves a valid beat 0 in R and that at most
one port was picked last. The survivor stays listed with this reason.

After the four tests the same command caught 26 of 30 mutants and 19 of 20 in control logic,
and the mutant check passed. Its five survivors are the four proved above and the bypass of port
1. The base bank's own draw (``signoff run signoff/egu_bank.toml --only mutants``) on the tests
before the last one still caught 29 of 30 and 20 of 20, and both levels' testbenches pass all
twelve runs with the new cases.

The tree changes the draw in ``egu_bank_admit``. On the tree the same command caught 27 of 30
mutants and 19 of 20 in control logic, and the check passed. Its mutants in the tree
(``at_least`` of two or more free among entries 0 to 3 stuck at 1) and in the round robin were
caught. The four survivors are those of ``egu_bank_queue.sv`` line 87, ``egu_row_table.sv`` lines
243 and 252, proved above, and the open bypass of port 1. The revision's draw with the default
seed caught 29 of 30 and 19 of 20, with the bypass of port 0 (line 146) and ``egu_row_table.sv``
line 246 as survivors, as it did on the serial count.

The tree's new mutant points also move the top's draw of revision 1 (``signoff run
eco/rev1/signoff/egu.toml --only mutants``), which then drew bank 2's admission with port 4's
window hit ignored (``egu_bank_admit.sv`` line 49, bit 4 of ``~head_busy`` stuck at 1). No run
sent a local beat to bank 2 while a beat of the same address from another port was in R, A1 or A2,
so it survived with 27 of 30 and 17 of 20 caught. Revision 1's ``hazards`` run now ends with rows
that each port sends 1, 2 and 3 cycles behind the next port at every bank, and with that mutant it
fails on a wrong sum written for one of those rows. The top's draw then caught 28 of 30 and 17 of
20, with the survivors of the serial count's draw, and the bank's draws gave the figures above on
those cases.

Selecting with the count last moves the draw in ``egu_bank_admit`` again. The top's draw of
revision 1 then drew bank 1's grant with new rows held back and port 4's admission inverted in it
(``egu_bank_admit.sv`` line 71, bit 4 of ``admissible[0]``). Only while two or fewer entries are
free, it grants the local port when nothing is admissible and withholds that grant while picking.
No run held bank 1 at the reserve, so it survived with 27 of 30 and 17 of 20 caught. Revision 1's
``hazards`` run now ends with every bank holding the 14 rows that the reserve leaves room for,
opened from link 0 and closed from the local port 300 cycles later (14,852 cycles against a
watchdog of 18,000), and with that mutant it fails on reads and writes of an unknown row.
Revision 2's top draw drew the same mutant, which the same rows catch (28 of 30 and 18 of 20). The
draws of revision 1 on these cases, each from the copy's root as above, gave the following.

.. list-table::
   :header-rows: 1

   * - Draw of revision 1
     - All modules
     - Control logic
     - Survivors
     - Mutants in ``egu_bank_admit``
   * - bank, ``--seed 2``
     - 27 of 30
     - 19 of 20
     - ``egu_bank_queue.sv`` line 87 and ``egu_row_table.sv`` lines 243 and 252, proved above,
       and the open bypass of port 1
     - a node of the tree stuck at 1 (line 42), caught by ``table_full``
   * - bank, default seed
     - 29 of 30
     - 19 of 20
     - ``egu_row_table.sv`` lines 146 (port 0) and 246
     - a node of the tree inverted (line 42) and port 3's bit of ``granted[0]`` stuck at 0 (line
       71), caught by ``table_full``, and ``picked[0]`` stuck at 0 (line 73), caught by
       ``fp_specials``
   * - top, default seed
     - 28 of 30
     - 17 of 20
     - those of the serial count's draw
     - the grant of line 71 above, caught by ``hazards``

The analysis of the leading-zero count survivor found that counts of 24 and 25 reached the banks' adders
without being seen. Random weights absorbed the small sums, and a row holding a sum whose square
overflows set its step factor to zero. A copy of the design with bit 0 of the count of one pair
of sum bits inverted in lane 3 of bank 3 passed all twelve runs for those two counts. The
``fp_specials`` run now puts the adder's corners whose squares stay finite on rows of zero
weights, and the others on rows of their own, and the same copy fails it for each pair of counts
from 0 to 25, one pair at a time. The sign-off mutant check of the top reproduced both survivors and gave 28 of 30 and 17 of
20 with the same verdicts for every mutant before and after this change.

Gate-level simulation, equivalence and the crossing checks pass on the final netlists of every
level: the bank's and the engine's in their sign-off runs of run 39 (runs 39a and 39c for the
bank, run 39a for the engine), and the top's in its full sign-off run of run 38, the last one
of the top.
