set corner $::env(CORNER)
set libraries [dict create slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES]
define_corners $corner
foreach lib $::env([dict get $libraries $corner]) {
    read_liberty -corner $corner $lib
}
read_db $::env(INPUT_ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(OUTPUT_LIB)

# insertion at the registers, for the chip's clock tree
source flow/clocks.tcl
foreach clock {clk aclk} {
    lassign [dict get [clock_insertion $clock] $corner] mean earliest latest
    puts [format "VIEWS %s %s insertion mean %.3f ns, min %.3f, max %.3f" $corner $clock $mean $earliest $latest]
}
