# MODE=route SPEF_STEM=STEM or MODE=groute, INPUT_ODB=DB OUT=FILE [ENDPOINTS=FILE] openroad -exit -no_init scripts/path_wires.tcl
# The worst setup paths at slow, with each stage's driver, fanout and arrival: on a routed database with its extracted
# SPEF, or on a global-routed one routed globally again with the flow's settings, where each net's guides are summed
# by layer. ENDPOINTS names the endpoints to report; without it the 20 worst are reported and written to OUT.ends.
set ::clock_tree_built 1
source flow/open.tcl
source flow/clocks.tcl
source flow/extract.tcl
source flow/global.tcl
set_propagated_clock [all_clocks]

if {$::env(MODE) eq "route"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_STEM).$corner.spef
    }
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    route_globally analysis
    estimate_parasitics -global_routing
}
puts [timing_report]

# paths
if {[info exists ::env(ENDPOINTS)]} {
    set ends [split [string trim [exec cat $::env(ENDPOINTS)]] \n]
    set paths {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
        -sort_by_slack] {
        if {[get_full_name [get_property $path endpoint]] in $ends} {
            lappend paths $path
        }
    }
} else {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    set text [open $::env(OUT).ends w]
    puts $text [join [lmap path $paths {get_full_name [get_property $path endpoint]}] \n]
    close $text
}

# stages
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $::env(OUT) w]
foreach path $paths {
    puts $out [format "PATH %s slack %.3f start %s" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set dbnet [sta::sta_to_db_net $net]
        set lengths [dict create]
        if {$::env(MODE) eq "route"} {
            set box [$dbnet getTermBBox]
            dict set lengths hpwl [expr {[$box dx] + [$box dy]}]
        } else {
            foreach guide [$dbnet getGuides] {
                set box [$guide getBox]
                dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
            }
        }
        set wires [lmap {layer length} $lengths {format "%s %.0f" $layer [expr {$length / double($dbu)}]}]
        puts $out [format "  %-50s %-18s fo %2d arr %.3f  %s" [get_full_name $pin] \
            [get_property [get_cells -of_objects $pin] ref_name] [llength [get_pins -of_objects $net -filter "direction==input"]] \
            [get_property $point arrival] [join $wires ", "]]
    }
}
close $out
