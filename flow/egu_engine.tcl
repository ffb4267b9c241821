# floorplan
# scan flops add about 11% of cell area, and the height grows with the width to keep the
# top near 2:1
set die_height 200.88
set core_margin 1.08
set utilization 0.48
set utilization_band 0.05
set width_grid 0.432
set macro_halo 1.08

# routing
set min_layer M2
set max_layer M5
set max_supply_layer M5

# placement
set place_density 0.62
set routability_driven 1

# test
set scan_chains 4
set scan_stitched 1

# power grid
set strap_pitch 5.4
