=====================
Arawana-EGU interface
=====================

Arawana-EGU sums the gradient contributions of embedding rows that replicas send on four link
ports and one local port, applies the row-wise Adagrad step to each finished row with weights
read from memory, writes the row back and broadcasts the updated weights. This document
specifies everything that is seen at the ports and in the registers, in enough detail to verify
the block from it. The partition interfaces at the end are internal, but they are listed here
because the partitions are tested where they stand. What the two later revisions change is given
under `Revisions`_.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz) in mode ``func``, 10 ns in mode ``shift``
     - everything except the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring node, register map and the ring side of the configuration transfer

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at the pins. Each
passes through a two-flop synchronizer in its own domain. The core domain leaves reset three
``clk`` cycles after ``rst_n`` rises, and the partitions one cycle later. A domain likewise enters
reset at the third edge of its clock after its pin falls, counting from the first edge that
samples the new level, and the partitions one edge later. A ring frame sampled at the first or
second ``ring_clk`` edge after ``ring_rst_n`` falls is still executed, and one sampled at the third
edge after ``ring_rst_n`` rises is the first executed. All other flops reset synchronously. A reset must be held for at least 4 cycles of its own clock.

While a domain is in reset, no port of that domain accepts a transfer: ``link*_credit``,
``local_credit`` and ``mem_rsp_ready`` are low, ``mem_req_valid``, ``mem_wr_valid`` and
``bcast_valid`` are low, ``bcast_credit`` pulses are ignored, and ``ring_out_valid`` is low.

Core reset alone
----------------

The core reset is shared with the partners on the link, local, broadcast and memory interfaces,
which reset their own ends with it. Every row in flight is dropped: flits in the receivers and
bank queues, open rows, parked rows, partial write bursts and outstanding read responses. The
configuration-valid bit is cleared, so the engine takes no row until the ring side has sent
learning rate and epsilon again (see `Configuration transfer`_). The ring node keeps forwarding
frames, ring register reads are answered, and the 24-cycle lag of ``ERRORS`` counts from the core
domain leaving reset, so later reads return zero or a later count.

Ring reset alone
----------------

The ring reset clears only the ring domain. Frames on the ring are dropped, the registers take
their reset values, and once the core's acknowledge is low the ring side sends the reset values
of learning rate and epsilon to the core. Rows taken by the engine before that transfer
completes use the pair that the core held before. Rows taken from 8 ``ring_clk`` cycles after the
ring domain leaves reset use the reset values. Software must write learning rate and
epsilon again after a ring reset.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Side
     - Budget (mode ``func``)
   * - ``link0_valid`` to ``link3_valid``
     - 1
     - in
     - north
     - 555 ps
   * - ``link0_flit`` to ``link3_flit``
     - 176
     - in
     - north
     - 555 ps
   * - ``link0_credit`` to ``link3_credit``
     - 1
     - out
     - north
     - 555 ps
   * - ``bcast_valid``, ``bcast_flit``
     - 1, 176
     - out
     - north
     - 555 ps
   * - ``bcast_credit``
     - 1
     - in
     - north
     - 555 ps
   * - ``local_valid``, ``local_flit``
     - 1, 176
     - in
     - south
     - 390 ps
   * - ``local_credit``
     - 1
     - out
     - south
     - 390 ps
   * - ``mem_req_valid``, ``mem_req_row``, ``mem_req_dims``, ``mem_req_state``
     - 1, 32, 2, 1
     - out
     - south
     - 445 ps
   * - ``mem_req_ready``
     - 1
     - in
     - south
     - 445 ps
   * - ``mem_rsp_valid``, ``mem_rsp_data``
     - 1, 128
     - in
     - south
     - 445 ps
   * - ``mem_rsp_ready``
     - 1
     - out
     - south
     - 445 ps
   * - ``mem_wr_valid``, ``mem_wr_row``, ``mem_wr_beat``, ``mem_wr_data``, ``mem_wr_last``
     - 1, 32, 5, 128, 1
     - out
     - south
     - 445 ps
   * - ``mem_wr_ready``
     - 1
     - in
     - south
     - 445 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 48
     - in
     - west
     - 4.0 ns on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 48
     - out
     - west
     - 4.0 ns on ``ring_clk``
   * - ``scan_en``, ``scan_in``
     - 1, 5
     - in
     - west
     - 4.0 ns, mode ``shift``
   * - ``scan_out``
     - 5
     - out
     - west
     - 4.0 ns, mode ``shift``
   * - ``clk``, ``rst_n``
     - 1
     - in
     - south, centre
     -
   * - ``ring_clk``, ``ring_rst_n``
     - 1
     - in
     - west
     -

Every data port is registered next to its pins. Scan chain ``k`` (0 to 3) runs from
``scan_in[k]`` to ``scan_out[k]`` through core-domain flops; chain 4 holds the ring-domain flops.
In mode ``func`` ``scan_en`` is low.

Flit format
===========

Link, local and broadcast flits are 176 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - four binary32 values; value ``k`` in bits 32k+31:32k is dimension 4·beat + k
   * - 159:128
     - row index
   * - 167:160
     - expected count, the number of contributions the row receives in this step (1 to 255)
   * - 171:168
     - beat index within the row
   * - 173:172
     - dimensions code (0: 16, 1: 32, 2: 64; 3 is illegal)
   * - 174
     - step parity, the lowest bit of the training step
   * - 175
     - reserved, zero

A row of D dimensions has D/4 beats. A contribution is the D/4 beats of one row from one sender,
sent in beat order on one port. All contributions of one instance of a row (the contributions
of one training step) carry the same row, dimensions, expected count and parity. A bank keeps
the dimensions and count of the contribution that opened the entry; a later start with other
values breaks this rule, and the instance may then finish early or never.

Receive ports
=============

Each link and the local port has a receiver with 4 entries. The sender may send a flit only
when it holds a credit, and spends one credit per flit. A credit is a one-cycle pulse of
``*_credit``; the receiver returns one for each flit that it sends on to a bank and for each flit
that it drops as malformed. A flit sampled at the pin at edge X that finds the receiver empty can
be sent on in the cycle after edge X, and its credit is then high from edge X+1, so a partner
that adds one register each way can send a flit in every cycle.

Initial credits
---------------

Senders start with zero credits after reset. The receiver issues its 4 initial credits as pulses
in 4 consecutive cycles, the first of them 16 cycles after its core domain leaves reset. The
partners on one interface must leave reset within 8 ``clk`` cycles of each other, measured at
their reset pins, so a sender never holds a credit while its receiver is still in reset. The
broadcast port follows the same rule with the block as the sender: the block starts with zero
broadcast credits, counts ``bcast_credit`` pulses only while out of reset, and its partner issues
4 initial credits at least 16 cycles after its own reset ends.

Header check
------------

Each receiver keeps, per port, either no open contribution or the header of the open one and its
next beat. A flit is checked as it arrives, before it takes an entry, so the credit and the count
of a malformed flit do not wait for the port's earlier flits. A flit is malformed when any of these hold:

- bit 175 is set
- the dimensions code is 3
- the expected count is 0
- the beat index is D/4 or more
- no contribution is open and the beat index is not 0
- a contribution is open and the flit's beat is not the next beat, or its row, dimensions,
  count or parity differ from the open contribution's

A malformed flit is dropped, its credit is returned, the ``ERRORS`` count is incremented
(saturating at 65535) and the port's state is unchanged. A sender that goes on with the expected
beat therefore completes its contribution. A contribution that is never completed keeps its row
open in its bank until a core reset, because the bank cannot tell a late beat from a lost one. A well-formed flit with beat 0 opens a
contribution, and a well-formed flit with beat D/4 − 1 closes it (for D = 16 a contribution is
beats 0 to 3). A flit that arrives with no free entry breaks the credit rule; it is dropped and
counted in ``ERRORS`` as well, and no credit is returned for it.

Routing
-------

The owner bank of a row is the XOR of the sixteen 2-bit groups of its row index (bits 1:0 XOR
bits 3:2 ... XOR bits 31:30). Beats of one port reach their banks in the order they arrived. A
beat waits for a free entry in its owner bank's queue for that port, and a waiting beat holds
back only its own port.

Sender rules
============

Every instance of every row completes when the senders keep these rules:

1. A sender sends each contribution whole, in beat order, on one port, and sends all of its
   contributions of step t before any contribution of step t+1.
2. A sender sends its contribution to a row for step t only after it has received the broadcast
   of that row's latest earlier instance, unless that instance belongs to step t−1 and the
   sender contributed to it. Updates of one row therefore reach memory in step order.
3. The senders agree on one order of all rows, with the rows of step t ahead of those of step
   t+1, and send their contributions in that order. A sender starts a contribution to a row only
   while that row is among the first W rows of its owner bank, in that order and over all steps,
   whose broadcast has not been received, with W = 16 in this revision (the table size less the
   admission reserve, 14 in revisions 1 and 2).

The plan's weaker form of rule 2 (step t+2 only after the broadcast of step t) is not enough.
When port 0 alone contributes to a row in step t and both ports in step t+1, port 1 can open the
row with the other parity first, and port 0's step t contribution then waits behind it for
ever. When the two instances have different senders, the later step can also be written before
the earlier one. The protocol model shows both cases.

Without rule 3 a burst of new rows can fill a bank's table with rows whose remaining
contributions queue behind rows that can never get an entry, so the bank stops. A window
counted within one step is not enough either: senders with nothing to send in step t could open
16 rows of step t+1 and leave a row of step t without an entry. The protocol model shows the
first case. The testbench's table-full run sends a 17th row to a full bank beyond the window on
one port, while the rows' other contributions arrive on another port, and every row completes.

Bank
====

Each bank holds a table of 16 entries. An entry moves FREE, OPEN, DRAIN, UPDATE and back to
FREE. It holds the row, dimensions, expected count, parity, the number of contributions started
(beat 0 admitted) and ended (last beat admitted), and a 16-bit written mask, one bit per beat.
The bank accumulates into 16 slots of 16 beats of 128 bits, one slot per entry, in four
128x64 two-port SRAMs. Pair p (two SRAMs side by side) holds the beats with beat[0] = p at
address {slot, beat[3:1]}.

Queues and credits
------------------

Each bank registers every input next to its pins and has a 5-entry queue for each of the five
ports. The top counts 5 credits for each port at each bank, and the bank returns one on
``in_credit`` for each beat that leaves the queue. A beat sent by the top at edge 0 is in the
bank's input register at edge 1, has its row compared with the table in the next cycle and is
in its queue entry at edge 2, can be picked by L in the cycle after that, and frees its credit
at edge 3. The top captures the credit at edge 4 and can send on it at edge 5. With 5 credits
over this 5-cycle loop, one port can deliver a beat every cycle to one bank.

Admission
---------

A queue head is admissible when both hold:

- Its row is OPEN in the table with the same parity and either the beat is not 0 or fewer than
  count contributions have started; or its row is not in the table, the beat is 0 and more than
  ``RESERVE`` entries are free (``RESERVE`` = 0 in this revision, 2 in revisions 1 and 2).
- Its address {slot, beat} matches no beat in stages R, A1 or A2, whose sums do not exist yet.

Among admissible heads the pick is round robin over the ports, starting after the port picked
last. A head whose row is in DRAIN or UPDATE, or has the other parity, is not admissible, so a
contribution to a row still in update waits for its broadcast. A new row takes the lowest free
entry. An instance finishes when count contributions have ended and the sum of its last
admitted beat has been written; its entry then moves to DRAIN.

Accumulate pipeline
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L
     - pick a head, look up or allocate its entry, compare its address with R, A1, A2, A3 and
       W, issue the SRAM read of pair beat[0] at {slot, beat[3:1]} (a pair whose head waits may
       also be read, and the data is then not used)
   * - R
     - SRAM read data; select the operand
   * - A1, A2, A3
     - four binary32 adders, three stages
   * - W
     - write the sum to both SRAMs of the pair

The operand selected in R, by the position of the latest earlier beat with the same address at
the time the current beat was in L:

.. list-table::
   :header-rows: 1

   * - Earlier beat was in
     - Distance (cycles)
     - Operand
   * - R, A1 or A2
     - 1 to 3
     - not admissible, the head waits
   * - A3
     - 4
     - the sum held in W
   * - W
     - 5
     - a one-cycle hold of W's sum, because the SRAM read and write of that address fall on the
       same clock edge
   * - none in the window
     - 6 or more
     - the SRAM data, or −0.0 if the beat's written bit is clear (first beat of the instance)

A beat is summed and written 6 cycles after it enters L. The SRAM model returns X for a read of
the address being written in the same cycle, so a missed forward fails in simulation.

Drain
-----

Finished rows are offered to the engine one at a time, in the order they finished. The bank
raises ``out_req`` with ``out_hdr``; the engine answers with a one-cycle ``out_take`` and then
sends up to D/4 one-cycle ``out_pull`` pulses. The bank answers each pull with the next beat of
the row, in beat order, marked by ``out_valid``. It reads a beat through its pair's read port
only in a cycle when L does not use that pair, so an answer can take several cycles, and as
long as L uses that pair in every cycle. The drain never stalls L. A beat
whose written bit is clear reads as zero. After the last beat the entry moves to UPDATE, and
``done_valid`` with its slot moves it to FREE. The bank raises ``out_req`` for the next finished
row only after the last beat of the current one has been sent.

Engine
======

The engine takes one finished row at a time from the banks, round robin over the banks
starting after the bank taken last (bank 0 first after a core reset), when one of its 16 parking
slots is free, the configuration-valid bit is set and the state read of the row taken before has
been issued. It latches learning rate and epsilon for that row, so one row
never mixes an old and a new value, and issues the read of the row's state beat at once. It pulls
the row's beats from the bank, squares them as they arrive and parks them. It issues the read of
the row's weights so that they arrive before its steps start, computes the row's step factor in
the scalar unit while the lanes step the previous row, then steps each weight, writes the row
to memory and broadcasts it. ``LANES`` fused multiply-add lanes (2 in this revision) do the D
squares and D steps of each row, so a 64-dimension row takes 64 lane cycles.

A row is finished when its last write beat has been accepted at ``mem_wr`` and its last broadcast
flit has left its pin register; only then does the engine send ``done_valid`` to the owner bank.
The next instance of that row can therefore never read memory before the previous write
completed.

Rows leave the engine in the order it took them, on ``mem_wr`` and on ``bcast`` alike, and the
beats or flits of one row are never interleaved with another row's. The write and the broadcast
take each updated beat from one buffer of 5 beats, so a stall of either port stops the other once
that buffer and the stalled port's own stages are full. Payload outputs
(``mem_req_row``, ``mem_req_dims``, ``mem_req_state``, the ``mem_wr`` payload and ``bcast_flit``)
hold no defined value while their valid is low.

Memory ports
============

``mem_req``, ``mem_rsp`` and ``mem_wr`` are valid/ready interfaces: a transfer happens on a rising
edge of ``clk`` with valid and ready both high. Valid, once raised, stays high with its payload
unchanged until the transfer.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Content
   * - read request
     - ``mem_req_row``, ``mem_req_dims`` (the row's code as in the flit, for state reads too),
       ``mem_req_state`` (1: the state beat alone, 0: the D/4 weight beats)
   * - read response
     - beats in request order; a state beat carries the accumulator in bits 31:0 (bits 127:32
       are ignored); weight beat b carries dimensions 4b to 4b+3 as in a flit
   * - write
     - the state beat (``mem_wr_beat`` = 0, accumulator in bits 31:0, bits 127:32 zero) and then
       the weight beats (``mem_wr_beat`` = 1 to D/4, weights of dimensions 4(beat−1) to
       4(beat−1)+3), with ``mem_wr_last`` on the final beat; one row's beats are consecutive
       transfers

The memory must return, for a read issued after the last beat of a write to the same row was
accepted, the written data. The engine keeps at most 16 rows outstanding and always has room for
the responses it requested, so ``mem_rsp_ready`` is low only in reset.

Broadcast port
==============

For each updated row the block sends D/4 flits in beat order on ``bcast``, each a well-formed
flit with the row's index, dimensions and parity, an expected count of 1 and the updated weights
of that beat. ``bcast_valid`` is a one-cycle pulse per flit and spends one credit; ``bcast_credit`` pulses
return them.

Register ring
=============

The ring carries one 48-bit frame per ``ring_clk`` cycle with ``ring_in_valid``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - hop count
   * - 43
     - write
   * - 42
     - done
   * - 41:36
     - register address
   * - 35:32
     - reserved, forwarded unchanged
   * - 31:0
     - data

Every valid frame leaves on ``ring_out`` one ``ring_clk`` cycle after it arrived: a frame sampled
on ``ring_in`` at one rising edge is driven on ``ring_out`` from that edge until the next.
``ring_out_data`` has no meaning while ``ring_out_valid`` is low. The ring domain leaves reset
three ``ring_clk`` cycles after ``ring_rst_n`` rises.

- A frame with done set is forwarded unchanged.
- A frame with done clear and hop count zero is executed by this node: a write stores the data
  in the register, a read replaces the data field with the register's value. The frame is
  forwarded with done set and hop count zero.
- A frame with done clear and a non-zero hop count is forwarded with the hop count decremented.

So only the addressed node acts on a frame, and a read returns the addressed node's data.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x45475501
     - identity
   * - 0x01
     - ``LR``
     - read, write
     - 0x3C23D70A (0.01), staged and committed
     - a write stores the staged learning rate; a read returns the committed one
   * - 0x02
     - ``EPS``
     - read, write
     - 0x322BCC77 (1e-8)
     - a write commits the staged learning rate and this epsilon and sends both to the core; a
       read returns the committed epsilon
   * - 0x03
     - ``ERRORS``
     - read
     - 0
     - malformed flits dropped since the last core reset, bits 15:0, saturating
   * - 0x04, 0x05
     - reserved
     - read
     - 0
     - reserved for later revisions; reads return zero, writes are ignored (revision 2 uses
       them, see `Overflow registers`_)

Every other address reads zero, and writes to it and to the read-only registers are ignored. The ``ERRORS`` value seen by the ring is a
snapshot of the core's count, refreshed continuously through a request and acknowledge
handshake, so a read can lag the count by up to 24 ``ring_clk`` cycles.

Configuration transfer
----------------------

The ring side holds the committed learning rate and epsilon and sends both in one 64-bit
transfer through a four-phase request and acknowledge handshake (request synchronized into the
core domain, acknowledge synchronized back). The core loads both values in one cycle when it sees
the request, sets its configuration-valid bit and raises the acknowledge. The ring side starts a
transfer after its own reset once the acknowledge is low, after each ``EPS`` write, and whenever
it sees the configuration-valid bit (synchronized into the ring domain) clear while no transfer
is in progress. A commit during a transfer is sent when that transfer ends. The core clears its
configuration-valid bit in reset and loads only on a request that it sees after its own reset
ends; a request that is still high when the core leaves reset counts. The ring side's transfer
register is loaded only when a transfer starts and is not cleared by the ring reset, so a ring
reset during a transfer never changes the data that the core may be capturing. Because the ring side repeats the transfer until it sees the bit set, a core reset
shorter than a ring period is not missed.

A learning-rate write alone changes nothing in the core, so rows never use a new learning rate
with an old epsilon. The pair applies to every row that the engine takes from 8 ``ring_clk``
cycles after the ``EPS`` frame was executed.

Arithmetic
==========

Values are IEEE 754 binary32 with these rules, which the reference model follows bit for bit:

1. A subnormal operand is replaced by a zero of the same sign before the operation.
2. The exact result is rounded to a 24-bit significand, round to nearest with ties to even, with
   an unbounded exponent range.
3. A rounded magnitude below 2\ :sup:`−126` gives a zero with the sign of the exact result
   (flush after rounding). A rounded magnitude of 2\ :sup:`128` or more gives an infinity of
   that sign.
4. An exact zero sum follows the standard's rule for round to nearest: x + (−x) = +0,
   (+0) + (−0) = +0 and (−0) + (−0) = −0. In a fused multiply-add the product's sign is the XOR of
   the factors' signs, also when it is zero.
5. Every NaN result is the quiet NaN 0x7FC00000. A NaN operand gives NaN, and so do ∞ − ∞ (also
   within a fused multiply-add), 0 · ∞ in a fused multiply-add whatever the addend, the square root
   of a negative non-zero value, 0/0 and ∞/∞.
6. Infinities follow the standard: a non-zero dividend over zero gives an infinity with the XOR
   of the signs, a finite value over an infinity gives a zero with the XOR of the signs, √+∞ = +∞
   and √−0 = −0.
7. Square root and division are correctly rounded, and a fused multiply-add rounds once.

Order of operations
-------------------

- Bank: the first beat of an instance at a slot address stores add(g, −0.0), and every later beat
  stores add(sum, g), in the order the beats pass stage L. Port arbitration decides that order,
  so the interface leaves the order of one row's contributions from different ports free.
- Engine, row statistic: eight partial sums P0 to P7 start at +0. Value g\ :sub:`d` (d = 4·beat +
  k) updates P\ :sub:`d mod 8` = fma(g\ :sub:`d`, g\ :sub:`d`, P\ :sub:`d mod 8`) in increasing d.
  S = add(add(add(P0, P1), add(P2, P3)), add(add(P4, P5), add(P6, P7))).
- T = S · 2\ :sup:`−log2 D`, exact, then flushed to +0 if below 2\ :sup:`−126`.
- acc′ = add(acc, T), r = sqrt(acc′), den = add(eps, r), s = div(lr, den).
- Each weight: w′ = fma(−s, g, w), where −s is s with its sign bit inverted.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - contributions of one row from several ports
     - interleave beat by beat; the sum's order follows stage L and is free
   * - a beat and an earlier beat of the same slot address within 3 cycles
     - the later one waits in its queue; another port's admissible head goes first
   * - a contribution of step t+1 while the row's step t entry is OPEN, DRAIN or UPDATE
     - waits in its queue until the entry is free, holding back only its port at that bank
   * - a 17th row at a bank with 16 entries in use
     - waits in its queue until an entry is free
   * - the drain and L on one SRAM pair
     - L goes first; the drain reads in the next cycle that L leaves the pair free
   * - several banks with a finished row
     - the engine takes them round robin
   * - a read of a row and the write of its previous instance
     - the read is issued only after the write's last beat was accepted at the pins
   * - an ``EPS`` write and a row taken by the engine
     - the row uses either the old pair or the new pair, never a mix
   * - a ring frame and a ring reset
     - the frame is dropped
   * - writes to ``LR`` and ``EPS`` from several frames
     - applied in frame order

Performance
===========

At one 64-dimension row every 64 cycles the engine retires 14.06 million rows a second. The
testbench's workload run streams 64-dimension rows with an expected count of 2 over all banks,
released at a steady pace a little faster than the engine retires them (one row every 56 cycles),
with memory answering a fixed 60 cycles after each accepted request and the broadcast partner
returning each credit 4 cycles after its flit, and prints ``FIGURE row_cycles N``, the mean
number of cycles between retirements (last write beat accepted) of rows in steady state, leaving
out the first 8 and the last 4 retirements. The specification's goal is at
most 64. When all rows are offered at once, a few retirements after the first 8 can come a few
cycles later while the banks' tables first fill. Rows of 16 and 32 dimensions are limited by the scalar unit and take more than D cycles.

Revisions
=========

The design described above is revision 0. Revision 1 adds the admission reserve to it, and
revision 2 adds the overflow flag to revision 1, so revision 2 keeps the reserve. Everything that
this section does not change holds for them as it stands.

Admission reserve
-----------------

In revision 1 ``RESERVE`` is 2. A queue head that would open a new row (beat 0 of a row that is
not in the table) is admissible only while three or more of the bank's 16 entries are free. The
other terms of `Admission`_ are unchanged. Only a new row takes an entry, so at most 14 entries
are in use at any time, and because a new row takes the lowest free entry, slots 14 and 15 are
never allocated.

A new row's head that finds two or fewer entries free stays at the head of its port's queue at
that bank. A bank returns a credit only when a beat leaves its queue (see `Queues and credits`_),
so the credit of that beat, and of each beat of the port that queues behind it, is withheld until
the head is picked. Admissible heads of the other ports are picked as before. Once the router
holds no credit for the port at that bank, the port's receiver keeps its head flit, its entries
fill and the port's ``link*_credit`` or ``local_credit`` pulses stop, as they do in revision 0 for
a new row at a bank with no free entry.

The withheld credit returns after an entry is freed. When the bank samples ``done_valid`` at a
``clk`` edge, the entry is FREE from the next edge, and the waiting head can be picked by L in the
cycle after that. Its ``in_credit`` pulse is launched at the edge that ends that cycle, two edges
after the one that sampled ``done_valid``, unless round robin puts another port's admissible
head first. Each freed entry admits one new row, because that row brings the free entries back
to two.

Sender rule 3 holds with W = 14, the table size less the reserve. For the link partners nothing
else changes: the credits per port and bank, the receivers' 4 entries, the initial credits and
the credit pulses are those of revision 0. What changes is that a bank stops admitting new rows,
and the credits behind them, at 14 rows in use instead of 16. The reserve does not take the
place of rule 3. Without rule 3 a burst of new rows still stops a bank (the case in
`Sender rules`_), now with 14 rows open and two entries free, and senders that keep the window
of revision 0 (W = 16) can stop it as well. The protocol model shows both.

Overflow flag
-------------

In revision 2 each bank has a sticky overflow flag in the ``clk`` domain. The flag is set at a
``clk`` edge at which stage W writes a sum that has, in any of its four values, an exponent field
(bits 30:23) of all ones, which is an infinity or a NaN. A finite sum never sets it. The first
beat of an instance stores add(g, −0.0) (see `Order of operations`_), so an infinite or NaN
gradient value sets it as well. The flag stays set over any number of rows until a clear from the
ring or a core reset. The drain, the forwards in R and the hold do not change it.

.. list-table::
   :header-rows: 1

   * - Bank port
     - Use in revision 2
   * - ``spare_out[0]``
     - the overflow flag, driven by its flop
   * - ``spare_out[3:1]``
     - zero
   * - ``spare_in[0]``
     - a one-cycle pulse from a flop at the top; high in a cycle, it clears the flag at the edge
       that ends the cycle
   * - ``spare_in[3:1]``
     - ignored

A sum written at the edge at which ``spare_in[0]`` clears the flag leaves the flag set, so a set
and a clear in the same cycle give a set flag. A set at any earlier edge is cleared with the flag,
also one that no read of ``FLAG`` has shown yet, so such a set can go unseen. The engine's spare
ports are unchanged.

Overflow registers
------------------

Revision 2 uses the two addresses that the `Register map`_ reserves.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x04
     - ``OVERFLOW``
     - 3:0
     - ``FLAG``
     - read
     - 0 after a core reset, unchanged by a ring reset
     - bit k is the overflow flag of bank k, as seen in the ring domain
   * -
     -
     - 4
     - ``CLEAR_BUSY``
     - read
     - 0 after a ring reset
     - a clear is in progress
   * -
     -
     - 31:5
     -
     - read
     - 0
     - zero
   * - 0x05
     - ``OVERFLOW_CLEAR``
     - 3:0
     - ``MASK``
     - write
     - none
     - a write with bit k set clears the flag of bank k
   * -
     -
     - 31:4
     -
     - write
     - none
     - ignored

Writes to ``OVERFLOW`` are ignored, and reads of ``OVERFLOW_CLEAR`` return zero. A write to
``OVERFLOW_CLEAR`` while ``CLEAR_BUSY`` is set is ignored. A write with a zero mask runs a clear
that changes no flag. ``FLAG`` has no reset of its own but follows the banks' flags, and the
resets of both bits are given under `Resets in revision 2`_. At power-up neither bit is defined
until both domains have been reset.

Each flag crosses from its bank's ``spare_out[0]`` into the ring domain as a level, through a
two-flop synchronizer of its own that has no reset. The four bits cross independently, so a read
can show one bank's change before another's. A read executed 3 ``ring_clk`` cycles or more
after a flag changes returns the new value, and an earlier read can return either value.

Clearing a flag
---------------

A clear crosses into the core domain through a four-phase request and acknowledge handshake, like
the `Configuration transfer`_. At the ``ring_clk`` edge that executes the ``OVERFLOW_CLEAR``
write, the ring side loads the mask into a register and raises its request, and it holds both
until it drops the request. The core side passes the request through a two-flop synchronizer. In
the cycle after the synchronizer first shows it high, the core side raises its acknowledge and
launches a one-cycle pulse on ``spare_in[0]`` of each bank whose mask bit is set. The ring side
drops its request when it sees the acknowledge through its own two-flop synchronizer, and the
core side drops the acknowledge when it sees the request low. ``CLEAR_BUSY`` is the request or
the synchronized acknowledge. The mask crosses as data that is held while the request is high,
so it needs no synchronizer.

The core side's part of each phase takes at most four ``clk`` cycles, well within one
``ring_clk`` cycle, so in mode ``func`` the ring side sees fixed latencies. With E the
``ring_clk`` edge that executes the write:

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - request raised and mask loaded
     - at E
   * - ``CLEAR_BUSY`` reads 1
     - in frames executed at E+1 to E+5
   * - ``spare_in[0]`` high at the banks of the mask
     - one ``clk`` cycle, from the third or fourth ``clk`` edge after E
   * - flag cleared
     - at the fourth or fifth ``clk`` edge after E
   * - ``FLAG`` reads the cleared flag
     - in frames executed at E+3 and later, unless the bank has set it again
   * - ``CLEAR_BUSY`` reads 0, and a write starts the next clear
     - in frames executed at E+6 and later

A sum written at the third ``clk`` edge after E or earlier is therefore cleared with the flag, and
one written at the fifth edge or later leaves it set. One written at the fourth edge can do
either, because the flag is cleared at the fourth or the fifth edge.

Resets in revision 2
--------------------

A core reset alone clears every bank's flag, and ``FLAG`` reads zero in frames executed 4
``ring_clk`` cycles or more after ``rst_n`` falls. In reset the core side holds its acknowledge low
and sends no pulse, so a request that is still high keeps ``CLEAR_BUSY`` set until the core domain
has left reset. A request that is high when the core domain leaves reset counts, also one that the
core side had answered before the reset. When the request was high before, the core side raises its
acknowledge and launches its pulse at the first edge after the top's logic leaves reset, which is
the edge at which the banks leave reset, so the banks see the pulse. The flags are already clear,
and the handshake completes as above.

A ring reset alone leaves the flags as they are. ``FLAG`` keeps following them, so a read in the
first cycle after a ring reset returns them. The ring reset drops a request in progress, and the
ring side starts no clear while it sees the acknowledge high. A clear whose write was executed
before the ring reset always takes effect, because the request stays high for at least one
``ring_clk`` cycle and the core side acts on it within four ``clk`` cycles. The acknowledge then
falls within the ring reset's minimum of 4 ``ring_clk`` cycles, so a frame in the first cycle
after a ring reset finds ``CLEAR_BUSY`` clear, and a write to ``OVERFLOW_CLEAR`` there starts a
clear.

Where requests meet in the revisions
------------------------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Meeting
     - Outcome
   * - 1
     - a new row at a bank with two or fewer free entries
     - waits in its queue with its credit withheld until three entries are free, holding back
       only its port at that bank
   * - 2
     - a sum that sets a flag and the clear pulse of that flag in one cycle
     - the flag stays set
   * - 2
     - a sum that sets a flag in an earlier cycle than the clear pulse of that flag
     - the flag is cleared, also when no read has shown the set
   * - 2
     - a write to ``OVERFLOW_CLEAR`` while ``CLEAR_BUSY`` is set
     - ignored
   * - 2
     - clears of several banks in one write
     - carried out at one ``clk`` edge
   * - 2
     - an ``OVERFLOW_CLEAR`` write and a later ring reset
     - the clear takes effect
   * - 2
     - a clear in progress and a core reset
     - the flags clear, and the handshake completes after the core domain leaves reset

Partition interfaces
====================

Every signal between the top and a partition is launched by a flop and captured by a flop.
``spare_in`` and ``spare_out`` are reserved for later revisions; ``spare_out`` is zero. Revision 2
uses bit 0 of a bank's spare ports (see `Overflow flag`_).

Bank (``egu_bank``)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``in_flit0`` to ``in_flit4``
     - 176
     - in
     - each receiver's head flit, shared by the four banks; it may change in a cycle without a
       valid, so a bank reads it only in the cycle of its ``in_valid``
   * - ``in_valid``
     - 5
     - in
     - a beat for this bank on that port, one cycle
   * - ``in_credit``
     - 5
     - out
     - one pulse per beat that left this bank's queue for that port
   * - ``out_req``, ``out_hdr``
     - 1, 39
     - out
     - a finished row; ``out_hdr`` is row (31:0), dimensions code (33:32), slot (37:34) and
       parity (38)
   * - ``out_take``
     - 1
     - in
     - the engine takes the offered row
   * - ``out_pull``
     - 1
     - in
     - one pulse per beat wanted
   * - ``out_valid``, ``out_data``
     - 1, 128
     - out
     - one answer per pull, in beat order
   * - ``done_valid``, ``done_slot``
     - 1, 4
     - in
     - the row in that slot was written and broadcast; free the entry
   * - ``spare_in``, ``spare_out``
     - 4, 4
     - in, out
     - reserved
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - four scan chains

``out_hdr`` carries the parity, which the plan left out, because the broadcast flits carry it.
Bit 175 of ``in_flit`` is always zero after the receivers' check and is not used by the bank.

Engine (``egu_engine``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``bank0_req`` to ``bank3_req``, ``bank0_hdr`` to ``bank3_hdr``
     - 1, 39
     - in
     - each bank's ``out_req`` and ``out_hdr``
   * - ``bank0_take`` to ``bank3_take``
     - 1
     - out
     - ``out_take``
   * - ``bank0_pull`` to ``bank3_pull``
     - 1
     - out
     - ``out_pull``
   * - ``bank0_valid`` to ``bank3_valid``, ``bank0_data`` to ``bank3_data``
     - 1, 128
     - in
     - ``out_valid``, ``out_data``
   * - ``bank0_done_valid`` to ``bank3_done_valid``, ``bank0_done_slot`` to ``bank3_done_slot``
     - 1, 4
     - out
     - ``done_valid``, ``done_slot``
   * - ``mem_req_*``, ``mem_rsp_*``, ``mem_wr_*``
     - as at the top
     - as at the top
     - valid/ready; the top registers them again next to its pins
   * - ``bcast_valid``, ``bcast_flit``, ``bcast_ready``
     - 1, 176, 1
     - out, out, in
     - valid/ready to the top's broadcast stage, which holds the credits
   * - ``mem_wr_sent``
     - 1
     - in
     - a write beat with ``mem_wr_last`` was accepted at the pins
   * - ``bcast_sent``
     - 1
     - in
     - the last flit of a row left the broadcast pin register
   * - ``cfg_lr``, ``cfg_eps``, ``cfg_valid``
     - 32, 32, 1
     - in
     - configuration, quasi-static, core domain
   * - ``spare_in``, ``spare_out``, ``scan_en``, ``scan_in``, ``scan_out``
     - 4, 4, 1, 4, 4
     - as for the bank
     - reserved and scan

The top's ready signals toward the engine come from flops, and its stages hold two entries so
that a transfer every cycle is possible.
