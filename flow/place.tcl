source flow/open.tcl
source flow/macros.tcl

# The pins are the table's from the floorplan on. The cells are placed without them first and then again with them,
# as release 1.0 was placed with the pin placer between the two, so that the base comes out cell for cell as
# release 1.0's placement. Congestion is left to global routing to judge, since the placer's own estimate kept
# reverting on the macro channels.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# PLACE_ROUTABILITY = 1 spreads the cells where the placer's own global route finds congestion: placed without it, the
# highlight revision overflowed the band below the falloff table in global route (run trial-04)
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) -timing_driven {*}$routability
global_connect

write_db $::env(OUTPUT_ODB)
