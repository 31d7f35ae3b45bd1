# Clock mending in the ECO's later rounds, on routes that stay in place but for the nets that a round touches.
#
# Useful skew at the leaves. In the highlight the shadow unit's step counter fails setup on routes of every round: in
# run clean-05 its capture leaf arrived 0.60 ns ahead of the wait lane's launch, and each round's repair reached zero
# or positive slack only on the estimates of the nets that it changed, which have no wire until they are routed again
# (EST-0027); each detailed route then took 0.1 to 0.3 ns back. A delay cell ahead of the leaf buffer moves every
# register of the leaf later and gives the failing paths slack that no estimate holds. On the highlight's final database
# of route-15, timed in a session of its own, an sg13g2_dlygate4sd2_1 ahead of the step counter's leaf took
# u_shadow.step[7] from -0.124 to +0.033 ns, every path out of the leaf's eight registers still 0.8 ns clear and no
# hold slack of the leaf below 0.10 ns at fast, in 26 s.
#
# A leaf qualifies when an endpoint on it has less than ECO_SETUP_MARGIN of setup slack at slow and all of its loads
# are register clock pins. Each cell
# of LEAF_SKEW_CELLS is tried ahead of its buffer, and the one that gives the best of the worse of the leaf's setup
# slack in and out at slow is kept, while hold in and out at fast stays above HOLD_ECO_MARGIN (or above the leaf's
# hold slack before, where that was less); a leaf that no cell
# improves by LEAF_SKEW_GAIN ns is left as it was. Needs clocks.tcl and netstate.tcl; returns the leaves delayed.

proc leaf_path_slack {pins direction path_delay corner} {
    set worst Inf
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set paths [find_timing_paths $direction $cell -path_delay $path_delay -corner $corner -group_path_count 1]
        if {[llength $paths]} {
            set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $worst
}

# the worse of setup in and out at slow, and the worse of hold in and out at fast
proc leaf_slacks {pins} {
    set setup [expr {min([leaf_path_slack $pins -to max slow], [leaf_path_slack $pins -from max slow])}]
    set hold [expr {min([leaf_path_slack $pins -to min fast], [leaf_path_slack $pins -from min fast])}]
    return [list $setup $hold]
}

proc delay_capture_leaves {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_MARGIN)] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        set clock_pin [get_pins -quiet -of_objects $register -filter "name==CLK"]
        if {$clock_pin eq ""} continue
        set net [get_nets -of_objects $clock_pin]
        set name [get_full_name $net]
        if {[dict exists $leaves $name]} continue
        set driver [get_pins -of_objects $net -filter "direction==output"]
        set sinks {}
        set foreign 0
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            if {[get_property $pin lib_pin_name] eq "CLK" && [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend sinks $pin
            } else {
                incr foreign
            }
        }
        if {[llength $driver] != 1 || $foreign || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
            puts "leaf skew: $name of [get_full_name $register] is not a leaf of registers alone"
            dict set leaves $name {}
            continue
        }
        dict set leaves $name [list [sta::sta_to_db_inst [get_cells -of_objects $driver]] $sinks]
    }

    set delayed 0
    dict for {name leaf} $leaves {
        if {![llength $leaf]} continue
        lassign $leaf driver sinks
        lassign [leaf_slacks $sinks] setup_before hold_before
        set input [$driver findITerm A]
        set upstream [$input getNet]
        lassign [$driver getLocation] x y
        insert_buffer -load_pins [get_pins -of_objects [get_cells [$driver getName]] -filter "name==A"] \
            -buffer_cell [lindex $::env(LEAF_SKEW_CELLS) 0] -buffer_name leaf_skew -net_name leaf_skew \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set middle [$input getNet]
        set delay ""
        foreach iterm [$middle getITerms] {
            if {[$iterm isOutputSignal]} {
                set delay [$iterm getInst]
            }
        }
        if {$delay eq "" || $middle eq $upstream} {
            error "leaf skew: no delay cell ahead of [$driver getName]"
        }
        est::estimate_parasitic_net [get_nets [$middle getName]]
        set best ""
        set best_setup $setup_before
        set trials {}
        foreach cell $::env(LEAF_SKEW_CELLS) {
            replace_cell [$delay getName] $cell
            lassign [leaf_slacks $sinks] setup hold
            lappend trials [format "%s %.3f/%.3f" $cell $setup $hold]
            if {$hold >= min($::env(HOLD_ECO_MARGIN), $hold_before) && $setup > $best_setup + $::env(LEAF_SKEW_GAIN)} {
                set best $cell
                set best_setup $setup
            }
        }
        if {$best eq ""} {
            # the leaf buffer takes its clock from the upstream net again, and the delay cell goes
            $input disconnect
            $input connect $upstream
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $middle
            puts [format "leaf skew: %s (%d registers) kept, setup %.3f ns and hold %.3f ns before; tried %s" \
                $name [llength $sinks] $setup_before $hold_before [join $trials ", "]]
            continue
        }
        replace_cell [$delay getName] $best
        puts [format "leaf skew: %s (%d registers) takes %s ahead of %s: setup %.3f to %.3f ns at slow; tried %s" \
            $name [llength $sinks] $best [$driver getName] $setup_before $best_setup [join $trials ", "]]
        incr delayed
    }
    puts "leaf skew: $delayed of [dict size $leaves] failing leaves delayed"
    return $delayed
}
