# floorplan
# the strip carries the five streams along the die on M2, M4 and M6 (M7 runs north-south); at 24 um
# the first global route overflowed by 3,923 there (run 26), and 32 um gives a third more tracks
# and a 2.01:1 outline
set router_strip 32.0
set south_strip 12.0
# the local receiver's fence in the south strip ends short of the memory port registers
set local_fence_east 200.0
# place_macro moves a block up to one pin grid (0.144 um) east to put its pins on the tracks, so the
# channels are aimed that much short of 12 um
set channel 11.856
set edge_margin 6.48
set core_margin 1.08
set macro_halo 1.08

# routing
set min_layer M2
set max_layer M7
set max_supply_layer M9

# placement
set place_density 0.55
# the strips are thin, and congestion inflation made the placer diverge there
set routability_driven 0

# test
set scan_chains 5
set scan_stitched 1
