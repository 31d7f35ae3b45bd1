source flow/open.tcl
source flow/macros.tcl

# cells without the pins, then the pins beside the logic that they serve, then cells again; congestion is
# left to global routing to judge, since the placer's own estimate kept reverting on the macro channels
global_placement -skip_io -density $::env(PLACE_DENSITY)
if {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne ""} {
    # another revision's pins (copy_pins.tcl), so that the cells below are placed for the pins it ships with
    source flow/copy_pins.tcl
} else {
    source flow/pins.tcl
}
# PLACE_ROUTABILITY = 1 spreads the cells where the placer's own global route finds congestion: placed without it, the
# highlight revision overflowed the band below the falloff table in global route (run trial-04)
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) -timing_driven {*}$routability
global_connect

write_db $::env(OUTPUT_ODB)
