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

# Clock gates whose enable misses setup. A clock gate's clock pin stands near the root of its branch, so its enable
# has the branch's insertion delay less time than a path between registers. In the base of run repair-02 the tree
# stage moved the active set's frame gate to the middle of its three register groups, below the spine; its clock pin
# arrived 2.5 ns ahead of the register that times vin_sof, its branch began with three of the tree builder's balancing
# delay cells, and sign-off found its enable 0.368 ns short of setup at slow.
#
# The first cell of a failing gate's branch, where that is a delay cell with the gate's clock output as its only load,
# moves ahead of the gate: the gate's clock pin then arrives one delay cell later, and the registers below it about as
# before. Each move stands when the enable's setup slack at slow gains LEAF_SKEW_GAIN, the enable's hold slack at fast
# stays above HOLD_ECO_MARGIN (or its slack before, where that was less), and the gated registers' setup at slow, in
# and out, stays above ECO_SETUP_MARGIN or loses less than LEAF_SKEW_GAIN; otherwise it is undone. (On the base's
# routed database of run repair-02 the second move took the enable from -0.257 to -0.059 ns and the gated registers'
# worst path, into an SRAM that the repair mends, from -1.262 to -1.272 ns.) The moves go on, one delay cell
# at a time, while the enable misses ECO_SETUP_MARGIN. The gated registers' hold is left to the repair that follows,
# which mends hold on every endpoint. The three nets of a move, and of an undone move, are timed on placement
# estimates until the ECO's route. Returns the delay cells moved.
proc gate_path_slack {pins direction path_delay corner} {
    set paths [find_timing_paths $direction $pins -path_delay $path_delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        return Inf
    }
    return [get_property [lindex $paths 0] slack]
}

# the registers and clock gates that a clock net reaches through the tree's buffers and delay cells, as timing cells
proc branch_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                # by way of the net, whose name needs no escapes
                foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
                    set cell [get_cells -of_objects $pin]
                    if {![regexp {^sg13g2_(buf|dlygate|inv)} [get_property $cell ref_name]]} {
                        lappend sinks $cell
                    }
                }
            }
        }
    }
    return [lsort -unique $sinks]
}

# the enable's setup at slow and hold at fast, and the worse of the gated registers' setup in and out at slow
proc gate_slacks {gate sinks} {
    set enable [get_pins $gate/GATE]
    return [list [gate_path_slack $enable -to max slow] [gate_path_slack $enable -to min fast] \
        [expr {min([gate_path_slack $sinks -to max slow], [gate_path_slack $sinks -from max slow])}]]
}

# each instance pin of the list to the net that follows it
proc connect_pins {pairs} {
    foreach {iterm net} $pairs {
        $iterm disconnect
    }
    foreach {iterm net} $pairs {
        $iterm connect $net
    }
    foreach {iterm net} $pairs {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}

# the delay cell that the gate's clock output drives as its only load, or ""
proc branch_delay_cell {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set delay [[lindex $loads 0] getInst]
    if {![string match sg13g2_dlygate* [[$delay getMaster] getName]] || [[[lindex $loads 0] getMTerm] getName] ne "A"} {
        return ""
    }
    return $delay
}

proc delay_gate_clocks {} {
    set block [ord::get_db_block]
    set moved 0
    set failing 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[gate_path_slack [get_pins $name/GATE] -to max slow] >= $::env(ECO_SETUP_MARGIN)} continue
        incr failing
        set delay [branch_delay_cell $inst]
        if {$delay eq ""} {
            puts [format "gate delay: %s misses enable setup by %.3f ns; its branch starts with no delay cell of its own" \
                $name [expr {-[gate_path_slack [get_pins $name/GATE] -to max slow]}]]
            continue
        }
        set sinks [branch_sinks [[$delay findITerm X] getNet]]
        lassign [gate_slacks $name $sinks] setup hold sinks_setup
        while {$delay ne "" && $setup < $::env(ECO_SETUP_MARGIN)} {
            set clock [$inst findITerm CLK]
            set output [$inst findITerm GCLK]
            set input [$delay findITerm A]
            set delayed [$delay findITerm X]
            set leaf [$clock getNet]
            set branch [$output getNet]
            set below [$delayed getNet]
            # the leaf to the delay cell, the delay cell to the gate's clock pin, the gate to the rest of its branch
            connect_pins [list $input $leaf $delayed $branch $clock $branch $output $below]
            lassign [gate_slacks $name $sinks] new_setup new_hold new_sinks_setup
            set figures [format "enable setup %.3f to %.3f ns, hold %.3f to %.3f ns; %d gated sinks' setup %.3f to %.3f ns" \
                $setup $new_setup $hold $new_hold [llength $sinks] $sinks_setup $new_sinks_setup]
            if {$new_setup < $setup + $::env(LEAF_SKEW_GAIN) || \
                $new_hold < min($::env(HOLD_ECO_MARGIN), $hold) || \
                $new_sinks_setup < min($::env(ECO_SETUP_MARGIN), $sinks_setup - $::env(LEAF_SKEW_GAIN))} {
                # as it was: the leaf to the gate's clock pin, the gate to the delay cell
                connect_pins [list $clock $leaf $output $branch $input $branch $delayed $below]
                puts "gate delay: $name keeps [$delay getName] behind it, since $figures"
                break
            }
            puts "gate delay: $name takes [$delay getName] ([[$delay getMaster] getName]) ahead of its clock pin: $figures"
            incr moved
            lassign [list $new_setup $new_hold $new_sinks_setup] setup hold sinks_setup
            set delay [branch_delay_cell $inst]
        }
    }
    puts "gate delay: $moved delay cells moved ahead of the $failing clock gates that miss enable setup"
    return $moved
}
