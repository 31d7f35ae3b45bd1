# The aclk root pads chosen again on the global routes of the clock trees, whose wires run longer than the tree
# stage's estimates: clk's mean insertion grew 0.5 ns past aclk's between the tree stage and global route in route-08.
# The choice runs in a session of its own, since replace_cell after estimate_parasitics leaves parasitics that repair
# refuses (EST-0104); the global-route stage then routes the design again with the pads in place.
set ::clock_tree_built 1
source flow/open.tcl
source flow/clocks.tcl
source flow/extract.tcl
source flow/global.tcl
source flow/balance.tcl

set_propagated_clock [all_clocks]
set obstructions [route_globally pads]
estimate_parasitics -global_routing
set routed_clocks [clock_report]
puts "clock trees on the global routes\n$routed_clocks"
# the legalizer places the cells that insert_buffer adds, and its grid is built by a first detailed placement
detailed_placement
balance_clock_tree
detailed_placement

# The balance moves clk's mean later, so pads go in at the aclk root while aclk's mean is more than the tolerance
# ahead of clk's at slow, and then each pad's cell is chosen again at both corners.
proc aclk_lead {} {
    return [expr {[crossing_mean clk slow] - [crossing_mean aclk slow]}]
}
set block [ord::get_db_block]
set pad_count [llength [lsearch -all [lmap inst [$block getInsts] {string match aclk_pad_* [$inst getName]}] 1]]
while {[aclk_lead] > $::env(CLOCK_MATCH_TOLERANCE) && $pad_count < $::env(CLOCK_PAD_LIMIT)} {
    set loads [get_pins -of_objects [get_nets aclk] -filter "direction==input"]
    lassign [[sta::sta_to_db_inst [[lindex $loads 0] instance]] getLocation] x y
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -load_pins $loads -buffer_cell [lindex $::env(CLOCK_PAD_CELLS) 0] -buffer_name aclk_pad_ \
        -net_name aclk_pad_net_ -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr pad_count
    puts [format "aclk pad added, %d in all: clk - aclk %.3f ns at slow" $pad_count [aclk_lead]]
}
choose_aclk_pads
detailed_placement
set report [open $::env(REPORTS)/pads.rpt w]
puts $report "clock trees on the global routes\n$routed_clocks\n"
puts $report "clock trees on the global routes, clk balanced and pads chosen again\n[clock_report]"
close $report
puts [exec cat $::env(REPORTS)/pads.rpt]

# the blockages were for the global router alone, and the global-route stage adds its own
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
write_db $::env(OUTPUT_ODB)
