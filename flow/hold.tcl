# The ECO routes every net again, the clock nets among them, so its repair is made on clock arrivals that then move:
# in route-11 the clk spread at slow grew from 0.685 to 0.994 ns, and hold missed on 17 endpoints at slow and 26 at
# fast. A second repair therefore runs on the extracted routes in the same session, and only the nets that it touches
# are routed again. Read back from a saved database in a new session, the router's wires left 545,589 violations in
# its first pass and did not converge, and its stubs to the off-grid SRAM pins stopped it (DRT-1010).
proc repair_on_routes {stem} {
    set block [ord::get_db_block]
    extract_corners $stem
    set routed [timing_report]

    remove_fillers
    set places [snapshot]
    set nets [connections]
    global_route -start_incremental

    # slew and capacitance first, then setup, then hold, each keeping the slack that the one before left
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -verbose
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

    # A net loses its wires when its pins changed, or when one of its cells was added, moved or resized.
    set changed_insts [changed_instances $places]
    set touched [dict create]
    dict for {name pins} [connections] {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name $changed_insts {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK"} {
            error "the repair on the routes touched the clock net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    set guides [save_guides]
    global_route -end_incremental

    # the nets that kept their wires keep their guides
    set regained [restore_guides $guides]
    set summary [format "repair on the routes: %d instances added, moved or resized, %d nets routed again, %d kept nets given their guides back" \
        [llength $changed_insts] [dict size $touched] $regained]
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
