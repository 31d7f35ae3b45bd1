set ::clock_tree_built 1
source flow/open.tcl
source flow/clocks.tcl
source flow/extract.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder [file dirname $::env(OUTPUT_ODB)]

# The clock pins stand one track from their neighbours, where the doubled spacing of the tree's root rule cannot
# be met, so the two port nets route with the default rule.
foreach port {clk aclk} {
    [[$block findBTerm $port] getNet] setNonDefaultRule NULL
}

# The SRAM obstructions leave short pieces of Metal2 and Metal4 track free over the macros, which the global router
# strings into crossings that the detailed router cannot use, so nets across a macro row were estimated at a third of
# their routed length. Each macro is blocked on Metal2 to Metal4 except along its pin edge.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_y ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin_y [[$iterm getBBox] yMin]
        break
    }
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y0 [expr {[$box yMin] + $margin}]
        set y1 [$box yMax]
    } else {
        set y0 [$box yMin]
        set y1 [expr {[$box yMax] - $margin}]
    }
    foreach layer {Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    }
}

# each corner's estimates with its own capacitance, as sign-off extracts them
corner_layer_rc

# Metal2 and Metal3 keep most of their tracks back, which moves wiring up to Metal4 and Metal5 and shortens the
# detailed route.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_report_file $::env(REPORTS)/groute_congestion.rpt -verbose} message]} {
    write_db $folder/5_1_groute_failed.odb
    puts "global route overflows ($message): see $::env(REPORTS)/groute_congestion.rpt"
    exit 1
}
estimate_parasitics -global_routing
set before_repair "clock trees\n[clock_report]\n\ntiming\n[timing_report]"
puts "global route, before repair\n$before_repair"

# Repair on the global routes, which see the nets that run round the macro rows. Those nets run long on Metal5, whose
# capacitance the platform's figure puts at half of what extraction finds there, so slew and capacitance are repaired
# with a margin. The resizer routes the nets that
# it changes again, and the incremental global route takes the ones that legalisation moves. The aclk pads stay as
# the tree stage chose them, since the global routes put the clk tree 0.3 to 0.5 ns later than extraction does.
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/groute_congestion.rpt
estimate_parasitics -global_routing
puts "after repair_design\n[timing_report]"

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/groute_congestion.rpt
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
