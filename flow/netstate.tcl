# Snapshots of the database that the ECO stages compare, to find what a repair touched, and the global-route guides
# of the nets that keep their wires.

# place, master and orientation of every instance
proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $state
}

# the instance pins of every signal net
proc connections {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $state
}

# instances that were added, moved or resized since the snapshot PLACES
proc changed_instances {places} {
    set changed {}
    dict for {name place} [snapshot] {
        if {![dict exists $places $name] || [dict get $places $name] ne $place} {
            lappend changed $name
        }
    }
    return $changed
}

# the guides of each routed signal net, by net name
proc save_guides {} {
    set saved [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        dict set saved [$net getName] $guides
    }
    return $saved
}

# Each net that still has its wires takes back the guides saved in SAVED, so that the detailed router reads its
# wires inside them. Returns the number of nets whose guides the global route had changed.
proc restore_guides {saved} {
    set block [ord::get_db_block]
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $saved $name]} {
            error "$name has wires but no saved guides"
        }
        set now {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend now [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        set guides [dict get $saved $name]
        if {[lsort $now] eq [lsort $guides]} continue
        incr changed
        $net clearGuides
        foreach entry $guides {
            lassign $entry layer via x0 y0 x1 y1 congested term jumper
            set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $term
            $guide setIsJumper $jumper
        }
    }
    return $changed
}


# Nets that were created under the name of the cell that drives them (the aclk root pads, and the buffers that the ECO
# inserts) take a name of their own: a Verilog netlist cannot hold both, and in a SPEF the net's nodes, such as
# split28437:16, read as pins of that cell, so the net loses its parasitics (STA-1652).
proc rename_shadowed_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    puts "nets renamed, since a cell had their name: $renamed"
    return $renamed
}
