read_db $::env(INPUT_ODB)
source flow/macros.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

# macro orientation by row: pin edges face the logic bands
set expected {}
foreach {row orientation items} $macro_rows {
    foreach name [row_macros $row] {
        lappend expected $name $orientation
    }
}
foreach {band end orientation name} $band_macros {
    lappend expected $name $orientation
}
foreach {name orientation} $expected {
    set inst [find_macro $name]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], its row needs $orientation"
    }
}

# keep-outs: no standard cell within a macro halo or in a closed channel of a macro row
set halo $::env(MACRO_HALO)
set keepouts {}
foreach {name orientation} $expected {
    lassign [box_of [find_macro $name]] x0 y0 x1 y1
    lappend keepouts [list "halo of $name" [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
}
lappend keepouts {*}[closed_channels]
set cell_area 0.0
set cells {}
set unplaced 0
set fill_cells [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) : {}}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [[$inst getMaster] getName] in $fill_cells} continue
    set cell_area [expr {$cell_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    lappend cells $inst
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    puts "keep-outs: $unplaced cells not placed yet"
} else {
    foreach inst $cells {
        set box [box_of $inst]
        foreach keepout $keepouts {
            if {[overlaps $box [lindex $keepout 1]]} {
                fail "[$inst getName] lies in the [lindex $keepout 0]"
            }
        }
    }
}

# utilization: placed standard-cell area over the core area outside the macros
set free [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
foreach {name orientation} $expected {
    lassign [box_of [find_macro $name]] x0 y0 x1 y1
    set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {$cell_area / $free}]
puts [format "utilization: %.1f%% (%d cells, %.0f of %.0f um2), at most %.0f%%" \
    [expr {100 * $utilization}] [llength $cells] $cell_area $free [expr {100 * $::env(UTILIZATION_MAX)}]]
if {$utilization > $::env(UTILIZATION_MAX)} {
    fail [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(UTILIZATION_MAX)}]]
}

# band density: cells by their centre, over the band's area outside the macros
proc band_density {y0 y1} {
    global cells core_box expected
    set free [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ($y1 - $y0)}]
    foreach {name orientation} $expected {
        lassign [box_of [find_macro $name]] mx0 my0 mx1 my1
        set free [expr {$free - ($mx1 - $mx0) * max(0.0, min($my1, $y1) - max($my0, $y0))}]
    }
    set used 0.0
    foreach inst $cells {
        lassign [box_of $inst] x0 cy0 x1 cy1
        set y [expr {($cy0 + $cy1) / 2}]
        if {$y >= $y0 && $y < $y1} {
            set used [expr {$used + ($x1 - $x0) * ($cy1 - $cy0)}]
        }
    }
    return [expr {$used / $free}]
}
if {!$unplaced} {
    foreach name {north_band south_band} {
        set density [band_density {*}[band $name]]
        puts [format "%s density: %.1f%%, at most %.0f%%" $name [expr {100 * $density}] [expr {100 * $::env(BAND_DENSITY_MAX)}]]
        if {$density > $::env(BAND_DENSITY_MAX)} {
            fail [format "%s density %.1f%% is over %.0f%%" $name [expr {100 * $density}] [expr {100 * $::env(BAND_DENSITY_MAX)}]]
        }
    }
}

# pins: each interface on its edge, layer and stretch
set edge_layers [dict create left Metal3 right Metal3 top Metal4]
set grouped {}
foreach group [dict keys $port_groups] {
    lappend grouped {*}[group_ports $group]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        fail "port [$bterm getName] belongs to no interface"
    }
}
foreach group [dict keys $port_groups] {
    lassign [pin_region $group] edge from to
    foreach name [group_ports $group] {
        set bterm [$block findBTerm $name]
        set pins [$bterm getBPins]
        if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
            fail "port $name is not placed"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $edge {
            left { set on_edge [expr {[microns [$box xMin]] <= [lindex $die_box 0] + 1e-3}]; set position $y }
            right { set on_edge [expr {[microns [$box xMax]] >= [lindex $die_box 2] - 1e-3}]; set position $y }
            top { set on_edge [expr {[microns [$box yMax]] >= [lindex $die_box 3] - 1e-3}]; set position $x }
        }
        if {!$on_edge || $position < $from || $position > $to} {
            fail [format "port %s at (%.2f, %.2f) is off the %s edge from %.1f to %.1f um" $name $x $y $edge $from $to]
        }
        if {$layer ne [dict get $edge_layers $edge]} {
            fail "port $name is on $layer, its edge takes [dict get $edge_layers $edge]"
        }
    }
}

# layers: signals on Metal1 to Metal5, supplies no higher than TopMetal1, supply pins on TopMetal1
set top_signal [$tech findLayer Metal5]
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "signals may route up to $::env(MAX_ROUTING_LAYER), the plan allows Metal5"
}
set top_supply [[$tech findLayer TopMetal1] getRoutingLevel]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} continue
            if {$supply && [$layer getRoutingLevel] > $top_supply} {
                fail "[$net getName] has a strap on [$layer getName]"
                break
            }
            if {!$supply && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                fail "signal [$net getName] has a special wire on [$layer getName]"
                break
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no supply pin $name"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}

# scan chains, once stitched: from each scan_in through scan inputs, across buffers, to its scan_out
proc next_loads {net} {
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
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                       || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

set scan_registers [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[$inst findITerm SCD] eq "NULL" ? "" : $inst}
}] {}]
set stitched 0
foreach inst $scan_registers {
    set net [[$inst findITerm SCD] getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set stitched 1
        break
    }
}
if {!$stitched} {
    puts "scan chains: not stitched yet"
} else {
    set complete 0
    set chained 0
    set clocks [dict create]
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set registers {}
        while 1 {
            set loads [next_loads $net]
            if {[llength $loads] != 1} {
                fail "scan chain $chain forks or stops after [llength $registers] registers"
                break
            }
            set load [lindex $loads 0]
            if {[string match *BTerm* $load]} {
                if {[$load getName] ne "scan_out\[$chain\]"} {
                    fail "scan chain $chain ends on [$load getName]"
                } else {
                    incr complete
                }
                break
            }
            lappend registers [$load getInst]
            set net [[[$load getInst] findITerm Q] getNet]
        }
        incr chained [llength $registers]
        set ports [lsort -unique [lmap inst $registers {clock_port $inst}]]
        if {[llength $ports] > 1} {
            fail "scan chain $chain mixes the clocks $ports"
        }
        foreach port $ports {
            dict lappend clocks $port $chain
        }
        foreach synchronizer $synchronizers {
            set position [lsearch -exact $registers [find_stage $synchronizer 0]]
            if {$position >= 0 && [lindex $registers [expr {$position + 1}]] ne [find_stage $synchronizer 1]} {
                fail "scan chain $chain does not go straight from the first stage of $synchronizer to its second"
            }
        }
        puts "scan chain $chain: [llength $registers] registers on $ports"
    }
    if {$complete != $::env(SCAN_CHAINS)} {
        fail "$complete complete scan chains, $::env(SCAN_CHAINS) planned"
    }
    if {$chained != [llength $scan_registers]} {
        fail "[expr {[llength $scan_registers] - $chained}] scan registers are on no chain"
    }
    if {[dict exists $clocks aclk] && [llength [dict get $clocks aclk]] != 1} {
        fail "the aclk registers are spread over chains [dict get $clocks aclk]"
    }
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: passed"
