============================
Arawana-EGU physical design
============================

The block is built as three levels. ``egu_bank`` is hardened once and placed four times at the top,
``egu_engine`` is hardened once, and ``egu`` places the five partitions as hard blocks between a
router strip in the north and a port strip in the south. The flow is the project's own Yosys and
OpenROAD Tcl under ``flow/``, one script a stage, with the constraints under ``constraints/``.
Figures that rest on the typical-only SRAM views or on a partition's abstract are estimates.

Flow
====

Each stage reads the previous stage's database and writes its own under ``build/LEVEL/``. A
stage runs again only when the hash of its script, the settings, the constraints, its inputs and
its command differs from the one stored with its last good run (``flow/stage.sh``), so a fresh
checkout with unchanged sources rebuilds nothing twice. Each level runs at a pinned thread count
(``flow/flow.mk``): 5 for the bank and the engine, 8 for the top, detailed routing and the ECO
stages included, so that its runs repeat exactly and a ``make`` of the top finds the partitions'
stages up to date. ``NUM_THREADS`` and ``ROUTE_THREADS`` given on ``make``'s command line set every
level's count instead, and then remake every stage whose command they change.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - Work
   * - synthesis
     - ``synth.tcl``
     - ``1_synth.v``
     - ``read_slang``, every module kept, flops on DFFHQN, logic mapped by ABC for delay at
       1,111 ps on LVT and RVT cells, empty adder map
   * - floorplan
     - ``floorplan.tcl``
     - ``2_floorplan.odb``
     - every flop swapped to the SDFH of its drive and Vt, then die and core from the area, tracks
   * - macros
     - ``macros.tcl``
     - ``3_macros.odb``
     - SRAMs or partitions placed by query, SRAM pins on the M4 tracks, keep-outs, taps and end caps
   * - pins
     - ``pins.tcl``
     - ``4_pins.odb``
     - every pin placed from the pin plan, each on a track
   * - power grid
     - ``pdn.tcl``, ``pdn_top.tcl``
     - ``5_pdn.odb``
     - partitions to M5, top M6 to M9
   * - global placement
     - ``global_place.tcl``
     - ``6_global_place.odb``
     - routability-driven (not at the top), then the scan chains stitched by location
   * - detailed placement
     - ``detail_place.tcl``
     - ``7_detail_place.odb``
     - legalization, one site of padding
   * - timing repair
     - ``repair.tcl``
     - ``8_repair.odb``
     - port buffers, design rules (``scan_en`` fan-out too), setup repair of bounded effort
   * - report
     - ``report.tcl``
     - ``reports/``
     - setup at SS, hold at FF, cells by threshold voltage, utilization
   * - clock tree
     - ``cts.tcl``, ``clock_leaves.tcl``, ``scan_reorder.tcl``, ``clock_trunk.tcl``
     - ``10_cts.odb``
     - SRAM clock gates moved onto the register tree; each tree's sinks dealt again among its
       own leaf buffers; at the top, a trunk of its own to the partition clock pins and delay
       chains that bring the top's flops to the partitions' flops; chains reordered leaf by
       leaf, port budgets at the mean arrival, setup and hold repair (hold margin 5 ps)
   * - global routing
     - ``global_route.tcl``
     - ``11_global_route.odb``
     - M2 to M5 (top M7), design-rule, setup and hold repair on the routed estimate, each route
       with at most ten overflow passes (the partitions' route after the design-rule repair is
       incremental, the top's in full)
   * - detailed routing
     - ``detail_route.tcl``
     - ``12_detail_route.odb``
     - the level's pinned thread count, at most 30 iterations; M5 closed 0.4 um deep along each
       macro edge with signal pins while it runs, so that no via drops to M4 inside a macro
   * - route fix
     - ``route_fix.tcl``
     - ``13_route_fix.odb``
     - removes the power via stacks, and their pads, that the router's last markers name; a
       marker left on a signal net gets an obstruction on its layer (one for each marker box;
       inside a macro, also on the layer above along the macro's edge), that net loses its
       wires and the router runs again on the block, up to four rounds (every signal wire
       taken, guides kept, if the router stops); a marker of a round against a power via stack
       takes that stack away as well; fails if a marker on a signal net is left
   * - ECO
     - ``eco.tcl``
     - ``14_eco.odb``
     - on parasitics extracted in a session of its own, threshold-voltage swaps within the
       same footprint, so no wire changes (``reports/eco.txt``): the drivers of nets over the
       slew limit (clock nets aside) to SLVT; cells of failing setup paths to SLVT, up to 20
       passes; cells of failing hold paths to the next slower threshold voltage (SLVT to LVT,
       LVT to RVT), up to 10 passes. A swap for slew or setup keeps 20 ps of hold slack at the
       cell's output, a swap for hold 25 ps of setup slack
   * - ECO routing
     - ``eco_route.tcl``, ``reroute.tcl``, ``LEVEL_eco_route.tcl`` where the level has one
     - ``15_eco_route.odb``
     - what the swaps leave, on parasitics extracted in a session of its own. A clock leaf
       more than 30 ps of wire behind its parent at SS moves to the tree node within 25 um
       that brings it nearest to 10 ps after its parent. The level's own edits follow (see
       below). Every net with a pin over 288 ps of slew at any corner (case on ``scan_en``
       lifted, clock and tie nets aside) gets its loads split into groups of at most 12 behind
       buffers, a net of fewer loads, or with a macro load, one buffer halfway from its driver
       and its driver one size up. Setup is repaired at SS and hold at SS and FF, each with
       5 ps of margin. The new and resized cells are legalised with every other cell locked,
       with a padding of one site and out of a 4 um band beside each macro edge with pins, and
       the nets they touch are routed again incrementally. Markers that the router leaves send
       their nets back to it, then the nets of every cell within 2 um and 4 um of them. Then up
       to two routed rounds on the extraction of the routed result: the level's own clock edits
       where it has them, setup repaired by sizes and threshold voltages alone where it is under
       zero, and endpoint buffers where hold is, each round routed again incrementally
       (``reports/eco_route.txt``). A route that still leaves markers is withdrawn, and the
       swaps' database goes on unchanged
   * - finish
     - ``finish.tcl``
     - ``final.odb``, ``final.gds``
     - fill, extraction, final reports, GDS with the partitions' GDS merged at the top
   * - abstract (partitions)
     - ``abstract.tcl``
     - ``abstract/``
     - LEF, and Liberty for SS, TT and FF from the routed database and its SPEF, each corner
       in a session of its own, without port drivers

Two levels add edits of their own to the ECO stage with routing, each in a file that only that
level's stage reads. The bank (``egu_bank_eco_route.tcl``) gives a tie cell's net that is over the
slew target a tie cell for each group of at most 12 loads in a 20 um square, since a buffer on a
constant passes on a slow edge. The top (``egu_eco_route.tcl``) takes its port registers (the flops
that a path from an input reaches or a path to an output starts from, in mode ``func``) into
sign-off's window of 55.5 ps round the mean clock arrival at SS. A register's arrival is the one
that the constraints' own clock measure gives, midway between its early and late latency, and the
edits start 12 ps inside the window. A clock gate whose port flops lie outside takes its clock from
another buffer of the ungated tree within 30 um, or, where they are early and no buffer brings
them in, gets BUFx2 clock buffers of about 20 ps each ahead of its clock pin (at most three, to
20 ps before the mean). A port flop on a register leaf moves to a leaf within 20 um, and an early
port flop with no such leaf gets the same clock buffers. A register more than 60 um from its clock
buffer moves to a leaf within 25 um, or gets a clock buffer halfway along the wire. Since the
estimate over wires that the stage moved by hand is not the routed result, the top measures its
port registers again in the routed rounds and puts clock buffers ahead of the gate, or of the flop,
of each port register that is still more than 49.5 ps early.

A level may also bound the wire of one driver before routing: ``max_wire_length`` in
``flow/LEVEL.tcl`` is passed to every ``repair_design`` of the repair and global-route stages. The
engine sets 60 um, since its write port's data nets, about 120 um long, read 146 to 174 ps of slew
on the placement's estimate and 336 to 397 ps on the routed extraction (run 41). The tree stage
moves a clock leaf more than 30 ps of wire behind its parent to a nearer tree node before hold is
repaired, with the same rule as the ECO stage (``flow/clock_moves.tcl``).

``make egu_bank-place`` (and ``egu_engine-place``, ``egu-place``) runs a level through the
report, and ``make place`` runs all three. ``make LEVEL-final`` continues to GDS. The top's
floorplan waits for both partitions' abstracts, which are written from their routed databases, and
reads their LEF into its database; a new abstract makes the top's floorplan and every stage after
it run again. Run 34 kept run 30's placement (``make -o``) after the bank's views had been written
anew, and its database held an older bank LEF whose obstructions left a 1.08 um band along the
bank's edge open on M1 to M5: the router ran 96 nets through it, and sign-off's LVS found 8 shorts
with the bank's own shapes. Setup is timed at the SS corner and hold at the FF corner, with the kit's NLDM views of
all three threshold voltages loaded for both.

``make ci-place`` takes the bank from RTL through global placement and then runs
``flow/place_checks.tcl`` in both modes. It fails on any warning while the SDC is read (a name
that matches nothing among them), on an unconstrained endpoint, on a macro that is not fixed,
lies outside the core, is off the manufacturing grid or overlaps another, and on a supply pin
without a net or a supply net that is not one connected grid. ``scripts/check_floorplan.tcl`` holds a
placed database to the floorplan described here.

Floorplan
=========

Partition sizes
---------------

A partition's core area is its synthesized cell area plus its macro area over the starting
utilization (46% for the bank, 48% for the engine). The width follows from the partition
height, rounded up to 0.432 um, which is a whole number of sites and of M3 and M5 track pitches.

The first synthesis gave the bank about twice and the engine about 1.7 times the planned cell
area. At the planned height of 156 um the die would have been about 2.6:1. The partition height
was therefore raised to keep the outline near 2:1 with the strips and channels as planned. With
the partitions' core area A, the die is 71.76 + A / (h − 2.16) um wide and h + 44 um tall (with
the 32 um router strip of run 27; h + 36 um with the planned 24 um). Scan flops are swapped in
before the die is sized, and add about 11% of cell area, so the height is 200.88 um, a multiple
of 2.16 um, which is a whole number of rows and of M4 tracks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Cell area (um²)
     - Macros (um²)
     - Start utilization
     - Die (um)
   * - ``egu_bank``
     - 40,866
     - 6,429 with scan flops
     - 4 x 280.9
     - 45.8%
     - 85.104 x 200.88
   * - ``egu_engine``
     - 40,380
     - 7,195 with scan flops
     - 2 x 702.2
     - 47.9%
     - 92.448 x 200.88
   * - ``egu``
     - 16,556
     - 2,970
     - the partitions
     -
     - 493.248 x 244.88 (run 27)

The top is the margins (6.48 um at the west and east edges), four banks, the engine and four
12 um channels wide, and the 12 um south strip, a partition and the 32 um router strip tall.
Every partition has a 1.08 um margin between its die and its core, which holds the pins.

Macros
------

The bank's four SRAMs stand in one column, abutted, on the west edge of the core, centred in
height and placed MY, so that their pins face east into the logic. Banks 2 and 3 are the same
block mirrored about the y axis at the top, so their SRAMs are on the east edge there, which is
again the outer edge. The engine's two SRAMs stand back to back at the middle of the core and
centred in height, the western one R0 with its pins to the west and the eastern one MY with its
pins to the east, so each faces the half of the block that its bank ports enter. Every macro has
a keep-out of 1.08 um, where no row is made and no cell is placed.

At the top the partitions are placed west to east as bank 0, bank 1, the engine, bank 2 and bank
3, at the top of the 12 um south strip. The local receiver is fenced into the south strip, west of
x = 200 um, for global placement only. Placed freely, it spread through the channels between the
south edge's pins and the router strip, and its gated trees spanned 200 um by 80 um (run 37). ``place_macro`` puts each on the track grid, so the
mirrored banks' pins land on their tracks too. Inside a partition every SRAM is moved by a few
nanometres so that its M4 pins lie on M4 tracks, since pins off the track grid got no planar
access and stopped detailed routing (run 22).

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - Level and edge
     - Pins
     - Layers
     - Order
   * - bank north
     - 890: ``in_flit0`` to ``in_flit4``, ``in_valid``, ``in_credit``
     - M3
     - bit k of the five streams side by side; bits 0 to 63, the row fields (bits 128 to 159)
       with the valids and credits in their middle, bits 64 to 127, bits 160 to 175
   * - bank east (toward the engine)
     - 176: ``out_*``, ``done_*``
     - M4
     - 20 um to 160 um from the south edge, below the router strip's overflow band
   * - bank south
     - ``clk`` at the middle, ``rst_n``, spares and scan beside it
     - M3
     -
   * - engine west, east
     - 352 each: banks 0 and 1, banks 3 and 2
     - M4
     - the two banks' bits interleaved, in the banks' egress band
   * - engine north
     - broadcast, ``bcast_sent``, configuration
     - M3 and M5 alternately
     -
   * - engine south
     - memory ports, ``clk``, ``rst_n``, spares, scan
     - M3 and M5 alternately
     - read ports west of the clock, write port east
   * - top north
     - ``link0``, ``link1``, ``bcast``, ``link2``, ``link3``
     - M5 and M7 alternately
     - one fifth of the edge each
   * - top south
     - ``local`` west of the middle, ``clk`` and ``rst_n`` at the middle, memory east
     - M5 and M7 alternately
     -
   * - top west
     - ring, ``ring_clk``, ``ring_rst_n``, scan
     - M4 and M6 alternately
     - over the partitions' height

The bank's ingress pins are on M3 alone, although alternating M3 and M5 would halve their
density. The bank's width is a multiple of both pitches, so a mirrored bank keeps its M3 pins on
the M3 tracks (36 nm pitch, 9 nm offset) only if its left edge is 18 nm past a multiple of 36 nm,
and its M5 pins on the M5 tracks (48 nm pitch, 12 nm offset) only if the edge is 24 nm past a
multiple of 48 nm. No position meets both, and both layers are right-way-on-grid-only. On M3
alone the 890 pins stand every 2.2 tracks on average. The row fields stand mid-edge, because
the row table compares them and, at the end of the edge, made the north-east corner overflow in
global routing (run 24).

At the top the channels are aimed at 11.856 um, because ``place_macro`` moves a block up to one
pin grid (0.144 um) east to put its pins on their tracks.

Power grid
==========

Each partition has M1 and M2 rails on every row and M5 straps (0.12 um, VDD and VSS 0.192 um
apart, a pair every 5.4 um) joined to the rails by via stacks and to the SRAMs' M4 supply bars.
The straps end at the core edge, clear of the pins, and are the block's supply pins. A
partition uses no layer above M5.

The top has rails and the same M5 straps in the strips and channels, M6 straps (0.416 um, a pair
every 10.8 um), M7 straps (0.544 um, a pair every 5.4 um), and M8 and M9 straps (1.8 um, a pair
every 6.25 um). The M9 straps are the top's supply pins. The bump sites stand 50 um apart on each
rail, VDD and VSS sites 25 um apart along x, each centred on an M9 strap of its rail. The array is
aligned on the engine's centre, with a VSS site over it, since sign-off draws each partition's
current at its centre and the VSS drop was the higher there. The partitions' centres lie about
100 um apart, so each bank's centre falls within 2.5 um of a VSS site too. On run 39's database
the alignment took the VSS drop from 2.70% to 2.56% and the VDD drop to 1.81% (a sign-off run
limited to ir with the new sites). The current enters each partition at a single point, and a bump
moved onto that point changed the drop by 0.14 points only, so most of the drop lies in the grid
around the point, not between the bumps. A probe of the engine's current alone on the VSS grid (OpenROAD's
static solver with sign-off's layer resistances and the bump sites above) read 2.55% with the M6
straps of 0.288 um and the M7 straps every 10.8 um of run 39, 1.89% with M7 every 5.4 um, 1.76%
with M6 of 0.416 um as well, and 1.66% with M6 every 5.4 um too. The grid takes the 1.76% choice,
since the router strip's M6 tracks cannot spare a doubled strap count. A bump is a
16 um pad, so sign-off feeds each rail at points 2 um apart along its M9 straps under the pad
(``scripts/bump_sites.tcl`` writes them). M8 and M9 straps stay under 1.805 um, the width above
which a via needs two cuts. With 1.6 um straps every 25 um and one feed point a bump, a bump's
current ran along one strap of 0.4 ohm a square, and the drop reached 6.2% in run 34's sign-off
run and 8.3% at the partitions' centres in a probe of the grid (run 37). The top's M6 straps land on the partitions' M5 straps. No M6 strap
runs over the partitions' northern 20 um, where the router strip's overflow nets run. The M6 to
M7 cuts are 0.34 um by 0.08 um apart and the M8 to M9 cuts 0.114 um apart, to hold the deck's
cut spacing.

Clock trees
===========

In a partition the tree builder clocks the flops and the clock gates; each SRAM's clock gate
leaves the clock net for the build and then hangs two levels above the leaf of the nearest flop
on the register tree, so the SRAM clock pins arrive with the flops (``flow/cts.tcl``, run 39).

The tree builder clusters the sinks of a large net before it lays its H-tree, but a gated net
(the output of a clock gate, under 200 sinks here) gets no clusters: its H-tree's last buffers
stand on a grid over the sinks' bounding box, and where the sinks lie along a strip, a leaf
drives sinks far from it. On run 32's routed estimate such leaves reached the router's and the
local receiver's flops with 680 to 840 ps of slew, and its sign-off run measured 628 ps of
clock-pin slew at TT. After the build, ``flow/clock_leaves.tcl`` deals the sinks of each tree
again among that tree's own leaf buffers, by a k-means in which no leaf takes more than twice an
even share, and moves each leaf buffer to the centre of its sinks; a tree keeps its old leaves
where the new widest leaf is no narrower, and a delay buffer of the tree's balancing starts a
tree of its own. Only trees whose widest leaf spans over 30 um (width plus height) are dealt
again. At the top (run 34) seven trees were, their widest leaves going from 34.9 to 66.2 um to
18.6 to 30.8 um.

At the top the five partition clock pins leave the clock net before the build and get a trunk of
their own along the south strip (``flow/clock_trunk.tcl``): one BUFx16f at the ``clk`` pin, one
BUFx12f for each side (west, centre, east) and one BUFx12f under each partition's pin. The
script then measures the rising arrivals with the placement's parasitics, delays the earlier
partitions with BUFx4f buffers ahead of their leaf buffers, and puts a chain of BUFx4f at the pin
ahead of the earlier of the two sides, the top's flops or the partitions' flops (the pin's
arrival plus the mean of the clock_tree_path arcs of the partition's SS view). In run 27 the
partition pins arrived at 333.9 to 339.3 ps and the partitions' and the top's flops at 656.1 and
649.7 ps on average at SS. The name of each net that the trunk adds ends in ``_net``, since a
net and an instance of one name are not legal Verilog (run 32's netlist had
14 such pairs and did not load in sign-off's netlist checks).

Layer plan
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails and local wiring
     - rails and local wiring
   * - M3
     - routing, bank north and south pins
     - short wiring
   * - M4
     - routing, east and west pins
     - long strip nets, west pins
   * - M5
     - routing, grid straps, engine north and south pins
     - north and south pins, strap in the strips, channel crossings
   * - M6
     - not used
     - long strip nets, bank 0 and bank 3 egress over their neighbours, grid
   * - M7
     - not used
     - north and south pins, jogs into the strip, grid
   * - M8, M9
     - not used
     - grid to the bump sites

Partitions route from M2 to M5 and the top from M2 to M7. Clock nets route from M4 up, and the
flow estimates clock wires with M5's resistance.

Constraints
===========

Each level has one SDC for mode ``func`` and one for mode ``shift``, in ps and fF. A partition's
ports have 750 ps outside and 328 ps inside the 1,078 ps that a flop-to-flop path across a
boundary has. ``rst_n`` is the exception: its register at the top stands next to the pin, so it
has 300 ps outside and 778 ps inside, which the fan-out to every flop of the block needs. The
top's ports have the budgets of the specification. The crossings between ``clk`` and
``ring_clk`` and the two asynchronous resets are bounded to 1,111 ps with
``-ignore_clock_latency`` and have no hold check. Every level's timing views are written
without port drivers, because ``write_timing_model`` would count the driver into every arc. A
partition's constraints leave the drivers out when ``block_views`` is set, and the top's hand-off
views read the top's constraints with ``set_driving_cell`` ignored (``flow/views.tcl``).

Late changes
============

A late change is applied to a level's routed database by ``eco/physical.tcl``, without a new
implementation. ``make eco-rev1`` and ``make eco-rev2`` (or ``eco-revN-egu_bank`` and
``eco-revN-egu`` alone) synthesize the revision's copy of the sources (``build/eco/revN``) in its
own build folder with the frozen settings and apply it there: revision 1 to each level's
``build/LEVEL/final.odb``, revision 2 to revision 1's result. The top changes only in revision 2,
but revision 1 writes it again with the new bank's views and layout, keeping its placement and
routing. Each level gets ``final.odb``, ``final.def``, ``final.gds``, ``final.v``, ``final.spef``,
its scan chain report and ``reports/eco.txt`` in ``build/eco/revN/build/LEVEL``, where the
revision's sign-off configurations read them, and the bank its abstract for the top.

No tool computes a functional patch, so the script compares the two netlists itself. Every input
of a register, clock gate and macro (clock and scan pins aside) and every output port is a
compared point. Registers keep their RTL names through synthesis, so both netlists name the
same leaves, while gate and net names differ. A net's signature is built from the gates of its
cone, with buffers passed through, drive strength and threshold voltage ignored and the inputs
that the resizer may swap taken in sorted order, so the routed database and the netlist it was
built from have equal signatures at every point. Synthesis of a revision also rearranges logic
that the change does not reach (revision 2 rebuilt part of the accumulator's control), so a
point whose signature differs is first proved equal or not. The two cones go into one miter,
and ABC's ``fraig``, which merges only what its SAT solver proves, leaves each proved
comparison constant.

For every point that changes, the revision's net is taken from the database where a net of
the same signature exists, from a gate of the same name and function whose old output nothing
in the revision needs (its inputs are joined again), or from a new gate. Loads move with the
buffers above them that serve only loads wanting the same net, so the repair's buffer trees and
hold buffers stay. Gates left without loads are removed, and a dead gate of the same function
within 20 um takes the place of a new one. Afterwards every changed point must match the
revision in structure and every other point its old structure, or the script stops. New
registers keep their RTL names as scan flops, take the nearest leaf of their clock's register
tree whose path to the port has no clock gate and no inversion, and join the scan chain just
ahead of the nearest existing scan flop on that leaf, so the chains keep their ports, their
order through the partitions and their last flops.

The new gates come from synthesis at their smallest sizes, so the resizer runs on the
placement estimate: buffers for slew on the nets that the change touched, then sizes and
threshold voltages on failing paths, without buffers, which would take more cells than a change
may add. Only new and resized cells are placed: every other cell is ``LOCKED`` while the
detailed placer runs. The nets whose pins, cells or places changed lose their wires and are
routed by the incremental global route and the detailed router, with M5 closed along the macro
pin edges as in the detailed-routing stage. The resizer runs before the router's incremental
window opens (inside it, it stopped on GRT-0703), so each changed net has one pin taken off and
put back inside the window. If the router stops on pins without an access point (DRT-1231),
the nets of those pins lose their wires too and the router runs again. On any other stop
(DRT-0206 in one trial on the bank), or a second one, every signal net is routed again on its
guides. The ECO routing stage of the flow routes its changes in the same way (``flow/reroute.tcl``).

.. list-table:: The bank after each revision (revision 1 from a final database of the bank, revision 2 from revision 1's result)
   :header-rows: 1

   * - Figure
     - Revision 1
     - Revision 2
   * - compared points, of which changed
     - 9,295, 328
     - 9,296, 2 (328 more proved equal)
   * - cells added
     - 129 (87 gates, 42 slew buffers)
     - 15 (one flop, 14 gates)
   * - cells removed, resized, moved
     - 77, 639, 82 (0.17%)
     - 0, 132, 19 (0.04%)
   * - clock buffers added, router markers
     - 0, 0
     - 0, 0
   * - nets rerouted (sign-off's frozen check)
     - 1,489
     - 501
   * - setup at SS, extracted
     - -32.6 ps (TNS -96.0 ps)
     - -39.9 ps (TNS -138.8 ps)
   * - hold at FF, extracted
     - -7.4 ps (TNS -305.4 ps)
     - -7.3 ps (TNS -279.0 ps)

The start had +0.5 ps of setup and -6.7 ps of hold, the figures of run 39a's ECO, not those of
the bank of run 39c (-6.8 ps and -0.2 ps). The reserve lengthens the path from the row
table's free entries through admission to the port queues' heads (at least three of 16 entries
free in place of one), and the resizer's sizes leave it 32.6 ps short. In revision 2 the resizer
also works on the paths that revision 1 left short on the placement estimate. On both results
sign-off's equiv check passes against the revision's synthesized netlist, and its frozen check
keeps ports, pins, outline and clock tree (revision 2's new flop excepted) and gives the cell
figures above. Revision 2's flag flop joins scan chain 1, and the scan shift simulation passes
on all four chains of its netlist. The top's revision 2 has been taken through the netlist edits,
the resizer and placement on its clock-tree database only: 31 points change, 257 more are proved
equal, and it adds 22 flops and 55 gates, which join chains 1 and 4, and 68 slew buffers on the
long nets between the banks and the ring registers.

Changes from the planned floorplan
==================================

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Now
     - Reason
   * - partition height
     - 156 um
     - 200.88 um
     - the synthesized areas with scan flops, to keep the outline near 2:1
   * - bank, engine width
     - 60.5 um, 74.5 um
     - 85.104 um, 92.448 um
     - synthesized cell area with scan flops at the starting utilizations
   * - die
     - 377 x 192 um
     - 493.248 x 244.88 um
     - the partitions above and the router strip below
   * - router strip
     - 24 um
     - 32 um
     - the first global route overflowed by 3,923 in the strip and the band beneath it (run 26),
       and by 87 at 32 um (run 27)
   * - bank ingress pins
     - M3 and M5 alternately
     - M3
     - the mirrored banks keep only one vertical pin layer on its tracks
   * - bank egress band
     - edge toward the engine
     - 20 um to 160 um from the south edge
     - clear of the router strip's overflow band
   * - top placement
     - 
     - not routability-driven
     - the placer diverged in the thin strips with it

Results
=======

The routed figures of every level (runs 38 and 39) are in the specification's "Results", and
those of earlier runs in the run records. The table below is the placement of run 09, before
scan.

Placed timing, with ideal clocks, at the SS corner for setup and the FF corner for hold, after
the repair stage. The SRAMs are timed on their typical view with a 10% derate and the top on
the partitions' abstracts, so these are estimates. Hold is repaired after the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - SLVT
     - Utilization
     - Setup WNS
     - Setup TNS
     - Worst path
   * - ``egu_bank``
     - 42,682
     - 3.0%
     - 47.8%
     - -2.4 ps
     - -4.7 ps
     - inside a port queue
   * - ``egu_engine``
     - 41,943
     - 2.5%
     - 49.1%
     - -3.7 ps
     - -32.3 ps
     - ``u_lanes`` into an FMA lane
   * - ``egu``
     - 18,692
     - 0.1%
     - 77.8% with the partitions
     - +1.2 ps
     - 0
     - inside a link receiver
