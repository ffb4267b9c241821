=========================================
Run 03: mirrored banks off the track grid
=========================================

The first top-level macro placement stopped as soon as it placed the first mirrored bank::

    [ERROR MPL-0005] Couldn't align pin g_bank\[2\].u_bank/in_flit4[175] from the
    RightWayOnGridOnly layer M5 with the track-grid.

Cause
=====

The bank's 890 ingress pins were on M3 and M5 alternately, each pin on its own layer's tracks.
The bank's width is a multiple of both pitches, so a copy mirrored about the y axis keeps its
M3 pins on the M3 tracks (36 nm pitch, 9 nm offset) only if its left edge is 18 nm past a
multiple of 36 nm, and its M5 pins on the M5 tracks (48 nm pitch, 12 nm offset) only if the edge
is 24 nm past a multiple of 48 nm. In 6 nm units the first is odd and the second even, so no
placement serves both, and both are right-way-on-grid-only layers.

Fix
===

All north-edge and south-edge pins of the bank are on M3. ``place_macro`` then put both mirrored
banks on the grid, and the top went on to its power grid and placement. The engine keeps M3 and
M5 alternately on its north and south edges, since it is not mirrored.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bank north pin layers
     - 445 M3, 445 M5
     - 890 M3
   * - mean pitch on the layer
     - 158 nm
     - 79 nm (every 2.2 tracks)
   * - mirrored banks placed
     - none
     - both, on grid

Not checked yet: pin access at the bank's own detailed routing with pins this dense.
