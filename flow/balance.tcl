# Clock tree balance on the global routes. The tree builder balances the clk tree on straight wires, but the trunk
# nets that cross a macro row run round it or through a spine gap once routed, and the registers behind them arrive
# later: on route-09's global routes the clk registers spread over 1.16 ns at slow, against 0.47 ns at the tree
# stage, and the gated branches (the key store's held registers among them) came out the earliest. The spread cost
# hold buffers, about 6% of the north band's cell area, and setup on the SRAM reads.
#
# Each buffer of the clk tree, from the root down, gets delay cells ahead of it when the latest register below it,
# with the delay planned above it, arrives more than CLOCK_BALANCE_MIN ns before the target: the
# CLOCK_BALANCE_QUANTILE quantile of the registers' arrivals at slow. CLOCK_BALANCE_CELLS lists each cell with its
# delay at slow in ns, longest first. Clock gates and sinks get no cells, and registers later than the target keep
# their arrival.

# arrival of the rising clk edge at a pin at slow, in ns
proc slow_clock_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

proc iterm_sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The tree below a net: a list of nodes {buffer input-iterm sink-pins}, parents before children, and the sink pins
# (register and SRAM clock pins) below the net.
proc clock_subtree {net nodes_var} {
    upvar $nodes_var nodes
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            lappend sinks [iterm_sta_pin $iterm]
            continue
        } else {
            continue
        }
        if {$output eq "NULL"} continue
        set position [llength $nodes]
        lappend nodes {}
        set below [clock_subtree $output nodes]
        if {[string match sg13g2_buf_* $master]} {
            lset nodes $position [list $inst $iterm $below]
        }
        lappend sinks {*}$below
    }
    return $sinks
}

proc latest_arrival {pins} {
    # arrivals are read from the vertices, so the timing is brought up to date first
    sta::worst_slack_cmd max
    set latest -Inf
    foreach pin $pins {
        set arrival [slow_clock_arrival $pin]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc balance_clock_tree {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set nodes {}
    set sinks [clock_subtree [[$block findBTerm clk] getNet] nodes]
    set arrivals [lsort -real [lmap pin $sinks {
        set arrival [slow_clock_arrival $pin]
        if {$arrival eq ""} continue
        set arrival
    }]]
    if {![llength $arrivals]} {
        error "no clk arrivals to balance"
    }
    set target [lindex $arrivals [expr {int($::env(CLOCK_BALANCE_QUANTILE) * ([llength $arrivals] - 1))}]]
    puts [format "clk balance: %d sinks from %.3f to %.3f ns at slow, target %.3f ns" [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] $target]

    # The cells are planned from the arrivals as routed and each cell's delay at slow, and then put in. Measured
    # after each cell instead, replace_cell and insert_buffer left the parent net with placement parasitics in place
    # of its global route, and the arrivals below it fell by 0.19 ns.
    set planned [dict create]
    set plan {}
    foreach node $nodes {
        if {![llength $node]} continue
        lassign $node inst iterm below
        # delay already planned above this buffer
        set above 0.0
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} break
            if {[dict exists $planned [$driver getName]]} {
                set above [expr {$above + [dict get $planned [$driver getName]]}]
            }
            set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        set latest [expr {[latest_arrival $below] + $above}]
        set need [expr {$target - $latest}]
        if {$need <= $::env(CLOCK_BALANCE_MIN)} continue
        set chain {}
        set sum 0.0
        foreach {cell delay} $::env(CLOCK_BALANCE_CELLS) {
            while {$need - $sum >= $delay - $::env(CLOCK_BALANCE_MIN) / 2} {
                lappend chain $cell
                set sum [expr {$sum + $delay}]
            }
        }
        if {![llength $chain]} continue
        dict set planned [$inst getName] $sum
        lappend plan $inst $iterm $chain
        puts [format "%s: %d registers, latest %.3f ns, %s for %.3f ns" [$inst getName] [llength $below] $latest \
            [join $chain] $sum]
    }

    set added 0
    foreach {inst iterm chain} $plan {
        lassign [$inst getLocation] x y
        set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        set pin [iterm_sta_pin $iterm]
        foreach cell $chain {
            incr added
            if {$added > $::env(CLOCK_BALANCE_LIMIT)} {
                error "clk balance needs more than $::env(CLOCK_BALANCE_LIMIT) delay cells"
            }
            insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name clock_balance_ -net_name clock_balance_net_ \
                -location $location
        }
    }
    puts [format "clk balance: %d delay cells ahead of %d buffers" $added [expr {[llength $plan] / 3}]]
    return $added
}
