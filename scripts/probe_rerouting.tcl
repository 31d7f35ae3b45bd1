# repair_rerouting (flow/hold.tcl, or the file in HOLD_TCL) on a real global route whose pins and route part ways, as
# in the base of run clean-07: ORFS's example design gcd, routed by the flow of $FLOW_HOME (PROBE_ODB, PROBE_SDC), has
# every wire taken out, a full global route and a detailed route; then one load of a net moves 30 um while the router
# is not listening, so that the next incremental start reads the load's new grid cell and keeps the net's old route.
# The repair is the resizer's rebuffering of that net's driver, which builds its tree from the global route. Prints
# "probe: PASS" when the first rebuffering stops with RSZ-0074 naming the net, repair_rerouting reports the moved load
# off the route, routes the net again and the rebuffering then returns, and when the round's report of stale routes
# (stale_routes) names the moved load and only nets of the moved cell; anything else prints "probe: FAIL" and exits 1.
proc fail {text} {
    puts "probe: FAIL: $text"
    exit 1
}
source flow/netstate.tcl
source [expr {[info exists ::env(HOLD_TCL)] ? $::env(HOLD_TCL) : "flow/hold.tcl"}]
read_db $::env(PROBE_ODB)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_sdc $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_global_routing_layer_adjustment Metal2-Metal5 0.05
set_routing_layers -signal Metal2-Metal5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
global_route
detailed_route -verbose 0
detailed_placement

# the first signal net with a driver and at least three loads on cells; its last load moves
set net NULL
foreach candidate [$block getNets] {
    if {[$candidate isSpecial] || [$candidate getSigType] ne "SIGNAL" || [llength [$candidate getBTerms]]} continue
    if {[llength [$candidate getITerms]] >= 4} {
        set net $candidate
        break
    }
}
if {$net eq "NULL"} {
    fail "no net with four pins"
}
set driver ""
set moved ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    } else {
        set moved [$iterm getInst]
        set moved_pin [string map {\\ {}} [$moved getName]/[[$iterm getMTerm] getName]]
    }
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 30 * [$block getDbUnitsPerMicron]}] $y
puts "probe: net [$net getName], [$moved getName] moved by 30 um unseen by the router"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS)/probe.spef
read_spef $::env(REPORTS)/probe.spef
global_route -start_incremental
repair_design
# as repair_timing sets it on a routed design, so that rebuffering reads the global routes
est::set_parasitics_src detailed_routing

# the round's report of stale routes names the moved load's net, and only nets of the moved cell
set stale [stale_routes $::env(REPORTS)/probe]
set moved_nets [lmap iterm [$moved getITerms] {
    expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" ? [continue] : [[$iterm getNet] getName]}
}]
puts "probe: stale routes: $stale"
if {![dict exists $stale [$net getName]] || [lsearch -exact [dict get $stale [$net getName]] $moved_pin] < 0} {
    fail "the stale routes do not name $moved_pin on [$net getName]"
}
foreach name [dict keys $stale] {
    if {[lsearch -exact $moved_nets $name] < 0} {
        fail "the stale routes name $name, which is no net of the moved cell"
    }
}
puts "probe: the stale routes name the moved load, and only nets of the moved cell"

set ::round_rerouted 0
set ::round_renewed {}
set ::round_held {}
set ::round_guides {}
set ::rerouting_notes {}
if {[catch {repair_rerouting $::env(REPORTS)/probe rsz::rebuffer_net $driver} message]} {
    fail "repair_rerouting ended with '$message'"
}
set notes [join $::rerouting_notes \n]
set name [$net getName]
foreach {text what} [list \
    "RSZ-0074 in rsz::rebuffer_net on $name: pins off its global route: $moved_pin" \
        "the first rebuffering stops with RSZ-0074 on the net, with the moved load off its route" \
    "RSZ-0074 in rsz::rebuffer_net on $name: routed again with $moved_pin taken off and put back" \
        "the net is routed again with the moved load taken off and put back" \
    "$name after the route: pins off its global route: none" "no pin is off the new route"] {
    if {[lsearch -exact $::rerouting_notes $text] < 0} {
        fail "$what: '$text' is not among the notes:\n$notes"
    }
    puts "probe: $what"
}
if {[llength $::rerouting_notes] != 3} {
    fail "three notes expected:\n$notes"
}
if {$::round_renewed ne [list [$net getName]] || $::round_held ne {}} {
    fail "nets routed again '$::round_renewed', nets held '$::round_held'"
}
puts "probe: PASS"
