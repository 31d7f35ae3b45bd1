set ::clock_tree_built 1
source flow/open.tcl
source flow/clocks.tcl
source flow/macros.tcl
source flow/extract.tcl
source flow/global.tcl
source flow/netstate.tcl
source flow/hold.tcl
source flow/pad_pairs.tcl
source flow/late_clocks.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder [file dirname $::env(OUTPUT_ODB)]
rename_shadowed_nets

# timing on the routed wires, each corner with its own capacitance
extract_corners $folder/5_3_eco_routed
set routed_timing [timing_report]
set routed_clocks [clock_report]
puts "routed, before the ECO\n$routed_timing"

# hold cells that the routes no longer need go first (hold.tcl); every wire is routed again below
set recovered [recover_hold_cells]

# Clock nets that cross the spine carry several times the wire that the tree builder saw, and the slew at their sink
# clock pins can pass sign-off's limit. Their driver first takes the strongest buffer of the ladder; sinks still over
# the limit then get a buffer of their own at their centre, which drives them over short wire.
proc clock_sink_slews {} {
    set over [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $::env(CLOCK_SLEW_ECO)} {
            set net [get_nets -of_objects $pin]
            dict lappend over [get_full_name $net] $pin
        }
    }
    return $over
}

proc strengthen_clock_nets {} {
    set ladder $::env(CLOCK_BUFFER_LADDER)
    set strongest [lindex $ladder end]
    set swapped 0
    dict for {net pins} [clock_sink_slews] {
        set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[lsearch -exact $ladder $master] >= 0 && $master ne $strongest} {
            replace_cell [get_full_name $cell] $strongest
            incr swapped
        }
    }
    set split 0
    dict for {net pins} [clock_sink_slews] {
        set xs 0
        set ys 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            incr xs $x
            incr ys $y
        }
        set n [llength $pins]
        insert_buffer -load_pins $pins -buffer_cell [lindex $ladder end-1] -buffer_name clock_split \
            -net_name clock_split -location [list [microns [expr {$xs / $n}]] [microns [expr {$ys / $n}]]]
        incr split
    }
    puts "clock nets: $swapped drivers strengthened, $split sink groups given a buffer of their own"
    return [expr {$swapped + $split}]
}

# The SDC's port budgets count from each clock's mean arrival at its registers, and sign-off holds the registers on
# port paths near that mean. Paths are traced through every arc, case analysis aside, so that the shift mode's reset
# bypass counts too. Each port register further than CLOCK_PORT_EARLY ns ahead of its clock's mean at the slow corner
# gets a buffer on its clock pin, and so does each register on a port path of the functional arcs alone further than
# CLOCK_PORT_EARLY_FUNC ns ahead, since sign-off holds those within 0.5 ns: in the base of run repair-02 the register
# of vout_g[1] stood 0.511 ns ahead of the clk mean.
proc port_register_offsets {{bound {}}} {
    if {![dict size $bound]} {
        set bound [port_register_bounds]
    }
    # {clock pin, its clock, its register's bound, its arrival less the clock's mean at slow}
    set found {}
    foreach clock {clk aclk} {
        set mean [clock_mean $clock slow]
        foreach name [dict keys $bound] {
            set pin [get_pins -quiet $name/CLK]
            if {$pin eq ""} continue
            set arrival [clock_pin_arrival $pin $clock]
            if {$arrival eq ""} continue
            lappend found [list $pin $clock [dict get $bound $name] [expr {$arrival - $mean}]]
        }
    }
    return $found
}

# the port registers by name, each with its bound in ns
proc port_register_bounds {} {
    # the clocks, and the scan controls that both sign-off modes hold by case analysis, start no port path
    set skipped {clk aclk scan_en scan_mode}
    set bound [dict create]
    foreach {arcs limit} [list all $::env(CLOCK_PORT_EARLY) enabled $::env(CLOCK_PORT_EARLY_FUNC)] {
        set registers {}
        foreach port [all_inputs] {
            if {[get_full_name $port] in $skipped} continue
            foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells -trace_arcs $arcs] {
                lappend registers [get_full_name $cell]
            }
        }
        foreach port [all_outputs] {
            foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells -trace_arcs $arcs] {
                lappend registers [get_full_name $cell]
            }
        }
        foreach name $registers {
            dict set bound $name $limit
        }
    }
    return $bound
}

# a clock pin's arrival of the clock at slow in ns, or "" where that clock does not reach it
proc clock_pin_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        return ""
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrivals $clock slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

proc delay_early_port_registers {} {
    set early_pins {}
    foreach entry [port_register_offsets] {
        lassign $entry pin clock limit offset
        if {-$offset > $limit} {
            lappend early_pins $pin
            puts [format "%s: %.3f ns ahead of the %s mean" [get_full_name [$pin instance]] [expr {-$offset}] $clock]
        }
    }
    # a few branches are mended here; many registers that early would mean a tree to build again
    if {[llength $early_pins] > $::env(CLOCK_PORT_MAX)} {
        error [format "%d port registers are further ahead of their clock's mean than their bound, more than %s" \
            [llength $early_pins] $::env(CLOCK_PORT_MAX)]
    }
    foreach pin $early_pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_PORT_DELAY_CELL) -buffer_name clock_port \
            -net_name clock_port -location [list [microns $x] [microns $y]]
    }
    puts "port registers: [llength $early_pins] clock pins buffered"
    return [llength $early_pins]
}

# A port register later than its bound after its clock's mean takes its clock from an earlier net of its own branch:
# the net ahead of its leaf buffer, or further up, the first with fewer loads than the Liberty fanout limit whose
# arrival leaves the register within its bound on both sides, or else a stronger cell for its leaf buffer. In the base
# of run repair-04 the active set's mesh_last_row[1], under the frame clock gate, stood 0.629 ns after the clk mean at
# slow in shift, where sign-off holds port registers within 0.6 ns. The moved pins' nets are timed on placement
# estimates until the next route. Only where CLOCK_PORT_LATE_MOVE is 1.
proc hasten_late_port_registers {} {
    if {!$::env(CLOCK_PORT_LATE_MOVE)} {
        return 0
    }
    set fanout_limit 8
    set moved 0
    set late {}
    set bounds [port_register_bounds]
    # the worst excess over the bound of any port register, on either side of its clock's mean
    set excess {{bounds} {
        set worst -Inf
        foreach entry [port_register_offsets $bounds] {
            set worst [expr {max($worst, abs([lindex $entry 3]) - [lindex $entry 2])}]
        }
        return $worst
    }}
    set before [apply $excess $bounds]
    foreach entry [port_register_offsets $bounds] {
        if {[lindex $entry 3] > [lindex $entry 2]} {
            lappend late $entry
        }
    }
    # a few registers are mended here; a whole branch that late is the tree's
    if {[llength $late] > $::env(CLOCK_PORT_MAX)} {
        puts "late port registers: [llength $late], more than $::env(CLOCK_PORT_MAX); none moved"
        return 0
    }
    foreach entry $late {
        lassign $entry pin clock limit offset
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [$iterm getNet]
        set chosen ""
        set net $leaf
        for {set level 0} {$level < 4} {incr level} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {$loads >= $fanout_limit} continue
            $iterm disconnect
            $iterm connect $net
            est::estimate_parasitic_net [get_nets [$leaf getName]]
            est::estimate_parasitic_net [get_nets [$net getName]]
            set mean [clock_mean $clock slow]
            set now [clock_pin_arrival $pin $clock]
            if {$now ne "" && abs($now - $mean) <= $limit && [apply $excess $bounds] <= max($before, 0)} {
                set chosen [$net getName]
                break
            }
            $iterm disconnect
            $iterm connect $leaf
            est::estimate_parasitic_net [get_nets [$leaf getName]]
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
        # else its leaf buffer takes the stronger cells of CLOCK_BUFFER_LADDER in turn, which bring its loads earlier
        set driver ""
        foreach other [$leaf getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$chosen eq "" && $driver ne ""} {
            set ladder $::env(CLOCK_BUFFER_LADDER)
            set kept [[$driver getMaster] getName]
            set step [lsearch -exact $ladder $kept]
            while {$step >= 0 && $step < [llength $ladder] - 1} {
                incr step
                replace_cell [$driver getName] [lindex $ladder $step]
                set mean [clock_mean $clock slow]
                set now [clock_pin_arrival $pin $clock]
                if {$now ne "" && abs($now - $mean) <= $limit && [apply $excess $bounds] <= max($before, 0)} {
                    set chosen "[$leaf getName] by [lindex $ladder $step]"
                    break
                }
            }
            if {$chosen eq ""} {
                replace_cell [$driver getName] $kept
            }
        }
        if {$chosen eq ""} {
            puts [format "%s: %.3f ns after the %s mean, no earlier net or stronger leaf of its branch within reach" \
                [get_full_name [$pin instance]] $offset $clock]
        } else {
            puts [format "%s: %.3f ns after the %s mean, clock taken from %s" [get_full_name [$pin instance]] $offset \
                $clock $chosen]
            incr moved
        }
    }
    puts [format "late port registers: %d of %d given an earlier clock net or a stronger leaf buffer; worst excess over the bound %.3f to %.3f ns" \
        $moved [llength $late] $before [apply $excess $bounds]]
    return $moved
}

# The reset ports reach the first stage of their synchronizers through one input buffer. Functional timing bounds
# only their arrival there (the hold check is false in func), but shift holds that stage's D pin against the tester's
# 0 ns input delay, where sign-off measured aresetn at -0.029 ns of hold at fast (route-12). Each first-stage D pin
# behind a reset port gets RESET_HOLD_DELAY_CELL, which the functional bound of one clk period easily takes.
proc delay_reset_synchronizers {} {
    set ports [get_ports {rst_n aresetn}]
    set delayed 0
    foreach pin [get_pins {u_core_reset.stage*/D u_bus_reset.stage*/D}] {
        set from_port 0
        foreach start [get_fanin -to $pin -flat -startpoints_only] {
            if {[get_full_name $start] in {rst_n aresetn}} {
                set from_port 1
            }
        }
        if {!$from_port} continue
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        insert_buffer -load_pins $pin -buffer_cell $::env(RESET_HOLD_DELAY_CELL) -buffer_name reset_hold \
            -net_name reset_hold -location [list [microns $x] [microns $y]]
        puts "reset synchronizer: [get_full_name $pin] given $::env(RESET_HOLD_DELAY_CELL)"
        incr delayed
    }
    if {$delayed != [llength $ports]} {
        error "found $delayed synchronizer first stages behind the [llength $ports] reset ports"
    }
    return $delayed
}

# The key store's reads land in registers behind clock gates, whose branches came out of routing up to 1.1 ns ahead
# of the SRAM clock pins (route-09), while the paths into those SRAMs had over a nanosecond to spare. An SRAM whose
# read misses by more than SRAM_READ_MARGIN moves its clock buffer's input to the clk tree net that brings the clock
# pin closest to the time that shares the read's and the inputs' slack evenly: a net of the ungated tree, with fewer
# loads than the Liberty fanout limit and a load pin within SRAM_TAP_REACH um of the buffer, whose arrival there
# stands for the arrival at the buffer.
proc clk_tree_nets {} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $found
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc rise_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

proc path_slack {args} {
    set paths [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1]
    if {![llength $paths]} {
        return Inf
    }
    return [get_property [lindex $paths 0] slack]
}

proc retime_sram_clocks {} {
    set block [ord::get_db_block]
    set reach [expr {$::env(SRAM_TAP_REACH) * [$block getDbUnitsPerMicron]}]
    set fanout_limit 8
    set tree [clk_tree_nets]
    set moves {}
    set touched {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set read [path_slack -from [get_cells $name]]
        set input [path_slack -to [get_cells $name]]
        if {$read >= $::env(SRAM_READ_MARGIN) || $input == Inf} continue
        set shift [expr {($input - $read) / 2}]
        set clock_iterm [$inst findITerm A_CLK]
        set buffer ""
        foreach iterm [[$clock_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            error "$name/A_CLK is not driven by a buffer of its own"
        }
        set input_iterm [$buffer findITerm A]
        set parent [$input_iterm getNet]
        set now [rise_arrival [iterm_pin $input_iterm]]
        set wanted [expr {$now - $shift}]
        lassign [$buffer getLocation] x y
        set best ""
        set best_error Inf
        foreach net $tree {
            if {$net eq $parent} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] >= $fanout_limit} continue
            set nearest ""
            set distance Inf
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] load_x load_y
                set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
                if {$length < $distance} {
                    set distance $length
                    set nearest $iterm
                }
            }
            if {$nearest eq "" || $distance > $reach} continue
            set error [expr {abs([rise_arrival [iterm_pin $nearest]] - $wanted)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
        }
        if {$best eq "" || $best_error >= abs($shift)} {
            puts [format "%s: read slack %.3f ns, inputs %.3f ns; no earlier tap within reach" $name $read $input]
            continue
        }
        $input_iterm disconnect
        $input_iterm connect $best
        lappend moves $name [$best getName] $shift $best_error
        lappend touched [$best getName] [$parent getName]
    }
    # the nets that gained or lost a buffer get placement parasitics, as the aclk pads' nets do
    foreach net [lsort -unique $touched] {
        est::estimate_parasitic_net [get_nets $net]
    }
    sta::worst_slack_cmd max
    foreach {name net shift error} $moves {
        puts [format "%s: clock from %s, %.3f ns earlier wanted (error %.3f); now read slack %.3f ns, inputs %.3f ns" \
            $name $net $shift $error [path_slack -from [get_cells $name]] [path_slack -to [get_cells $name]]]
    }
    puts "SRAM clocks: [expr {[llength $moves] / 4}] taken from earlier nets"
    return [expr {[llength $moves] / 4}]
}

# Nets over the slew or capacitance limit on the extracted wires run round a macro row, and repair on extracted
# parasitics cannot buffer them (it sees no wire on a new net). Each such net is split by a buffer midway between
# its driver and the centre of its loads, which takes all the loads.
proc split_long_nets {} {
    set block [ord::get_db_block]
    set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators -digits 3 \
        -no_line_splits; sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        dict set nets [get_full_name $net] 1
    }
    set dbu [$block getDbUnitsPerMicron]
    set south_top [expr {round([lindex [band south_band] 1] * $dbu)}]
    set north_bottom [expr {round([lindex [band north_band] 0] * $dbu)}]
    set edge [expr {5 * $dbu}]
    set split 0
    set driven 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        # clock nets are the tree's, and mended above
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [regexp {^(clk|clock_|aclk_pad|sram_clock)} $name]} {
            continue
        }
        set driver ""
        set xs 0
        set ys 0
        set loads 0
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
                set driver_inst [$iterm getInst]
            } else {
                incr xs $x
                incr ys $y
                incr loads
            }
        }
        if {$driver eq "" || $loads == 0} continue
        set x [expr {([lindex $driver 0] + $xs / $loads) / 2}]
        set y [expr {([lindex $driver 1] + $ys / $loads) / 2}]
        # a midpoint under the spine macros moves to the nearer band edge
        if {$y > $south_top && $y < $north_bottom} {
            set y [expr {$y - $south_top < $north_bottom - $y ? $south_top - $edge : $north_bottom + $edge}]
        }
        # A small logic driver gets a strong buffer beside it first, which then drives the wire to the split: in
        # route-09 two split nets still broke the slew limit on their first half. insert_buffer leaves the loads on
        # the named net, so the buffer beside the driver goes in first and the split after it.
        if {[lsearch -exact $::env(HEAVY_STRONG_BUFFERS) [[$driver_inst getMaster] getName]] < 0} {
            lassign $driver driver_x driver_y
            insert_buffer -net [get_nets $name] -buffer_cell $::env(HEAVY_NET_BUFFER) -buffer_name split_drive \
                -net_name split_drive -location [list [microns $driver_x] [microns $driver_y]]
            incr driven
        }
        insert_buffer -net [get_nets $name] -buffer_cell $::env(HEAVY_NET_BUFFER) -buffer_name split \
            -net_name split -location [list [microns $x] [microns $y]]
        incr split
    }
    puts "long nets: $split split, $driven given a strong driver, of [dict size $nets] over the slew or capacitance limit"
    return $split
}

remove_fillers
set places [snapshot]
set nets [connections]

# Every net is routed globally again after the changes, and the detailed router then takes its guides for all of
# them: without the stages' layer adjustments, Metal3 was crowded and its first pass left 544,651 violations.
global_route_settings

strengthen_clock_nets
delay_early_port_registers
delay_reset_synchronizers
choose_aclk_pads
split_long_nets
delay_gate_clocks
hasten_late_port_registers

# Nets that cross the spine under a macro row run round its end or through a gap, several times the length that
# placement saw, and their small drivers fail setup by up to 4.5 ns. Each such driver on a failing path gets a strong
# buffer beside it, and a weak buffer on one is replaced by the strong one, since repair reads the extracted
# parasitics and can only resize cells on them. In route-09 repair stopped on the SRAM reads, which no resizing mends,
# and left the core reset's chains of sg13g2_buf_1 as placement had built them. The global routes of a routed
# database are incomplete (RSZ-0074), so repair cannot work on their estimates either.
set ::heavy [dict create]
proc buffer_heavy_drivers {} {
    for {set round 0} {$round < 3} {incr round} {
        set paths [sta::redirect_string_begin; report_checks -path_delay max -corner slow -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max 0 -fields {cap} -digits 3; sta::redirect_string_end]
        set added 0
        foreach line [split $paths \n] {
            if {![regexp {^\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+ [v^] (\S+/\S+) \((\S+)\)} $line - load pin cell]} continue
            if {$load < $::env(HEAVY_NET_LOAD) || [dict exists $::heavy $pin]} continue
            set driver [get_pins $pin]
            # a weak buffer takes the strong one's place; a strong one is left
            if {[string match sg13g2_buf_* $cell]} {
                if {[lsearch -exact $::env(HEAVY_WEAK_BUFFERS) $cell] >= 0} {
                    replace_cell [get_full_name [$driver instance]] $::env(HEAVY_NET_BUFFER)
                    dict set ::heavy $pin $cell
                    incr added
                }
                continue
            }
            lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
            insert_buffer -net [get_nets -of_objects $driver] -buffer_cell $::env(HEAVY_NET_BUFFER) \
                -buffer_name heavy -net_name heavy -location [list [microns $x] [microns $y]]
            dict set ::heavy $pin $cell
            incr added
        }
        puts [format "heavy nets, round %d: %d buffered, slow setup WNS %.3f ns" $round $added \
            [sta::worst_slack -max -corner slow]]
        if {!$added} break
    }
}

# The SRAM clocks move once the heavy drivers have mended the paths into the SRAMs, since the inputs' slack sets how
# far each clock may move; the drivers on paths that the move made fail are then buffered in turn.
buffer_heavy_drivers
retime_sram_clocks
buffer_heavy_drivers

# Each repair on the routed design keeps ECO_SETUP_MARGIN of setup slack for the detailed route that follows it: in
# the highlight's run clean-05 every round repaired its worst paths to zero slack on the estimates of its new nets,
# and each route then took back 0.45, 0.08 and 0.13 ns.
repair_design
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set repaired_timing [timing_report]
puts "after repair, on the routed parasitics of unchanged nets\n$repaired_timing"
detailed_placement
check_placement -verbose

# instances that the ECO added, moved or resized
set changed_insts [changed_instances $places]
set changed_nets 0
dict for {name pins} [connections] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
        incr changed_nets
    }
}

# The clock pins stand one track from their neighbours, where the doubled spacing of the tree's root rule cannot
# be met, so the two port nets route with the default rule.
foreach port {clk aclk} {
    [[$block findBTerm $port] getNet] setNonDefaultRule NULL
}

# The global route gives every net new guides. Read against old wires that leave them, the detailed
# router's first pass left 544,578 violations, where the route stage's, from guides alone, left 28,521; so every
# signal net loses its wires and is routed again from the new guides, as in the route stage. That also clears the
# router's own off-grid SRAM pin stubs, which it cannot read back (DRT-1010).
#
# Clock nets are routed again too. Kept, in a run of route-10, their wires left the detailed router 46,402, 36,333 and
# 34,880 violations in its first three passes (Metal2 spacing and minimum area, shorts on Metal2 to Metal5), against
# 22,688, 10,293 and 9,466 with every wire gone. The clock arrivals therefore move with the new routes, and the final
# stage measures them again.
#
# The nets that the repair named after their cell are renamed now, while they have no wires: renamed once routed, in
# a run of route-13, one of them stopped the second detailed route with a broken connection (DRT-0206).
rename_shadowed_nets
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts [format "ECO: %d instances added, moved or resized, %d nets changed, %d nets to route again" \
    [llength $changed_insts] $changed_nets $destroyed]

# plain fill ahead of the detailed route, as in the global-route stage
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
# A full global route, as in the global-route stage, since every wire is gone. In the base of run repair-01 the
# incremental global route stopped on congestion (GRT-0232) and a full route converged; with the incremental router
# left open by its failure, each antenna round after the detailed route then routed all 71,473 nets again and the
# detailed router started from 89,333 violations, while the antenna violations grew from 74 to 201 (run repair-02).
if {[catch {global_route -congestion_report_file $::env(REPORTS)/eco_congestion.rpt -verbose} message]} {
    write_db $folder/eco_groute_failed.odb
    puts "global route overflows ($message): see $::env(REPORTS)/eco_congestion.rpt"
    exit 1
}

set round [route_in_detail]

set on_routes [repair_on_routes $folder/5_3_eco_rerouted]
set second_round [route_in_detail]

# ECO_ROUNDS past two repeats the repair on the extracted routes, and ahead of it chooses the aclk pads again, mends
# the clock sinks over the slew limit and delays failing capture leaves on them (repair_on_routes). In the
# highlight revision the second detailed route took the decimator's paths into the shadow unit from +0.002 ns on the
# estimates to -0.303 ns extracted, and the pads chosen before the ECO's own route left aclk 0.165 ns ahead of clk
# (run clean-04).
#
# Only the third round changes the clocks; a fourth and later rounds repair on the routes alone. A clock net that a
# round changes is timed on its old wires until its own route: in route-16 the last round's slew mending split a sink
# off a tree net, whose new route brought the launch leaf of the shadow unit's read address 0.106 ns earlier at fast,
# and hold at four key store address pins went from +0.081 ns on the old wires to -0.031 ns at sign-off. A round
# after it times every clock net on its extracted route.
set further {}
for {set repair 3} {$repair <= $::env(ECO_ROUNDS)} {incr repair} {
    set result [repair_on_routes $folder/5_3_eco_round$repair [expr {$repair == 3}]]
    set antenna_rounds [route_in_detail]
    lappend further "repair $repair\n$result\nantenna repair rounds after its detailed route: $antenna_rounds"
}

set violations 0
if {[file exists $::env(REPORTS)/eco_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [exec cat $::env(REPORTS)/eco_drc.rpt]]]
}
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt]
set report [open $::env(REPORTS)/eco.rpt w]
puts $report "routed, before the ECO\n$routed_timing\n\n$routed_clocks\n"
puts $report "$recovered\n"
puts $report "after repair, on the routed parasitics of unchanged nets\n$repaired_timing\n"
puts $report "ECO: [llength $changed_insts] instances added, moved or resized, $changed_nets nets changed"
puts $report "antenna repair rounds after the detailed route: $round"
puts $report "\n$on_routes\nantenna repair rounds after the second detailed route: $second_round"
foreach text $further {
    puts $report "\n$text"
}
puts $report "detailed route after the ECO: $violations violations, $antennas nets that break the antenna rules"
close $report
puts [exec cat $::env(REPORTS)/eco.rpt]

if {$violations || ![design_is_routed]} {
    write_db $folder/5_3_eco_failed.odb
    puts "the ECO's detailed route left $violations violations: see $::env(REPORTS)/eco_drc.rpt"
    exit 1
}
write_db $::env(OUTPUT_ODB)
