source flow/open.tcl
source flow/macros.tcl
source flow/clocks.tcl
source flow/scan.tcl
source flow/scan_order.tcl

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The SRAM clock pins leave clk while the tree is built. Left on, they get a macro tree of their own, which clocks
# them apart from the registers that they talk to.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}

# trees for clk and aclk
# The tree builder takes the strongest buffer of its list for every level. CTS_SINK_BUFFER, where set, is the cell of
# the leaf level, whose nets carry at most CTS_CLUSTER_SIZE clock pins within CTS_CLUSTER_DIAMETER.
set sink_buffer {}
if {[info exists ::env(CTS_SINK_BUFFER)] && $::env(CTS_SINK_BUFFER) ne ""} {
    set sink_buffer [list -sink_clustering_buffer $::env(CTS_SINK_BUFFER)]
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -repair_clock_nets {*}$sink_buffer
set_propagated_clock [all_clocks]
detailed_placement

# leaf buffers of the ungated clk tree, those that drive registers
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    set driver [driver_of $net]
    if {$registers && $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend leaves $driver
    }
}

proc load_count {net} {
    return [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

# Leaf nets are full at the cluster size, so each SRAM clock pin gets a copy of the nearest leaf buffer, on the same
# parent net, which clocks it at the depth of the registers. The copy stands just outside the macro's halo, at the
# pin.
foreach iterm $sram_clocks {
    lassign [center_of [$iterm getBBox]] x y
    set nearest ""
    set distance Inf
    foreach leaf $leaves {
        if {[load_count [[$leaf findITerm A] getNet]] >= $::env(CTS_CLUSTER_SIZE)} continue
        lassign [center_of [$leaf getBBox]] leaf_x leaf_y
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$length < $distance} {
            set distance $length
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        error "no clk leaf buffer has room on its parent net for [[$iterm getInst] getName]/A_CLK"
    }
    set parent [[$nearest findITerm A] getNet]
    $iterm connect $parent
    # the copy takes the leaf's cell, or the tree's strongest where the leaves take CTS_SINK_BUFFER
    set sram_clock_cell [[$nearest getMaster] getName]
    if {[llength $sink_buffer]} {
        set sram_clock_cell [lindex $::env(CTS_BUF_LIST) end]
    }

    set macro [[$iterm getInst] getBBox]
    set offset [expr {$::env(MACRO_HALO) + 4.0}]
    set side [expr {$y < ([$macro yMin] + [$macro yMax]) / 2 ? -1 : 1}]
    set pin [get_pins [[$iterm getInst] getName]/A_CLK]
    insert_buffer -load_pins $pin -buffer_cell $sram_clock_cell -buffer_name sram_clock \
        -net_name sram_clock -location [list [microns $x] [expr {[microns $y] + $side * $offset}]]
    puts [format "%s/A_CLK: copy of %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] [microns $distance]]
}
detailed_placement

order_chains_by_leaf
estimate_parasitics -placement

# aclk - clk insertion delay at each corner, in ns. The nets along the pads get fresh parasitics first, since their
# pin loads change with every cell tried, and the wire from the pin to the first pad sets its input slew.
proc aclk_offsets {} {
    global clk_means pads
    foreach net [concat aclk [lmap pad $pads {string cat $pad _out}]] {
        est::estimate_parasitic_net [get_nets $net]
    }
    set offsets {}
    dict for {corner figures} [crossing_insertion aclk] {
        dict set offsets $corner [expr {[lindex $figures 0] - [dict get $clk_means $corner]}]
    }
    return $offsets
}

proc worst_offset {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
}

# a delay cell between the aclk pin and the cells that it drives, by odb since insert_buffer stops on the parasitics
# that the measurement keeps
proc add_pad {cell location} {
    global pads
    set block [ord::get_db_block]
    set name aclk_pad_[llength $pads]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $pad setLocation {*}$location
    $pad setPlacementStatus PLACED
    set input [[$block findBTerm aclk] getNet]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$input getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$pad findITerm A] connect $input
    [$pad findITerm X] connect $output
    return $name
}

# the pad last added, taken out again: its loads go back to the aclk net
proc remove_last_pad {} {
    global pads
    set block [ord::get_db_block]
    set pads [lassign [lreverse $pads] name]
    set pads [lreverse $pads]
    set input [[$block findBTerm aclk] getNet]
    set output [$block findNet ${name}_out]
    odb::dbInst_destroy [$block findInst $name]
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# chains of pad cells by count, from the delay that each adds at the two corners: the one that leaves the smallest
# mismatch, and the shorter of two equal ones. The first cell of a chain takes its delay alone at the root, every
# later one its delay ahead of another pad, since a strong buffer that only sharpens the root's slew on its own adds
# its full delay in a chain.
proc search_chain {cells offsets delays room chain} {
    global best_chain best_error chained_delays
    if {[llength $chain]} {
        set delays $chained_delays
    }
    set error [worst_offset $offsets]
    if {[llength $chain] && ($error < $best_error - 1e-6
        || ($error < $best_error + 1e-6 && [llength $chain] < [llength $best_chain]))} {
        set best_chain $chain
        set best_error $error
    }
    if {!$room || ![llength $cells] || [tcl::mathfunc::min {*}[dict values $offsets]] > $best_error} return
    set cell [lindex $cells 0]
    set longer [dict map {corner offset} $offsets {expr {$offset + [dict get $delays $cell $corner]}}]
    search_chain $cells $longer $delays [expr {$room - 1}] [concat $chain $cell]
    search_chain [lrange $cells 1 end] $offsets $delays $room $chain
}

# The aclk tree is much shallower than clk's, so a chain of pad cells goes in at its root until the mean insertion
# delays at the crossing registers match at both corners (DR-4). Delay cells slow down more from the fast to the slow corner than the clk tree
# does, and strong buffers about as much, so the chain mixes them. The delay of each cell is measured in the first
# place, the chain is chosen from those delays, and then each place tries every cell again.
set pads {}
set clk_means [dict map {corner figures} [crossing_insertion clk] {lindex $figures 0}]
set offsets [aclk_offsets]
puts "before padding: aclk - clk [dict map {corner offset} $offsets {format %+.3f $offset}]"
set root [[[lindex [[[$block findBTerm aclk] getNet] getITerms] 0] getInst] getLocation]
set cells $::env(CLOCK_PAD_CELLS)
lappend pads [add_pad [lindex $cells 0] $root]
set delays {}
foreach cell $cells {
    replace_cell [lindex $pads 0] $cell
    dict set delays $cell [dict map {corner offset} [aclk_offsets] {expr {$offset - [dict get $offsets $corner]}}]
    puts "$cell adds [dict map {corner delay} [dict get $delays $cell] {format %.3f $delay}]"
}
replace_cell [lindex $pads 0] [lindex $cells 0]
set single [aclk_offsets]
lappend pads [add_pad [lindex $cells 0] $root]
set chained_delays {}
foreach cell $cells {
    replace_cell [lindex $pads 1] $cell
    dict set chained_delays $cell [dict map {corner offset} [aclk_offsets] {expr {$offset - [dict get $single $corner]}}]
    puts "$cell adds [dict map {corner delay} [dict get $chained_delays $cell] {format %.3f $delay}] ahead of another pad"
}
remove_last_pad
set best_chain {}
set best_error Inf
search_chain $cells $offsets $delays $::env(CLOCK_PAD_LIMIT) {}
puts "chain: $best_chain, expected mismatch [format %.3f $best_error] ns"
replace_cell [lindex $pads 0] [lindex $best_chain 0]
foreach cell [lrange $best_chain 1 end] {
    lappend pads [add_pad $cell $root]
}
detailed_placement
set offsets [aclk_offsets]
puts "chain placed: aclk - clk [dict map {corner offset} $offsets {format %+.3f $offset}]"

# the cells' delays change along the chain, so cells are added while the same search promises a better match
for {set round 0} {$round < 3} {incr round} {
    set best_chain {}
    set best_error [worst_offset $offsets]
    search_chain $cells $offsets $chained_delays [expr {$::env(CLOCK_PAD_LIMIT) - [llength $pads]}] {}
    if {![llength $best_chain]} break
    foreach cell $best_chain {
        lappend pads [add_pad $cell $root]
    }
    detailed_placement
    set trial [aclk_offsets]
    puts "added $best_chain: aclk - clk [dict map {corner offset} $trial {format %+.3f $offset}]"
    if {[worst_offset $trial] >= [worst_offset $offsets]} {
        foreach cell $best_chain {
            remove_last_pad
        }
        detailed_placement
        set offsets [aclk_offsets]
        puts "taken out again: aclk - clk [dict map {corner offset} $offsets {format %+.3f $offset}]"
        break
    }
    set offsets $trial
}

if {[worst_offset $offsets] > $::env(CLOCK_MATCH_TOLERANCE)} {
    foreach pad $pads {
        set kept [[[$block findInst $pad] getMaster] getName]
        foreach cell $cells {
            replace_cell $pad $cell
            set trial [aclk_offsets]
            if {[worst_offset $trial] < [worst_offset $offsets]} {
                set kept $cell
                set offsets $trial
            }
        }
        replace_cell $pad $kept
    }
}
detailed_placement
estimate_parasitics -placement
set clk_means [dict map {corner figures} [crossing_insertion clk] {lindex $figures 0}]
set offsets [aclk_offsets]
puts "after padding: aclk - clk [dict map {corner offset} $offsets {format %+.3f $offset}]"
if {[worst_offset $offsets] > $::env(CLOCK_MATCH_LIMIT)} {
    error "aclk and clk mean insertion delays differ by over $::env(CLOCK_MATCH_LIMIT) ns after padding"
}
set tree_report [clock_report]
set tree_timing [timing_report]

# scan_mode is held by case analysis, so repair_design passed over its net in placement and left one buffer for the
# clock gates across the die. Without the case analysis it gets its tree.
unset_case_analysis [get_ports scan_mode]
repair_design

# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(OUTPUT_ODB)

set report [open $::env(REPORTS)/cts.rpt w]
puts $report "clock trees before repair\n$tree_report\n\ntiming before repair\n$tree_timing\n"
puts $report "clock trees after repair\n[clock_report]\n\ntiming after repair\n[timing_report]"
close $report
puts [exec cat $::env(REPORTS)/cts.rpt]
