=============================
Arawana-EGU integration notes
=============================

Arawana-EGU is delivered as one hard block, ``egu``, with its four banks and its engine hardened
inside it. It is placed four times on the die, one copy next to each HBM stack. Its ports, formats
and rules are specified in the *Arawana-EGU interface*, and its floorplan, clocking and budgets in
the *Arawana-EGU specification*.

Instance
========

The block is the module ``egu``, which has no parameters. Its signal ports are listed with their
widths and budgets in the *Arawana-EGU interface*, section "Top-level ports", and its supply
pins are ``VDD`` and ``VSS``. The netlist instantiates the four copies of ``egu_bank`` and the
one ``egu_engine`` as cells, whose netlists and models come with their own views. The
partitions' abstracts give 85.104 x 200.88 um for ``egu_bank`` and 92.448 x 200.88 um for
``egu_engine``.

The abstract written from the top's database gives a die of 493.248 x 244.88 um and the pins
below, all on the die's edges. ``clk`` and ``rst_n`` sit at the middle of the south edge. The
supply pins are the M9 straps, 1.8 um wide across the die's height, 78 for ``VDD`` and 79 for
``VSS``.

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
     - ``local_*``, ``mem_req_*``, ``mem_rsp_*``, ``mem_wr_*``, ``clk``, ``rst_n``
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

Every data port is registered next to its pins.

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
     - planned at most 600 ps of insertion from the pin to every flop and SRAM, to match the
       neighbours' trees; run 39 measured 795.9 ps at the latest sink and 224.8 ps of skew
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
2. A sender sends its contribution to a row for step t only after it has received the broadcast
   of that row's latest earlier instance. The exception is an instance of step t−1 to which the
   sender contributed itself, which need not have been broadcast.
3. The senders agree on one order of all rows, with the rows of step t ahead of those of step
   t+1, and send their contributions in that order. A sender starts a contribution only while its
   row is among the first W rows of its owner bank, in that order and counted over all steps,
   whose broadcast has not been received.

W is 16 in the frozen design and 14 in both revisions. The owner bank of a row is the XOR of the
sixteen 2-bit groups of its row index.

Two weaker forms deadlock in the *Protocol models*, section "Cases for the testbench". With
rule 2 requiring only the broadcast of step t before step t+2, a row that one port alone sends in
step t can be opened for step t+1 by another port with the other parity, and the step t
contribution then waits for ever (case 2). With the window counted within one step, senders with
nothing to send in step t can open rows of step t+1 and leave a row of step t without an entry
(case 4).

Memory
======

``mem_req``, ``mem_rsp`` and ``mem_wr`` are valid/ready interfaces, and a raised valid holds its
payload until the transfer. The memory must return read beats in request order, and a read
issued after the last beat of a write to the same row was accepted must return the written
data. The block issues the read of a row's next instance only after that write's last beat was
accepted at its pins. The block keeps ``mem_rsp_ready`` high outside reset and has at most 16
rows outstanding. It keeps its full rate with responses up to 60 cycles after a request, and its
rate is measured with responses 60 cycles after each request.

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

Power
=====

The block has one supply pair. Its grid runs on M6 and above at the top level and ends in bump
sites 50 um apart on each rail, 50 sites a rail (``signoff/egu.power.toml`` lists the points
of each site's 16 um pad on the M9 straps). The chip must provide a bump at every site. The block's static IR drop is budgeted at 3% per
rail from its bump sites, 1.0% inside a partition and 2.0% in the top's grid, and the chip's own
drop to the bumps comes on top of that. The partitions meet their share (runs 39b and 39c). The
top's grid reaches 2.70% on VSS at the engine's centre (run 39), and the engine's and the top's
drops summed 3.37% on VSS in run 38.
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

``make views`` writes the views of every level into ``build/views/LEVEL/``, after building what
they need. ``VIEWS_BUILD`` names the build folder that holds the levels' final databases and
``VIEWS_OUT`` the folder that receives the views (``$(VIEWS_BUILD)/views`` by default). Each
view is a stage that runs again only when the content of its inputs changes, and its log is in
``VIEWS_OUT/stamps/LEVEL/logs/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - layout
     - ``LEVEL.gds``
     - the level's final GDS. The top's holds the partitions' layouts, and the SRAMs are empty
       cells.
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database. A partition's is the
       abstract that the top was built on.
   * - timing models
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``write_timing_model`` with the extraction, in a session with only that corner loaded and
       the constraints of mode ``func`` read without port drivers
   * - netlist
     - ``LEVEL.v``
     - the level's final netlist
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - one extraction, copied for each corner
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after the level's constraints of that mode were read on the final database
       with the extraction at SS and FF

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
   * - ``ss``
     - 0.63 V, 100 C
     - typical view, 0.7 V, 25 C
   * - ``tt``
     - 0.7 V, 25 C
     - typical view
   * - ``ff``
     - 0.77 V, 0 C
     - typical view

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 1.111 ns
     - 10 ns
     - low
   * - ``shift``
     - 10 ns
     - 10 ns
     - high

The kit has one extraction rule set, so the three SPEF files of a level are the same extraction
and the corners share one set of wire resistances and capacitances. Only the cells differ between
the corners. The SRAMs have a typical view only, which every corner uses with a 10% derate, so
every delay through an SRAM in the timing models is an estimate. A timing model leaves out the
port drivers because ``write_timing_model`` would add a driver's delay to every arc, the clock
pins' insertion delays among them. The constraints files keep the drivers and loads of the
level's constraints, and give every port's delay from a register's clock pin near the mean
clock arrival, in ps and fF.

A flat analysis reads each level's netlist, links the top, and reads the top's SPEF and each
partition's SPEF with ``-path`` set to its instance (``u_bank0`` to ``u_bank3``, ``u_engine``).

A revision's copy rebuilds the bank and the top, so its views are
``make egu_bank-views egu-views VIEWS_BUILD=build/eco/revN/build``, which writes them into
``build/eco/revN/build/views/``. The engine's views are those of the frozen design, which the top
of the copy reads through ``start/egu_engine``.

Revisions
=========

Two revisions follow the frozen design, as the *Arawana-EGU specification*, section "Late
changes", describes. Revision 1 adds the admission reserve, and revision 2 adds the overflow
flag on top of it. Both keep the ports, pins and outline of the frozen design, and its clock tree
apart from the new flops, as their sign-off configurations require. Their behaviour is specified
in the *Arawana-EGU interface*, section "Revisions".

Admission reserve
-----------------

In revision 1 a bank admits a new row only while three or more of its 16 entries are free, so at
most 14 of them are in use. For the link team two things change.

- Credits can be withheld. A new row's first beat that finds two or fewer entries free waits at
  the head of its port's queue at that bank, and the credit of that beat and of every beat of the
  port behind it comes back only when the beat is admitted. That happens once the engine has
  written back and broadcast a row of that bank, which frees an entry. When the port's credits at
  that bank are spent, the port's receiver holds its head flit, so the port's flits to every bank
  wait and ``link*_credit`` or ``local_credit`` stops pulsing, as in the frozen design when a bank
  has no free entry. The other ports go on.
- The window of sender rule 3 falls from 16 to 14 rows. Senders that keep the window of 16 can
  stop a bank with 14 rows open, as the *Protocol models* show (case 8).

The credits per port and bank, the receivers' 4 entries, the initial credits and the form of the
credit pulses are those of the frozen design. The link team must approve the revision, because it
changes the credit flow that their buffers assume.

Overflow flag
-------------

Revision 2 gives each bank a sticky flag that is set when the bank writes a partial sum that is
infinite or NaN, and uses the two register addresses that the frozen design reserves. In the
frozen design and in revision 1 both addresses read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Meaning
   * - 0x04
     - ``OVERFLOW``
     - 3:0
     - ``FLAG``
     - read
     - bit k is the flag of bank k
   * -
     -
     - 4
     - ``CLEAR_BUSY``
     - read
     - a clear is in progress
   * -
     -
     - 31:5
     -
     - read
     - zero
   * - 0x05
     - ``OVERFLOW_CLEAR``
     - 3:0
     - ``MASK``
     - write
     - a write clears the flag of each bank whose bit is set
   * -
     -
     - 31:4
     -
     - write
     - ignored

Writes to ``OVERFLOW`` are ignored and ``OVERFLOW_CLEAR`` reads zero. A write to
``OVERFLOW_CLEAR`` while ``CLEAR_BUSY`` is set is ignored, so software reads ``OVERFLOW`` until
``CLEAR_BUSY`` is clear before it writes the next mask. A read returns a flag's new value 3
``ring_clk`` cycles after the flag changed. A cleared flag reads clear from 3 ``ring_clk`` cycles
after the write was executed unless a sum has set it again, and ``CLEAR_BUSY`` reads zero from 6
cycles after it. A sum that sets the flag at the clear's own ``clk`` edge leaves it set, but one
that sets it at an earlier edge is cleared with it and is lost, also when no read has shown it
yet. A core reset clears every flag, and a ring reset leaves them as they are. The timing of a
clear is given in the *Arawana-EGU interface*, section "Clearing a flag". The register layout
awaits the customer's approval of the register map.

Known limits
============

- The kit's SRAM macros have a typical Liberty view only (0.7 V, 25 C). Timing through the 18
  SRAMs at every corner uses that view with a 10% derate, and every figure that rests on it is
  an estimate.
- The kit has no layout for the SRAM macros, so the GDS holds them as empty cells.
- The corners share one extraction, because the kit has one rule set.
- The SRAM power figures are estimates.
