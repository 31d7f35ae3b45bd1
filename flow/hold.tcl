# The incremental global route has no rip-up rounds of its own. After the base's first ECO round of run repair-01
# had taken every wire out, it stopped on congestion (GRT-0232) where a full global route of the same design had
# converged, so the design is then routed globally again in full, as the global-route stage does.
proc end_incremental_route {stem} {
    set stem [file tail $stem]
    if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS)/${stem}_congestion.rpt} message]} {
        puts "incremental global route stopped ($message): every net routed again"
        if {[catch {global_route -congestion_report_file $::env(REPORTS)/${stem}_congestion.rpt -verbose} message]} {
            write_db [file dirname $::env(OUTPUT_ODB)]/${stem}_failed.odb
            puts "global route overflows ($message): see $::env(REPORTS)/${stem}_congestion.rpt"
            exit 1
        }
    }
}

# The pins of the global router's nets and their routes part ways on a routed design. Each start of an incremental
# route reads every pin's grid cell again from the detailed router's access points, which each detailed route may
# move, while the route of a net stays as it was made until a change to the net's own cells moves one of those grid
# cells against the ones that the change found. So a net that no round touches can keep a route that misses a pin,
# and repair_design or repair_timing stops with RSZ-0074 when it buffers that net along its route; in the base of run
# clean-07 the fourth round's setup repair stopped so on store_read_enable four times, each time after the changed
# nets were routed again, since that net was never among them. A repair that stops so on a net has the net routed
# again: a cell on it moves away, which the router reads as a change of the net's pins, the changed nets are routed,
# the cell moves back and they are routed again (renew_route), and the repair runs again from where it stopped. A second
# stop on a net whose route was made so holds the net from the repair (dont_touch), since its route was then not the
# cause. At most ::rerouting_runs such runs follow a repair. The error's text names the net only in the log, so the repair's
# messages are copied into ::repair_output as they are printed. Held nets are let go when the repair returns, and the
# round's summary names the nets routed again and the nets held. The guides of the nets that keep their wires are
# saved ahead of the first such route, since the round's end gives them back.
set ::rerouting_runs 8
proc repair_rerouting {stem args} {
    set held {}
    set renewed {}
    for {set retry 0} {1} {incr retry} {
        set ::repair_output ""
        set failed [catch {tee -variable ::repair_output $args} message options]
        if {!$failed || ![string match *RSZ-0074* $message] || $retry >= $::rerouting_runs} {
            foreach net $held {
                $net setDoNotTouch 0
            }
            if {$failed} {
                return -options $options $message
            }
            return
        }
        if {!$::round_rerouted} {
            set ::round_guides [save_guides]
        }
        incr ::round_rerouted
        set run ${stem}_rerouted$::round_rerouted
        set name ""
        set net NULL
        if {[regexp {RSZ-0074\][^\n]* and net '([^']+)'} $::repair_output -> name]} {
            set net [[ord::get_db_block] findNet $name]
        }
        if {$net eq "NULL"} {
            rerouting_note "RSZ-0074 in [lindex $args 0] names no net of the design ('$name'): the changed nets routed again"
        } elseif {[lsearch -exact $renewed $name] < 0} {
            set missed [route_gaps $net $run]
            rerouting_note "RSZ-0074 in [lindex $args 0] on $name: pins off its global route: [join_or_none $missed]"
            set load [renew_route $net $missed $run]
            lappend renewed $name
            lappend ::round_renewed $name
            rerouting_note "RSZ-0074 in [lindex $args 0] on $name: routed again with the cell of $load moved away and back"
        } elseif {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
            lappend ::round_held $name
            rerouting_note "RSZ-0074 in [lindex $args 0] on $name again after its new route: $name held from the repair"
        }
        end_incremental_route $run
        global_route -start_incremental
        if {$net ne "NULL" && [lsearch -exact $renewed $name] >= 0} {
            rerouting_note "$name after the route: pins off its global route: [join_or_none [route_gaps $net ${run}_after]]"
        }
    }
}

# what the retry did, printed and kept in ::rerouting_notes
proc rerouting_note {text} {
    puts $text
    lappend ::rerouting_notes $text
}

proc join_or_none {items} {
    return [expr {[llength $items] ? [join $items ", "] : "none"}]
}

# The pins of NET that no segment of its global route ends at, as the router holds them now: the router writes every
# net's pins (grid cell centres) and route segments to files under the reports, named after STEM, and this reads the
# net's own (read_route_gaps).
proc route_gaps {net stem} {
    set name [$net getName]
    set base $::env(REPORTS)/[file tail $stem]
    grt::write_segments $base.segments
    grt::write_pin_locations $base.pins
    set gaps [read_route_gaps $base [list $name]]
    set key [string map {\\ {}} $name]
    if {![dict exists $gaps $key]} {
        error "route_gaps: $name has no pins in $base.pins"
    }
    return [dict get $gaps $key]
}

# The nets whose global route misses a pin at the start of a round's incremental route, as a dictionary of net and
# pins off its route; each is listed in STEM_stale_routes.rpt under the reports. The router's files are deleted once
# read.
proc stale_routes {stem} {
    set base $::env(REPORTS)/[file tail $stem]_routes
    grt::write_segments $base.segments
    grt::write_pin_locations $base.pins
    set stale [dict filter [read_route_gaps $base] value ?*]
    file delete $base.segments $base.pins
    set report [open $::env(REPORTS)/[file tail $stem]_stale_routes.rpt w]
    puts $report "nets whose global route misses a pin at the round's start: [dict size $stale]"
    dict for {name pins} $stale {
        puts $report "$name: [join $pins {, }]"
    }
    close $report
    return $stale
}

# Reads the router's files BASE.segments and BASE.pins, for the nets in NAMES or for every net where NAMES is empty,
# and returns a dictionary of each such net that has pins and the pins that no segment of its route ends at. A pin
# between two segments' ends is off the route too, since the resizer builds its tree from the ends. A net with no
# segment misses every pin when its pins lie in more than one grid cell. Names are compared without backslashes. A
# line that reads as neither a segment nor a pin stops the ECO.
proc read_route_gaps {base {names {}}} {
    set every [expr {![llength $names]}]
    set wanted [dict create]
    foreach name $names {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set ends [dict create]
    set file [open $base.segments r]
    set net ""
    set pending ""
    set inside 0
    while {[gets $file line] >= 0} {
        if {$inside} {
            if {$line eq ")"} {
                set inside 0
            } elseif {$net ne ""} {
                if {![regexp {^(-?\d+) (-?\d+) \S+ (-?\d+) (-?\d+) \S+$} $line -> x0 y0 x1 y1]} {
                    close $file
                    error "route_gaps: unparsed segment of $net in $base.segments: $line"
                }
                dict set ends $net "$x0 $y0" 1
                dict set ends $net "$x1 $y1" 1
            }
        } elseif {$line eq "("} {
            if {$pending eq ""} {
                close $file
                error "route_gaps: a segment list with no net in $base.segments"
            }
            set inside 1
            set net [expr {$every || [dict exists $wanted $pending] ? $pending : ""}]
            set pending ""
        } elseif {$line ne ""} {
            set pending [string map {\\ {}} $line]
        }
    }
    close $file

    set gaps [dict create]
    set file [open $base.pins r]
    set count 0
    set net ""
    while {[gets $file line] >= 0} {
        if {$count == 0} {
            if {$line eq ""} continue
            if {![regexp {^(\S+) (\d+)$} $line -> name count]} {
                close $file
                error "route_gaps: unparsed net in $base.pins: $line"
            }
            set name [string map {\\ {}} $name]
            set net [expr {$every || [dict exists $wanted $name] ? $name : ""}]
            set places {}
            set pins_read {}
            set missed {}
            set net_ends [expr {$net ne "" && [dict exists $ends $net] ? [dict get $ends $net] : {}}]
            if {$count == 0 && $net ne ""} {
                dict set gaps $net {}
            }
            continue
        }
        if {![regexp {^(.+) (-?\d+) (-?\d+)$} $line -> pin x y]} {
            close $file
            error "route_gaps: unparsed pin in $base.pins: $line"
        }
        incr count -1
        if {$net eq ""} continue
        set pin [string map {\\ {}} $pin]
        lappend places "$x $y"
        lappend pins_read $pin
        if {[dict size $net_ends] && ![dict exists $net_ends "$x $y"]} {
            lappend missed $pin
        }
        if {$count == 0} {
            if {![dict size $net_ends] && [llength [lsort -unique $places]] > 1} {
                set missed $pins_read
            }
            dict set gaps $net $missed
        }
    }
    close $file
    if {$count != 0} {
        error "route_gaps: $base.pins ends inside the pins of $net"
    }
    return $gaps
}

# NET is routed again at the next end of the incremental route: a standard cell on it moves 20 um towards the middle
# of the die, the changed nets are routed, and it moves back. The router reads each move as a change of the net's
# pins; the timer keeps the extracted parasitics, which taking a load off the net and putting it back would cut (on
# gcd that left the net partially annotated and its load 29 ps early). The cell is the load of a pin off the route
# where there is one, else another load, else the driver; a macro never moves. Returns the cell's pin.
proc renew_route {net missed stem} {
    set chosen ""
    set rank 3
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set pin [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set this 2
        } elseif {[lsearch -exact $missed $pin] >= 0} {
            set this 0
        } else {
            set this 1
        }
        if {$this < $rank} {
            set rank $this
            set chosen [list $inst $pin]
        }
    }
    if {$chosen eq ""} {
        error "renew_route: [$net getName] has no standard cell to move"
    }
    lassign $chosen inst pin
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set step [expr {20 * [$block getDbUnitsPerMicron]}]
    if {$x > [[$block getDieArea] xCenter]} {
        set step [expr {-$step}]
    }
    $inst setLocation [expr {$x + $step}] $y
    end_incremental_route ${stem}_renewed
    global_route -start_incremental
    $inst setLocation $x $y
    return $pin
}

# The ECO routes every net again, the clock nets among them, so its repair is made on clock arrivals that then move:
# in route-11 the clk spread at slow grew from 0.685 to 0.994 ns, and hold missed on 17 endpoints at slow and 26 at
# fast. A second repair therefore runs on the extracted routes in the same session, and only the nets that it touches
# are routed again. Read back from a saved database in a new session, the router's wires left 545,589 violations in
# its first pass and did not converge, and its stubs to the off-grid SRAM pins stopped it (DRT-1010).
proc repair_on_routes {stem {late 0}} {
    set block [ord::get_db_block]
    extract_corners $stem
    set routed [timing_report]

    remove_fillers
    set places [snapshot]
    set nets [connections]
    global_route -start_incremental
    set stale [stale_routes $stem]
    puts "nets whose global route misses a pin at the round's start: [dict size $stale]\
 ([file tail $stem]_stale_routes.rpt): [join_or_none [lrange [dict keys $stale] 0 9]][expr {[dict size $stale] > 10 ? ", ..." : ""}]"
    set ::round_rerouted 0
    set ::round_renewed {}
    set ::round_held {}

    # a later round chooses the aclk root pads again on these routes, which the changed pads' nets alone then leave
    # A later round chooses the pads one at a time, then two together where every single change overshoots
    # (pad_pairs.tcl). It then mends clock sinks over the slew limit, since the first round's route of every net moved
    # the clock wires after their mending: in route-15 it left u_decimate.key_slot[6] at 158 ps of clock slew at
    # typical against sign-off's 150. It buffers the clock pins of port registers that the first round's route left
    # too far ahead of their clock's mean (eco.tcl). Last, it delays capture leaves for useful skew (late_clocks.tcl).
    # The clock nets that these change are routed again with the rest.
    set mended [dict create]
    if {$late} {
        choose_aclk_pads
        choose_aclk_pad_pairs
        strengthen_clock_nets
        delay_early_port_registers
        delay_capture_leaves
        hasten_late_port_registers
        dict for {name pins} [connections] {
            if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
                dict set mended $name 1
            }
        }
    }

    # Every round splits the signal nets that its extracted routes put over a slew or capacitance limit (eco.tcl), as
    # the first does on the route stage's wires. In the highlight of run repair-02 the ECO's first route took one bit
    # of the normal unit's write data, from a buffer in the north band to bank3 in the spine and bank2 in the south
    # row, to 1.18 ns of slew at A_DIN[4], and the later rounds' resizing left it at 0.79 ns against 0.60.
    split_long_nets
    # Where HEAVY_NET_EVERY_ROUND is 1, the heavy drivers on failing paths get their buffers here too (eco.tcl). In the
    # base of run repair-04 the fourth round's extracted routes put 0.41 and 0.40 pF behind an sg13g2_sdfrbpq_2 and an
    # sg13g2_nand2_2 on the path into the key store's last_gate, whose resizing on estimates reached -0.081 ns and whose
    # final routes gave -0.439 ns.
    if {$::env(HEAVY_NET_EVERY_ROUND)} {
        buffer_heavy_drivers
    }

    # slew and capacitance first, then setup, then hold, each keeping the slack that the one before left. Slew and
    # capacitance keep a margin, since nets that the second detailed route passes by gain coupling: in route-13 an
    # sg13g2_inv_1 came out at the capacitance limit.
    repair_rerouting $stem repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
    strengthen_new_buffers $places
    strengthen_overloaded_drivers $::env(ECO_DESIGN_MARGIN)
    repair_rerouting $stem repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    repair_rerouting $stem repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -verbose
    set repaired [timing_report]

    # only the new and resized cells move
    set statuses [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
        if {[dict exists $places $name] && [dict get $places $name] eq $place} {
            dict set statuses $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose

    # A net loses its wires when its pins changed, or when one of its cells was added, moved or resized. A clock net
    # may only lose them for a resized register: in a run of route-12 the setup repair resized two.
    set changed_insts [changed_instances $places]
    set touched [dict create]
    dict for {name pins} [connections] {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
            dict set touched $name 1
            if {[[$block findNet $name] getSigType] eq "CLOCK" && ![dict exists $mended $name]} {
                error "the repair on the routes changed the pins of the clock net $name"
            }
        }
    }
    set clock_nets 0
    foreach name $changed_insts {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
            dict set touched [$net getName] 1
            if {[$net getSigType] eq "CLOCK"} {
                incr clock_nets
            }
        }
    }
    # A net that shares a cell's name is renamed (rename_shadowed_nets), and only while it has no wires: renamed once
    # routed, in a run of route-13, one stopped the detailed router with a broken connection (DRT-0206). The clock
    # split and the buffers of a round name their new nets so; in the base of run repair-03 the third round left six
    # routed under those names, so each such net is routed again under its own name.
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    rename_shadowed_nets

    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    if {$::round_rerouted} {
        set guides $::round_guides
    } else {
        set guides [save_guides]
    }
    end_incremental_route $stem

    # the nets that kept their wires keep their guides
    set regained [restore_guides $guides]
    set summary [format "repair on the routes: %d nets whose global route missed a pin at the start, %d instances added, moved or resized, %d nets routed again (%d clock nets), %d kept nets given their guides back, %d global routes after RSZ-0074, nets given a new global route after RSZ-0074: %s, nets held from a repair: %s" \
        [dict size $stale] [llength $changed_insts] [dict size $touched] $clock_nets $regained $::round_rerouted \
        [join_or_none $::round_renewed] [join_or_none $::round_held]]
    puts "on the routes\n$routed\nafter repair, on the routed parasitics of unchanged nets\n$repaired\n$summary"
    return "on the routes\n$routed\n\nafter repair, on the routed parasitics of unchanged nets\n$repaired\n\n$summary"
}

# detailed route, then diodes for what it still breaks; returns the antenna rounds
proc route_in_detail {} {
    set folder [file dirname $::env(OUTPUT_ODB)]
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -output_maze $folder/eco_maze.log -verbose 1
    for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
        filler_placement $::env(FILL_CELLS)
        check_placement -verbose
        global_connect
        detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -output_maze $folder/eco_maze.log -verbose 1
    }
    return $round
}

# On the extracted routes repair_design left a key store data net at 1.23 ns of slew against the SRAM's 0.595, driven
# by an sg13g2_buf_1 over 250 um (route-11). In route-13 it left an sg13g2_inv_1 at 300 fF against 300: its net
# crosses the spine 420 um from gap 1 and runs through the west spine end, about 1.3 mm of wire (0.26 pF) for 410 um of
# bounding box, and repair_design judges its buffering on a Steiner estimate of the wire, so it saw nothing to mend;
# the second detailed route then added 6 fF of coupling. The driver of each net within the margin of a slew or capacitance limit
# on the extracted routes therefore takes the strong buffer in place of a weak one, or a strong buffer beside it. The
# margin also holds the antenna diodes that the last antenna round may add to such a net, each a few fF. An SRAM output
# within the margin keeps its pin, since a buffer there lengthens the read path; one over the limit is buffered.
proc strengthen_overloaded_drivers {{margin 0}} {
    set block [ord::get_db_block]
    set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4 \
        -no_line_splits; sta::redirect_string_end]
    set drivers [dict create]
    set near 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line - name limit slack]} continue
        if {$slack >= $limit * $margin / 100.0} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        if {$slack >= 0 && [[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isBlock]} continue
        dict set drivers [get_full_name $driver] [get_full_name $net]
        if {$slack >= 0} {
            incr near
        }
    }
    set swapped 0
    set added 0
    dict for {name net} $drivers {
        set cell [get_cells -of_objects [get_pins $name]]
        set master [get_property $cell ref_name]
        if {[lsearch -exact $::env(HEAVY_STRONG_BUFFERS) $master] >= 0} continue
        if {[lsearch -exact $::env(HEAVY_WEAK_BUFFERS) $master] >= 0} {
            replace_cell [get_full_name $cell] $::env(HEAVY_NET_BUFFER)
            incr swapped
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set box [[$inst findITerm [get_property [get_pins $name] lib_pin_name]] getBBox]
        insert_buffer -net [get_nets $net] -buffer_cell $::env(HEAVY_NET_BUFFER) -buffer_name overload \
            -net_name overload -location [list [microns [$box xCenter]] [microns [$box yCenter]]]
        incr added
    }
    puts "nets within $margin% of a slew or capacitance limit: [dict size $drivers] drivers ($near not over the limit),\
 $swapped weak buffers replaced, $added strong buffers added beside their drivers"
    return [dict size $drivers]
}

# repair_design sizes the buffers that it adds here for nets with no wire, since only the nets that were there at the
# extraction have parasitics. In route-13 it put an sg13g2_buf_1 on a key store data net that, once routed, drove
# both SRAM pins of one bit pair at 1.18 ns of slew against 0.595; and no later repair saw it. Each weak buffer that it
# added therefore takes the strong one.
proc strengthen_new_buffers {places} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $places [$inst getName]]} continue
        if {[lsearch -exact $::env(HEAVY_WEAK_BUFFERS) [[$inst getMaster] getName]] >= 0} {
            replace_cell [$inst getName] $::env(HEAVY_NET_BUFFER)
            incr swapped
        }
    }
    puts "buffers that repair_design added: $swapped weak ones given $::env(HEAVY_NET_BUFFER)"
    return $swapped
}

# Hold cells that the extracted routes no longer need. The hold repairs of the tree and global-route stages worked on
# estimated clock wires: in the base of run repair-02 the global route put the clk spread at 1.458 ns at slow against
# 0.585 ns at the tree stage, and they inserted 1,653 hold cells in the north band, 27,029 um2 or 2.7% of its area,
# which took the band from 50.7% at placement to 57.3% at the end. On that layout's extracted routes, 1,566 of its
# 2,283 hold cells held over 0.15 ns of hold slack at both corners with their own delay taken off. A hold cell goes
# when the hold slack through it, less its own delay, stays HOLD_ECO_MARGIN + HOLD_RECOVER_GUARD ns at both corners;
# the guard covers the clock arrivals that the later routes move (0.106 ns at fast in route-16). Cells are taken out
# one at a time, most slack first, each judged again on the timing that the ones before it left; the hold repair that
# follows puts a cell back wherever one was still needed.
proc hold_spare {name} {
    set spare Inf
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_dcalc -from [get_pins $name/A] -to [get_pins $name/X] -corner $corner -digits 4
        set text [sta::redirect_string_end]
        set delays [lmap {- delay} [regexp -all -inline -line {^Delay = ([0-9.eE+-]+)} $text] {set delay}]
        if {![llength $delays]} {
            error "hold recovery: no delay through $name at $corner"
        }
        sta::redirect_string_begin
        report_checks -through [get_pins $name/X] -path_delay min -corner $corner -format end -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text - slack]} {
            if {[string match "*No paths found*" $text]} {
                return ""
            }
            error "hold recovery: unparsed hold report through $name at $corner: $text"
        }
        set spare [expr {min($spare, $slack - [tcl::mathfunc::min {*}$delays])}]
    }
    return $spare
}

# a buffer taken out: the loads of its output net move to its input net, or the other way where the output net holds
# a port; a buffer between two ports stays
proc take_out_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        return 0
    }
    if {[llength [$output getBTerms]]} {
        if {[llength [$input getBTerms]]} {
            return 0
        }
        lassign [list $output $input] input output
    }
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
    return 1
}

proc recover_hold_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keep [expr {$::env(HOLD_ECO_MARGIN) + $::env(HOLD_RECOVER_GUARD)}]
    set candidates {}
    set unconstrained 0
    set total 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} continue
        incr total
        set spare [hold_spare $name]
        if {$spare eq ""} {
            incr unconstrained
        } elseif {$spare >= $keep} {
            lappend candidates [list $name $spare]
        }
    }
    set removed 0
    set area 0.0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $candidate 0]
        set spare [hold_spare $name]
        if {$spare eq "" || $spare < $keep} continue
        set master [[$block findInst $name] getMaster]
        if {![take_out_buffer [$block findInst $name]]} continue
        incr removed
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set summary [format "hold recovery: %d of %d hold cells taken out (%.0f um2); %d had %.2f ns to spare, %d lie on no constrained path" \
        $removed $total $area [llength $candidates] $keep $unconstrained]
    puts $summary
    return $summary
}
