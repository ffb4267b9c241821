# the top's grid: rails and M5 in the strips and channels, M6 and up over everything, the
# partitions' M5 straps taken from M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# no M6 straps over the partitions' northern 20 um, where the router strip's overflow nets
# run: a temporary M6 obstruction there keeps pdngen out
set band_top [expr {[$die yMax] - round($router_strip * $dbu)}]
set band_bottom [expr {$band_top - round(20.0 * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
set strip_keepout [odb::dbObstruction_create $block $m6 [$die xMin] $band_bottom [$die xMax] $band_top]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# sign-off draws each partition's current at one point, and most of its drop lay in the M6 and M7
# straps around that point: a probe of the engine's current alone on the VSS grid read 2.55% with
# M6 of 0.288 um and M7 every 10.8 um, 1.89% with M7 every 5.4 um, and 1.76% with M6 of 0.416 um
# as well (1.66% with M6 every 5.4 um too, which the router strip's M6 cannot spare)
add_pdn_stripe -grid top -layer M6 -width 0.416 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 5.4
# M8 and M9 straps of 1.8 um every 6.25 um, just under the 1.805 um at which a via needs two cuts:
# with 1.6 um every 25 um, a bump's current ran along a single M9 strap, and a probe of the grid
# read 8.3% of drop at the partitions' centres (run 37)
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts 45 nm apart at least
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 supply pins under the top's M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {egu_bank egu_engine} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}
