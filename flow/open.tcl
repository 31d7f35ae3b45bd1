# libraries by corner
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $::env(INPUT_ODB)

# the flow times shift paths too, so that they get hold repair
set ::scan_enable_free 1
read_sdc $::env(SDC_FILE)

# wire models and cell choice
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
