# repair_rerouting (flow/hold.tcl, or the file in HOLD_TCL) on a real global route whose pins and route part ways, as in
# the base of run clean-07: ORFS's example design gcd, routed by the flow of $FLOW_HOME (PROBE_ODB, PROBE_SDC), has
# every wire taken out, a full global route, a detailed route and an extraction; then one load of a net moves 40 um
# beyond the net's other cells while the router is not listening, so that the next incremental start reads the load's
# new grid cell and keeps the net's old route. The repair is the resizer's rebuffering of that net's driver, which
# builds its tree from the global route. Prints "probe: PASS" when the round's report of stale routes (stale_routes)
# names the moved load and only nets of the moved cell, the first rebuffering stops with RSZ-0074 naming the net,
# repair_rerouting reports the moved load off the route and routes the net again, the net then keeps its extracted
# parasitics (the same arrival and slew at each load) and no pin is off its route, and the rebuffering returns;
# anything else prints "probe: FAIL" and exits 1.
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

# the first signal net with a driver and at least three loads, all on cells whose names the SPEF keeps as they are
set net NULL
foreach candidate [$block getNets] {
    if {[$candidate isSpecial] || [$candidate getSigType] ne "SIGNAL" || [llength [$candidate getBTerms]] ||
        [llength [$candidate getITerms]] < 4} continue
    set plain 1
    foreach iterm [$candidate getITerms] {
        if {![regexp {^[A-Za-z0-9_]+$} [[$iterm getInst] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
            set plain 0
        }
    }
    if {$plain} {
        set net $candidate
        break
    }
}
if {$net eq "NULL"} {
    fail "no net with four pins on plainly named cells"
}
set name [$net getName]
set driver ""
set loads {}
foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
        set driver $pin
    } else {
        set moved [$iterm getInst]
        set moved_pin $pin
        lappend loads $pin
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS)/probe.spef
read_spef $::env(REPORTS)/probe.spef
# the load's cell moves to 40 um beyond the net's other cells, so that its pin lies off the net's route
set xs {}
foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $moved} {
        lappend xs [lindex [[$iterm getInst] getLocation] 0]
    }
}
lassign [$moved getLocation] x y
set gap [expr {40 * [$block getDbUnitsPerMicron]}]
set to [expr {[tcl::mathfunc::max {*}$xs] + $gap}]
if {$to > [[$block getCoreArea] xMax] - $gap} {
    set to [expr {[tcl::mathfunc::min {*}$xs] - $gap}]
}
$moved setLocation $to $y
puts "probe: net $name, [$moved getName] moved from x $x to $to unseen by the router"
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
if {![dict exists $stale $name] || [lsearch -exact [dict get $stale $name] $moved_pin] < 0} {
    fail "the stale routes do not name $moved_pin on $name"
}
foreach stale_net [dict keys $stale] {
    if {[lsearch -exact $moved_nets $stale_net] < 0} {
        fail "the stale routes name $stale_net, which is no net of the moved cell"
    }
}
puts "probe: the stale routes name the moved load, and only nets of the moved cell"

# the arrival and slew at each load of the net, as each rebuffering starts; read as properties, since the retry copies
# the repair's messages and the timer's reports would open a second copy (UTL-0102)
proc timing_state {} {
    set state {}
    foreach pin $::loads {
        lappend state [list $pin [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] slew_max]]
    }
    return $state
}
set ::states {}
proc probe_repair {driver} {
    lappend ::states [timing_state]
    rsz::rebuffer_net [get_pins $driver]
}

set ::round_rerouted 0
set ::round_renewed {}
set ::round_held {}
set ::round_guides {}
set ::rerouting_notes {}
if {[catch {repair_rerouting $::env(REPORTS)/probe probe_repair $driver} message]} {
    fail "repair_rerouting ended with '$message'"
}
set notes [join $::rerouting_notes \n]
foreach {text what} [list \
    "RSZ-0074 in probe_repair on $name: pins off its global route: $moved_pin" \
        "the first rebuffering stops with RSZ-0074 on the net, with the moved load off its route" \
    "RSZ-0074 in probe_repair on $name: routed again with the cell of $moved_pin moved away and back" \
        "the net is routed again with the moved load's cell moved away and back" \
    "$name after the route: pins off its global route: none" "no pin is off the new route"] {
    if {[lsearch -exact $::rerouting_notes $text] < 0} {
        fail "$what: '$text' is not among the notes:\n$notes"
    }
    puts "probe: $what"
}
if {[llength $::rerouting_notes] != 3} {
    fail "three notes expected:\n$notes"
}
if {$::round_renewed ne [list $name] || $::round_held ne {}} {
    fail "nets routed again '$::round_renewed', nets held '$::round_held'"
}
lassign $::states before after
puts "probe: arrival and slew at each load before the new route: $before"
puts "probe: and after it: $after"
if {[llength $::states] != 2 || $before ne $after} {
    fail "the net's timing changed across the new route, so its extracted parasitics did: $::states"
}
puts "probe: the net keeps its extracted parasitics across the new route"
puts "probe: PASS"
