# floorplan
# scan flops add about 11% of cell area, and the height grows with the width to keep the
# top near 2:1
set die_height 200.88
set core_margin 1.08
# at 0.48 the engine of the 32-beat weight queue came to 95.040 x 200.880 um (19,092 um2), over
# its die area limit of 18,900 um2 (run 49): 0.486 gives 93.744 um and 48.5% at the start
set utilization 0.486
set utilization_band 0.05
set width_grid 0.432
set macro_halo 1.08

# routing
set min_layer M2
set max_layer M5
set max_supply_layer M5

# repair
# The write port's data nets run about 120 um from their drivers beside the lanes to the port's
# flops at the SRAMs. The placement's estimate put them at 146 to 174 ps of slew at SS, and the
# routed extraction at 336 to 397 ps (write_data[55]: 36.7 fF, where the estimate's 0.173 fF an
# um gives about 21), over the kit's 320 ps, so that the ECO stage had to buffer them on the
# routed database (run 41). A net longer than this gets its repeaters before routing.
set max_wire_length 60

# placement
set place_density 0.62
set routability_driven 1

# test
set scan_chains 4
set scan_stitched 1

# power grid
set strap_pitch 5.4
