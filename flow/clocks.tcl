# clock and timing figures shared by the stages after placement; the register means are the ones that the SDC's port
# budgets count from

# mean, earliest and latest insertion delay of a clock at its registers, in ns: {corner {mean min max}}. It takes the
# arrival of each register's active edge as the SDC's port budgets do, midway between early and late, and leaves out
# the SRAMs and the clock gates.
proc clock_insertion {clock {only {}}} {
    sta::worst_slack_cmd max
    set macros [::clock_arrival::macros]
    set times {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_name [[$pin instance] cell]] in $macros} continue
        if {[dict size $only] && ![dict exists $only [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set arrivals [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $arrivals $clock]} continue
        dict for {corner time} [dict get $arrivals $clock] {
            dict lappend times $corner [sta::time_sta_ui $time]
        }
    }
    return [dict map {corner values} $times {
        list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values]
    }]
}

proc clock_mean {clock corner} {
    return [lindex [dict get [clock_insertion $clock] $corner] 0]
}

# Registers that launch or capture paths between aclk and clk, as a dict of instance names without escapes. The gated and ungated
# branches of a clock can arrive over 0.25 ns apart, so aclk is matched to clk over these registers alone. Only data
# pins count, since the flow leaves scan_en free and the chains' scan inputs would add false crossings.
proc crossing_registers {} {
    set found {}
    foreach {launch capture} {aclk clk clk aclk} {
        set launching {}
        foreach cell [all_registers -clock $launch -cells] {
            dict set launching [string map {\\ {}} [get_full_name $cell]] 1
        }
        set capturing {}
        foreach cell [all_registers -clock $capture -cells] {
            dict set capturing [string map {\\ {}} [get_full_name $cell]] 1
        }
        set data_pins {}
        foreach pin [get_fanout -from [all_registers -clock $launch -output_pins] -flat -endpoints_only] {
            if {[get_name $pin] ne "D"} continue
            set cell [string map {\\ {}} [get_full_name [$pin instance]]]
            if {[dict exists $capturing $cell]} {
                dict set found $cell 1
                lappend data_pins $pin
            }
        }
        if {[llength $data_pins] == 0} continue
        foreach cell [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
            set name [string map {\\ {}} [get_full_name $cell]]
            if {[dict exists $launching $name]} {
                dict set found $name 1
            }
        }
    }
    return $found
}

# insertion of a clock at the crossing registers, found once a session: {corner {mean min max}}
proc crossing_insertion {clock} {
    if {![info exists ::crossing_cells]} {
        set ::crossing_cells [crossing_registers]
    }
    return [clock_insertion $clock $::crossing_cells]
}

proc crossing_mean {clock corner} {
    return [lindex [dict get [crossing_insertion $clock] $corner] 0]
}

# register clock pins below the clock gates, through the tree's buffers and delay cells: a dict of instance names
proc gated_registers {} {
    set block [ord::get_db_block]
    set found {}
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set found [string map {\\ {}} [$inst getName]] 1
            }
        }
    }
    return $found
}

# all instances, and the fill cells among them
proc cell_count {} {
    set block [ord::get_db_block]
    set total 0
    set fill 0
    foreach inst [$block getInsts] {
        incr total
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            incr fill
        }
    }
    return [list $total $fill]
}

proc clock_report {} {
    set lines {}
    foreach clock {clk aclk} {
        dict for {corner figures} [clock_insertion $clock] {
            lassign $figures mean earliest latest
            lappend lines [format "%-5s %-5s insertion mean %.3f ns, min %.3f, max %.3f, spread %.3f" \
                $clock $corner $mean $earliest $latest [expr {$latest - $earliest}]]
        }
    }
    foreach corner {slow fast} {
        lappend lines [format "aclk - clk at %s: %+.3f ns at the crossing registers, %+.3f ns over every register" $corner \
            [expr {[crossing_mean aclk $corner] - [crossing_mean clk $corner]}] \
            [expr {[clock_mean aclk $corner] - [clock_mean clk $corner]}]]
    }

    # the SRAMs hang on the register tree, so each clock pin should arrive near the mean of the clk registers
    foreach corner {slow fast} {
        set mean [clock_mean clk $corner]
        set offsets {}
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "name == A_CLK"] {
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $arrivals clk $corner]} {
                lappend offsets [expr {[sta::time_sta_ui [dict get $arrivals clk $corner]] - $mean}]
            }
        }
        lappend lines [format "SRAM clock pins at %s: %d, from %+.3f to %+.3f ns of the clk mean" $corner [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    foreach corner {slow fast} {
        lappend lines "report_clock_skew at $corner, clock gates counted as sinks:"
        lappend lines [string trim [sta::redirect_string_begin; report_clock_skew -scenes $corner -digits 3; sta::redirect_string_end]]
    }
    return [join $lines \n]
}

proc timing_report {} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-4s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    set violations [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -max_fanout -violators \
        -max_count 20; sta::redirect_string_end]
    lappend lines "slew, capacitance and fanout violations: [expr {[string trim $violations] eq {} ? {none} : {as listed}}]"
    if {[string trim $violations] ne {}} {
        lappend lines [string trim $violations]
    }
    lassign [cell_count] total fill
    lappend lines "instances: $total, of which fill $fill"
    return [join $lines \n]
}

# The routes shift the insertion delays, so the aclk root pads are chosen again, one at a time, while a change of
# cell brings aclk's mean nearer to clk's at both corners. Returns the worst mismatch in ns.
proc choose_aclk_pads {} {
    set block [ord::get_db_block]
    set clk_means [dict map {corner figures} [crossing_insertion clk] {lindex $figures 0}]
    set offset_of {{clk_means} {
        set worst 0.0
        dict for {corner figures} [crossing_insertion aclk] {
            set worst [expr {max($worst, abs([lindex $figures 0] - [dict get $clk_means $corner]))}]
        }
        return $worst
    }}
    set offset [apply $offset_of $clk_means]
    puts [format "aclk - clk at most %.3f ns" $offset]
    if {$offset <= $::env(CLOCK_MATCH_TOLERANCE)} {
        return $offset
    }
    set pads {}
    foreach inst [$block getInsts] {
        if {[string match aclk_pad_* [$inst getName]]} {
            lappend pads [$inst getName]
        }
    }
    foreach pad [lsort -dictionary $pads] {
        set kept [[[$block findInst $pad] getMaster] getName]
        foreach cell $::env(CLOCK_PAD_CELLS) {
            replace_cell $pad $cell
            set trial [apply $offset_of $clk_means]
            if {$trial < $offset - 1e-4} {
                set kept $cell
                set offset $trial
            }
        }
        replace_cell $pad $kept
    }
    puts [format "pads chosen again: aclk - clk at most %.3f ns" $offset]
    return $offset
}
