source flow/open.tcl
source flow/macros.tcl

# cells without the pins, then the pins beside the logic that they serve, then cells again; congestion is
# left to global routing to judge, since the placer's own estimate kept reverting on the macro channels
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl
global_placement -density $::env(PLACE_DENSITY) -timing_driven
global_connect

write_db $::env(OUTPUT_ODB)
