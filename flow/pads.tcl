# The aclk root pads chosen again on the global routes of the clock trees, whose wires run longer than the tree
# stage's estimates: clk's mean insertion grew 0.5 ns past aclk's between the tree stage and global route in route-08.
# The choice runs in a session of its own, since replace_cell after estimate_parasitics leaves parasitics that repair
# refuses (EST-0104); the global-route stage then routes the design again with the pads in place.
set ::clock_tree_built 1
source flow/open.tcl
source flow/clocks.tcl
source flow/extract.tcl
source flow/global.tcl

set_propagated_clock [all_clocks]
set obstructions [route_globally pads]
estimate_parasitics -global_routing
puts "clock trees on the global routes\n[clock_report]"
choose_aclk_pads
set report [open $::env(REPORTS)/pads.rpt w]
puts $report "clock trees on the global routes, pads chosen again\n[clock_report]"
close $report
puts [exec cat $::env(REPORTS)/pads.rpt]

# the blockages were for the global router alone, and the global-route stage adds its own
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
write_db $::env(OUTPUT_ODB)
