set ::clock_tree_built 1
source flow/open.tcl
source flow/clocks.tcl
source flow/extract.tcl
source flow/global.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder [file dirname $::env(OUTPUT_ODB)]

# Incremental global route has no rip-up rounds of its own, and after repair in route-11 it left two overflowing edges;
# the design is then routed globally again in full, which has them.
proc end_incremental_route {} {
    if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS)/groute_congestion.rpt} message]} {
        puts "incremental global route left overflow ($message): every net routed again"
        if {[catch {global_route -congestion_report_file $::env(REPORTS)/groute_congestion.rpt -verbose} message]} {
            write_db [file dirname $::env(OUTPUT_ODB)]/groute_failed.odb
            puts "global route overflows ($message): see $::env(REPORTS)/groute_congestion.rpt"
            exit 1
        }
    }
}

route_globally groute
estimate_parasitics -global_routing
set before_repair "clock trees\n[clock_report]\n\ntiming\n[timing_report]"
puts "global route, before repair\n$before_repair"

# Repair on the global routes, which see the nets that run round the macro rows. Those nets run long on Metal5, whose
# capacitance the platform's figure puts at half of what extraction finds there, so slew and capacitance are repaired
# with a margin. The resizer routes the nets that it changes again, and the incremental global route takes the ones
# that legalisation moves. The aclk pads were chosen on these global routes by the pad stage (flow/pads.tcl).
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
end_incremental_route
estimate_parasitics -global_routing
puts "after repair_design\n[timing_report]"

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
end_incremental_route
estimate_parasitics -global_routing
check_placement -verbose
set after_repair "clock trees\n[clock_report]\n\ntiming\n[timing_report]"

# antennas by the global routes, with a margin on the ratio for the detailed routes that differ from them
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

# plain fill ahead of detailed routing, so that the router sees it
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(OUTPUT_ODB)

set report [open $::env(REPORTS)/groute.rpt w]
puts $report "global route, before repair\n$before_repair\n"
puts $report "global route, after repair\n$after_repair"
close $report
puts [exec cat $::env(REPORTS)/groute.rpt]
