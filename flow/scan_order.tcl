# Scan chains ordered by clock leaf once the trees are built. Stitched by location alone, most shift hops joined
# registers on different leaf nets, and the hold buffers on those hops took about 3% of the north band (1,819 cells in
# route-08). Each chain keeps its registers, its first and its last; between them the registers go leaf by leaf, the
# leaves from west to east by their registers' mean place, and within a leaf from west to east. A synchronizer's
# first stage is still followed straight by its second.

# scan inputs and scan_out ports that a net reaches, across buffers
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $iterm
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $loads
}

proc scan_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set registers {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan chain $chain forks or stops after [llength $registers] registers"
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            return $registers
        }
        lappend registers [$load getInst]
        set net [[[$load getInst] findITerm Q] getNet]
    }
}

# buffers left with no load after the scan inputs moved, and their nets
proc remove_dead_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

proc order_chains_by_leaf {} {
    global synchronizers
    set block [ord::get_db_block]
    set moved 0
    set hops_before 0
    set hops_after 0
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set registers [scan_chain $chain]
        if {[llength $registers] < 3} continue
        set leaf [dict create]
        set sums [dict create]
        foreach inst $registers {
            set net [[[$inst findITerm CLK] getNet] getName]
            dict set leaf $inst $net
            dict lappend sums $net [lindex [$inst getLocation] 0]
        }
        set centre [dict map {net xs} $sums {expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}}]
        set inner [lmap inst [lrange $registers 1 end-1] {
            list $inst [dict get $centre [dict get $leaf $inst]] [dict get $leaf $inst] [lindex [$inst getLocation] 0]
        }]
        # lsort is stable, so the last sort decides first
        set inner [lsort -real -index 3 $inner]
        set inner [lsort -index 2 $inner]
        set inner [lsort -real -index 1 $inner]
        set order [concat [list [lindex $registers 0]] [lmap item $inner {lindex $item 0}] [list [lindex $registers end]]]
        foreach synchronizer $synchronizers {
            set first [find_stage $synchronizer 0]
            set second [find_stage $synchronizer 1]
            if {[lsearch -exact $order $first] < 0} continue
            if {$second eq [lindex $order end]} {
                set order [lsearch -all -inline -not -exact $order $first]
                set order [linsert $order end-1 $first]
            } else {
                set order [lsearch -all -inline -not -exact $order $second]
                set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
            }
        }
        if {[llength $order] != [llength $registers]} {
            error "scan chain $chain: the new order has [llength $order] registers, not [llength $registers]"
        }
        for {set i 1} {$i < [llength $registers]} {incr i} {
            foreach list {registers order} counter {hops_before hops_after} {
                set a [lindex [set $list] [expr {$i - 1}]]
                set b [lindex [set $list] $i]
                if {[dict get $leaf $a] ne [dict get $leaf $b]} {
                    incr $counter
                }
            }
        }
        # each register's scan input from the Q net of the one before it
        for {set i 1} {$i < [llength $order]} {incr i} {
            set inst [lindex $order $i]
            set previous [[[lindex $order [expr {$i - 1}]] findITerm Q] getNet]
            set scan_input [$inst findITerm SCD]
            if {[$scan_input getNet] ne $previous} {
                $scan_input disconnect
                $scan_input connect $previous
                incr moved
            }
        }
        set check [scan_chain $chain]
        if {$check ne $order} {
            error "scan chain $chain does not read back in its new order"
        }
    }
    set removed [remove_dead_buffers]
    puts "scan order: $moved scan inputs moved, hops between leaf nets $hops_before -> $hops_after,\
        $removed buffers left without load removed"
}
