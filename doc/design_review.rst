=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through it, and every
fault that a case could show is listed below with the fix now specified. Findings 1 to 10 are
serious and 11 to 15 minor. A finding stays open until its covering test or run has passed. The
testbench runs and the protocol models named below pass on the commit that closed them; the
first synthesis of ``egu`` gave 16,502 cells, which the floorplan took in. Findings 9, 10, 14
and 15 wait for the routed levels: the floorplan check in CI already holds the bank's SRAMs to
their orientation and pin side, but the bank's global route has not run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Bank 0 holds 16 open rows whose first contributions came on link0. Row 17's first beat
       finds no free entry, the second contributions of rows 1 to 16 on link1 queue behind it,
       bank 0 returns no more credits and every port whose head hashes to bank 0 stops. A
       reserve of two entries only moves the hang to the 15th new row.
     - serious
     - Each bank has a queue for each port, and ``egu_bank_admit`` picks an admissible head, so
       a new row without an entry holds back only its own port at that bank. ``RESERVE`` is a
       constant of ``egu_bank_admit``. Sender rule 3 bounds the rows that senders open at a
       bank. *Arawana-EGU interface*, "Queues and credits", "Admission", "Sender rules".
     - ``table_full`` in both revisions, protocol models
     - closed
   * - 2
     - D = 16, count 2. Contribution A is complete, B on link1 is in progress, and C, the first
       contribution of the row's next instance, interleaves on link2 as B0 C0 B1 C1. Counting
       count · D/4 beats ends the instance after B1 and C1, with beats 2 and 3 holding A only,
       and the next instance drains stale words.
     - serious
     - An entry counts contributions started and ended, and a start beyond the count or with
       the other step parity (bit 174) is not admissible. A beat whose written bit is clear
       drains as zero. *Arawana-EGU interface*, "Flit format", "Bank", "Admission", "Drain".
     - ``parity``, protocol models
     - closed
   * - 3
     - The engine passes a row's last write beat to the top's skid stage while
       ``mem_wr_ready`` is low and raises ``done_valid``. The row's next instance finishes and
       its read is accepted at the pins about 17 cycles later, ahead of the write's last beat,
       so the second update starts from the old weights and erases the first.
     - serious
     - The top reports ``mem_wr_sent`` and ``bcast_sent``, and ``done_valid`` waits for both.
       *Arawana-EGU interface*, "Engine", "Where requests meet", "Partition interfaces".
     - ``write_before_read``
     - closed
   * - 4
     - With state and weights in one in-order stream, a row's state beat arrives only after the
       previous row's weights have been stepped. The scalar chain (about 38 cycles) then sits
       in the loop, and a 64-dimension row takes about 68 cycles.
     - serious
     - State and weights are separate read requests (``mem_req_state``). The state beat is read
       when the row is taken and the weights one row ahead of the lanes, so the scalar chain
       overlaps the previous row's steps. *Arawana-EGU interface*, "Memory ports", "Engine",
       "Performance".
     - ``workload`` (``row_cycles`` at most 64, state beat to first step)
     - closed
   * - 5
     - Ports A and B send one 64-dimension row with their beats aligned. Under a plain round
       robin B0 waits three cycles behind A0 in the window, and the bank takes 2 beats in 5
       cycles (5 in 17 with five ports).
     - serious
     - The pick skips a head whose address is in the window while another head is admissible.
       *Arawana-EGU interface*, "Admission", "Accumulate pipeline".
     - ``aligned``
     - closed
   * - 6
     - Learning rate and epsilon are written from the ring, then ``rst_n`` pulses alone. The
       core's copies clear, nothing sends them again, and every later row steps by zero (or by
       NaN from 0/0). A ring reset alone toggles the handshake request and loads zeros, and the
       two values sent as separate transfers can be used as a mixed pair.
     - serious
     - The ring side keeps the committed pair and sends both in one 64-bit transfer, after its
       own reset once the acknowledge is low and whenever the core's configuration-valid bit is
       clear. The core loads only on a request that it sees after its own reset, and the engine
       latches the pair for each row. *Arawana-EGU interface*, "Configuration transfer", "Core
       reset alone", "Ring reset alone".
     - ``core_reset``, ``ring_reset``
     - closed
   * - 7
     - ``rst_n`` alone in mid-traffic. A link sender at zero credits never gets them back, the
       broadcast partner is overfilled, and outstanding memory responses are taken as beats of
       the next read.
     - serious
     - The core reset is shared with the link, local, broadcast and memory partners, which
       reset their own ends with it. Transfers in flight are dropped and credits restart from
       zero with initial credits. *Arawana-EGU interface*, "Core reset alone", "Initial
       credits".
     - ``core_reset``
     - closed
   * - 8
     - The top's flop inventory (about 5,600 flops in receivers, bank-side registers, skid
       stages and ring, with selects built from AND-OR cells) comes to about 9,900 cells before
       repeaters and 12,000 to 13,000 with them, against the 9,000 planned.
     - serious
     - The bank-side registers and 5:1 selects move into the banks' port queues, the receiver
       entries are clock-gated, and the top's count is taken from the first synthesis into the
       floorplan. Specification, "Levels and hierarchy", "Partition sizes".
     - first synthesis of ``egu``
     - closed
   * - 9
     - ``fakeregfile_128x64`` charges 1.345 pJ on every edge of ``rclk`` and ``wclk``, about
       5.4 mW a macro ungated at 900 MHz against the 2 mW that the grid is planned for, about
       21 mW in each bank's SRAM column. Sign-off adds the 2 mW to the Liberty figure and cannot
       replace it.
     - serious
     - The SRAM wrappers gate both port clocks with the read and write enables.
       Specification, "Memories".
     - sign-off power and IR at ``egu_bank`` and ``egu`` on the workload
     - open
   * - 10
     - Every cut between banks in the router strip carries the five streams, about 975 long
       nets. A 16 um strip gives about 550 long tracks on M4 and M6 after the grid's M6 straps,
       and M2 is taken by rails and pin access.
     - serious
     - The strip is 24 um wide (die 377 x 192 um, 1.96:1), with long nets on M4 and M6 in the
       strip and on M6 over the partitions' northern 20 um, M7 jogs, repeaters in the strip and
       channels, and the grid's straps kept off those tracks. Specification, "Router strip",
       "Layer plan".
     - the top's global route at zero overflow
     - open
   * - 11
     - The window as first written compared L with A1 to W but stalled on R, A1 and A2, so
       either the back-to-back case or a producer in W while the consumer reads at the same
       edge was missed, and a contribution was lost.
     - minor
     - L compares with R, A1, A2, A3 and W, waits on R, A1 and A2, and forwards the sum in W or
       a one-cycle hold of it. The SRAM model returns X for a read of the address being written.
       *Arawana-EGU interface*, "Accumulate pipeline".
     - ``hazards``, protocol models (pipeline model at all five positions)
     - closed
   * - 12
     - A drain that answers ``out_pull`` at a fixed latency falls into step with a single
       contribution and halves the bank's rate while it drains.
     - minor
     - The drain reads only in cycles when L leaves the pair free, and ``out_valid`` marks each
       answer. *Arawana-EGU interface*, "Drain".
     - ``drain_stream``
     - closed
   * - 13
     - A flit with count 0, dimensions code 3 or a beat index out of range holds an entry for
       ever or drains stale data.
     - minor
     - The receivers check every header, drop a malformed flit with its credit returned and
       count it in ``ERRORS``. *Arawana-EGU interface*, "Header check", "Register map".
     - ``malformed``
     - closed
   * - 14
     - The SRAM table put the signal pins on a short side. Both macros have all their signal
       pins on a long side, on M4.
     - minor
     - The table is corrected, and the SRAMs are placed MY inside ``egu_bank`` so that their pin
       sides face the logic. Specification, "Memories", "Floorplan".
     - floorplan check in CI (macro orientation, pin side), the bank's global and detailed
       route (runs 25, 29)
     - closed
   * - 15
     - A strip register reaches a bank's ingress flop in about 52 ps at the fast corner, so with
       100 ps of skew hold fails by about 81 ps on every boundary bit.
     - minor
     - Registers on both sides of a partition boundary are balanced within 20 ps, and the cell
       budget holds one hold buffer for each boundary bit. Specification, "Clock plan",
       "Partition boundaries".
     - flat-timing script at the fast corner
     - open

The open findings stand as follows after runs 25 to 38. Finding 9 stays open: the bank's
sign-off power and IR pass (18.99 mW, 11.82 mW of it the SRAMs, and 0.15% drop, runs 36 and 38).
The top's sign-off IR check failed at 6.23% against its 2% in run 34, at the engine's centre
rather than over the banks' SRAM columns; with denser M8 and M9 straps and each bump fed as a 16
um pad it passes on VDD (1.75%) and fails on VSS at 2.53%, again at the engine's centre (runs 37
and 38). Finding 10 stays open: the top's first global route ended with 3,923 overflow on M2, M4
and M6, 2,642 of its 2,710 congested cells in the router strip and the partitions' northern
band (run 26); with a 32 um strip and the clock trunk it ended at 87 (run 27), at 209 in run 34,
133 in run 37 and 161 in run 38 (111 at the end of its global routing), not zero, although
detailed routing ended with no marker in each. Finding 14 is closed: the bank's first global
route had no overflow (run 25, against 50,055 in run 23), and its detailed routing ended with
three markers in the port queues' corner, none at the SRAM pins, which the route fix stage
cleared (run 29; run 38: 10 markers there, cleared by the route fix). Finding 15 stays open: the
flat-timing script at FF (the flow's final netlists and SPEF in one session) found 485 endpoints
across a partition port that miss hold, by up to 72.8 ps, the worst from bank 1's admission
flops into the router and from the engine's flit port into the top's broadcast skid (run 38;
run 37: 630 endpoints, 63.6 ps; runs 25, 34 and 35: 81 endpoints, 11.2 ps). On the routed
estimate the top's gated flops are clocked about 100 ps later than on the placement's estimate
against which the trunk balanced the partitions, and the register tree's parent nets reach
their moved leaf buffers with up to 664 ps of slew (run 38).

Run 39 leaves findings 9, 10 and 15 open. The top was built on the rebuilt partitions with its
clock gates cloned by location. Its global route ended at 147 overflow (M4 85, M6 39, M2 21),
so finding 10 stands. Its sign-off IR check, in a run limited to slack, clocks, electrical and
ir, read 2.70% on VSS at the engine's centre against 2% (finding 9). The flat-timing script at
FF found 35 endpoints across a partition port that miss hold, by up to 9.3 ps, the engine's
request port into the top's memory request skid (finding 15; run 38: 485 endpoints, 72.8 ps).
After the top's clock tree its own flops spread from 529 to 834 ps at SS, so the boundary
registers are not yet within 20 ps of each other.

Run 41 closes finding 9 for the top's own grid and leaves findings 10 and 15 open. With the M7
straps every 5.4 um, the M6 straps 0.416 um wide and the bump array aligned on the engine's
centre, the top's sign-off IR check, again in a run limited to slack, clocks, electrical and ir,
read 1.62% on VSS and 0.93% on VDD against 2%; the sum of the engine's and the top's drops, which
reads both full sign-off reports, did not run. The top's global route ended at 203 overflow (M4
112, M2 45, M6 34) with no marker after detailed routing. The flat-timing script at FF found no
endpoint across a partition port short of hold (+11.1 ps, setup +7.8 ps), but after routing the
top's flops spread from 543 to 852 ps at SS, so the boundary registers are still not within 20
ps of each other.

Run 44 leaves findings 9, 10 and 15 open. The top was not routed again (its global route is run
41's, 203 overflow), and its full sign-off run ended before its ir check reported (finding 9
rests on run 41's limited run). The engine was rebuilt after the top's ECO stage, and the
flat-timing script at FF finds 27 endpoints from the top into the engine short of hold by up to
12.2 ps, its reset and memory response among them (finding 15).

Run 45 leaves findings 9, 10 and 15 open. It rebuilt the top from its floorplan on the
partitions' current views; its global route ended at 152 overflow (M4 76, M2 42, M6 32, M5 2)
with no marker after detailed routing. Neither its sign-off ir check nor the flat-timing script
had run on it when the run was recorded, so findings 9 and 15 rest on runs 41 and 44.

Second review
=============

The revised plan was reviewed again in the same way, and the cases below came out of that
second review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 36 16 8

   * - No.
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 1
     - After a core reset the engine could take and update rows before learning rate and
       epsilon had been sent again.
     - The core clears its configuration-valid bit in reset, the engine takes no row while it
       is clear, and the ring side repeats the transfer until it sees the bit set.
       *Arawana-EGU interface*, "Core reset alone", "Configuration transfer".
     - ``core_reset``
     - closed
   * - 2
     - With two credits per port and bank, the 4-cycle loop from the router's send to the
       credit's reuse limits a port to half a beat a cycle.
     - Bank queues hold 5 entries and the router counts 5 credits per port and bank, for a
       5-cycle loop that includes the bank's input register.
       *Arawana-EGU interface*, "Queues and credits".
     - ``aligned``, ``workload``
     - closed
   * - 3
     - A link partner that leaves reset first can send on its initial credits into a receiver
       that is still in reset.
     - Senders start with zero credits, and each receiver issues its 4 initial credits from 16
       cycles after its reset ends, with partners leaving reset within 8 cycles of each other.
       *Arawana-EGU interface*, "Initial credits".
     - ``core_reset``
     - closed
   * - 4
     - A frame executed at hop count zero reaches every following node with hop count zero and
       is executed again by each of them.
     - A node executes only a frame with done clear and hop count zero, and forwards a frame
       with done set unchanged. *Arawana-EGU interface*, "Register ring".
     - ``ring_reset``
     - closed
   * - 5
     - Rows taken between a learning-rate write and an epsilon write use the new learning rate
       with the old epsilon.
     - A write of ``LR`` only stages the value, and the write of ``EPS`` commits both and sends
       them as one transfer. *Arawana-EGU interface*, "Register map", "Configuration transfer".
     - ``ring_reset``
     - closed
