=============================
Arawana-EGU integration notes
=============================

Arawana-EGU is delivered as one hard block, ``egu``, with its four banks and its engine hardened
inside it. It is planned at about 377 x 192 um and is placed four times on the die, one copy next to
each HBM stack. Its ports, formats and rules are specified in the *Arawana-EGU interface*, and its
floorplan, clocking and budgets in the *Arawana-EGU specification*.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Period
     - Notes
   * - ``clk``
     - the core clock tree, at the middle of the south edge
     - 1.111 ns in mode ``func``, 10 ns in mode ``shift``
     - at most 600 ps of insertion from the pin to every flop and SRAM, to match the
       neighbours' trees
   * - ``ring_clk``
     - the register ring's clock, at the west edge
     - 10 ns
     - asynchronous to ``clk``

The block synchronizes both resets and resets every other flop synchronously, so both clocks
must run while a reset is asserted, and a reset must be held for at least 4 cycles of its own
clock. In mode ``func`` ``scan_en`` must be low.

Reset and credits
=================

The core reset ``rst_n`` is shared with the partners on the link, local, broadcast and memory
interfaces, which reset their own ends with it. The partners on one interface must leave reset
within 8 ``clk`` cycles of each other, measured at their reset pins. What the block does when
``rst_n`` or ``ring_rst_n`` is asserted alone is specified in the *Arawana-EGU interface*,
sections "Core reset alone" and "Ring reset alone".

Every sender starts with zero credits after reset. The block's link and local receivers issue their
4 initial credits as pulses in 4 consecutive cycles, the first of them 16 cycles after the block's
core domain leaves reset, so no earlier than 19 cycles after ``rst_n`` rises at the block. A link
or local sender that leaves reset 8 cycles after the block must therefore count credit pulses from
at most 11 cycles after its own reset pin rises. The receivers hold 4 flits, which covers a credit
loop of 4 cycles, so a sender that adds one register each way can send a flit in every cycle. A
sender with more stages gets 4 flits per loop.

On the broadcast port the block is the sender. It starts with zero broadcast credits and counts
``bcast_credit`` pulses only while it is out of reset. The partner must hold at least 4 flits,
issue its 4 initial credits at least 16 cycles after its own reset ends, and return one credit
pulse for each flit that leaves its buffer. The block sends D/4 flits for each updated row, one
flit in 4 cycles on average at the full rate.

Sender rules
============

Every instance of every row completes when the senders on the link and local ports keep the
rules of the *Arawana-EGU interface*, section "Sender rules":

1. A sender sends each contribution whole, in beat order, on one port, and sends all its
   contributions of step t before any of step t+1.
2. A sender sends a row's contribution for step t+2 only after it has received the broadcast of
   that row for step t.
3. The senders of one step send their contributions in one agreed order of rows, and start a
   contribution only while its row is among the first W rows of its owner bank, in that order,
   whose broadcast for the step has not been received.

W is 16 in the frozen revision. The revision with the admission reserve lowers it to 14, and the
link team must approve that revision because it changes the credit flow that their buffers
assume. The owner bank of a row is the XOR of the sixteen 2-bit groups of its row index.

Memory
======

``mem_req``, ``mem_rsp`` and ``mem_wr`` are valid/ready interfaces, and a raised valid holds its
payload until the transfer. The memory must return read beats in request order, and a read
issued after the last beat of a write to the same row was accepted must return the written
data. The block issues the read of a row's next instance only after that write's last beat was
accepted at its pins. The block keeps ``mem_rsp_ready`` high outside reset and has at most 16
rows outstanding. It keeps its full rate with responses up to about 60 cycles after a request
(estimate), and its rate is measured with responses 32 cycles after each request.

Register ring
=============

The ring carries one 48-bit frame per ``ring_clk`` cycle with ``ring_in_valid``, and the block
forwards every frame on ``ring_out`` one cycle later. A node executes a frame only when its done
bit is clear and its hop count is zero, then forwards it with done set. A frame with a non-zero
hop count is forwarded with the count decremented, and a frame with done set is forwarded
unchanged, so the ring master addresses the n-th node downstream with a hop count of n − 1.
Software writes ``LR`` and then ``EPS``, because only the ``EPS`` write commits the pair and sends
it to the core. After a ring reset alone both must be written again. The frame format and the
register map are in the *Arawana-EGU interface*, section "Register ring".

Pins
====

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layer
   * - north
     - ``link0_*`` to ``link3_*``, ``bcast_*``
     - 890
     - M5, M7
   * - south
     - ``local_*``, ``mem_req_*``, ``mem_rsp_*``, ``mem_wr_*``, ``clk`` and ``rst_n`` at the
       centre
     - 515
     - M5, M7
   * - west
     - ``ring_in_*``, ``ring_out_*``, ``scan_*``, ``ring_clk``, ``ring_rst_n``
     - 111
     - M4, M6
   * - east
     - none
     - 0
     -

Every data port is registered next to its pins. The external delay of each port is given in the
*Arawana-EGU interface*, section "Top-level ports".

Power
=====

The block has one supply pair. Its grid runs on M6 and above at the top level and ends in bump
sites 50 um apart on each rail, 50 sites a rail (``signoff/egu.power.toml`` lists the points
of each site's 16 um pad on the M9 straps). The chip must provide a bump at every site. The block's static IR drop is at most 3% per rail from its bump sites, 1.0% inside a
partition and 2.0% in the top's grid, and the chip's own drop to the bumps comes on top of that.
Each 128x64 SRAM is counted at 2 mW and each 256x64 SRAM at 3 mW over what the macro's Liberty
gives for the workload.

Scan
====

.. list-table::
   :header-rows: 1

   * - Chain
     - In, out
     - Clock
     - Flops
   * - 0 to 3
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - chain k of ``u_bank0``, ``u_bank1``, ``u_engine``, ``u_bank2``, ``u_bank3``, then the top's
       own core-domain flops
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``ring_clk``
     - the ring-domain flops

Shift runs at 10 ns with ``scan_en`` high, and the clock gates pass the clock while ``scan_en``
is high. The scan flops have only an inverted output, so the data are inverted at every flop of
a chain. The chain lengths are reported by the scan insertion of the first placement run.

Hand-off views
==============

``make views`` builds the views of both revisions from a clean checkout, the frozen design
under ``build/views/frozen/`` and the revision with both late changes under
``build/views/eco/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``egu.gds``
   * - abstract
     - ``egu.lef``
   * - timing models
     - ``egu_slow.lib``, ``egu_fast.lib``, ``egu_typical.lib``, each written in a session with
       only its own corner loaded
   * - netlist
     - ``egu.v``, with ``egu_bank.v`` and ``egu_engine.v``
   * - parasitics
     - ``egu_slow.spef``, ``egu_fast.spef``, ``egu_typical.spef``, with the partitions' own
   * - constraints
     - ``egu_func.sdc``, ``egu_shift.sdc``

Known limits
============

- The kit's SRAM macros have a typical Liberty view only (0.7 V, 25 C). Timing through the 18
  SRAMs at the slow and fast corners uses that view with a 10% derate, and every figure that
  rests on it is an estimate.
- The kit has no layout for the SRAM macros, so the GDS holds them as empty cells.
- The outline, the partition sizes, the cell counts and the SRAM power figures are planning
  estimates until the runs listed in the *Arawana-EGU specification*, section "Results", have
  measured them. The pin sides will not change.
- The overflow flag's register layout awaits approval of the register map, and addresses 0x04
  and 0x05 read zero until then.
