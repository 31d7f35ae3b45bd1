# Spine track use at global route: on the global-route guides of INPUT_ODB, the nets that cross the spine (pins both
# north and south of it) in each opening of the spine rows (the west end, the two gaps, the east end) against the
# vertical tracks there. The spine macros block Metal1 to Metal4 and Metal5 runs east-west, so every crossing takes a Metal2 or a
# Metal4 track in an opening. The check fails where an opening's crossings exceed SPINE_TRACK_USE_MAX percent of its
# tracks, where a guide crosses the spine over a macro, and where the database holds no guides. Prints one FIGURE line
# an opening.
source flow/macros.tcl

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set limit $::env(SPINE_TRACK_USE_MAX)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

lassign [extent [concat [row_macros spine_upper] [row_macros spine_lower]]] - spine_y0 - spine_y1
lassign [extent [row_macros spine_lower]] - lower_y0 - lower_y1
lassign [extent [row_macros spine_upper]] - upper_y0 - upper_y1
# Each line lies on the global-route cell boundary nearest the row's middle. A guide is a whole cell high, and where a
# net changes layer it has a guide of each layer in that cell, so a line inside a cell counted a net that changes
# layer there on both layers, and one whose jog lies in that cell in both columns: at the pad stage the highlight's
# guides across gap 1 equalled its 92 crossing nets, but after the repair at global route 115 guides stood for 99
# nets (run clean-05). On a cell boundary only a guide that runs across it counts.
proc cell_boundary {y} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "$::env(INPUT_ODB) holds no global-route cell grid"
    }
    set nearest ""
    foreach boundary [$grid getGridY] {
        if {$nearest eq "" || abs($boundary - $y) < abs($nearest - $y)} {
            set nearest $boundary
        }
    }
    if {$nearest eq ""} {
        error "$::env(INPUT_ODB): the global-route cell grid has no rows"
    }
    return $nearest
}
set lower_line [cell_boundary [dbu [expr {($lower_y0 + $lower_y1) / 2}]]]
set upper_line [cell_boundary [dbu [expr {($upper_y0 + $upper_y1) / 2}]]]

# the openings between the die's edges and the spine macros, from west to east
set die [$block getDieArea]
set edges [list [$die xMin]]
foreach name [row_macros spine_upper] {
    set box [[find_macro $name] getBBox]
    lappend edges [$box xMin] [$box xMax]
}
lappend edges [$die xMax]
set openings [lmap {x0 x1} $edges {list $x0 $x1}]
set labels {"west end" "gap 1" "gap 2" "east end"}
if {[llength $openings] != [llength $labels]} {
    error "expected [llength $labels] openings in the spine rows, found [llength $openings]"
}

# vertical tracks of a layer between x0 and x1 (database units)
proc tracks {layer x0 x1} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set count 0
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lassign [$grid getGridPatternX $i] origin number step
        set first [expr {max(0, ($x0 - $origin + $step - 1) / $step)}]
        set last [expr {min($number - 1, ($x1 - 1 - $origin) / $step)}]
        incr count [expr {max(0, $last - $first + 1)}]
    }
    return $count
}

# Track use at two lines across the spine, one in each spine row: there a guide on Metal2 or Metal4 that
# spans the line takes a track of the opening that it overlaps most (a guide is a whole global-route cell wide, so one
# at a gap's edge reaches over the macro beside it), and one that overlaps no opening runs over a macro. An opening's
# figure is its more crowded line. Only the crossing nets count: the spine ends hold standard cells, whose local
# wiring there is left out.
set lines [list $lower_line $upper_line]
set counts [lrepeat [llength $lines] [lrepeat [llength $openings] 0]]
set over_macros 0
set guides 0
set crossing_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set north 0
    set south 0
    foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$y > $spine_y1} {
            set north 1
        } elseif {$y < $spine_y0} {
            set south 1
        }
    }
    set crossing [expr {$north && $south}]
    foreach guide [$net getGuides] {
        incr guides
        set layer [[$guide getLayer] getName]
        if {$layer ni {Metal2 Metal4} || !$crossing} continue
        set box [$guide getBox]
        for {set line 0} {$line < [llength $lines]} {incr line} {
            set y [lindex $lines $line]
            if {[$box yMin] >= $y || [$box yMax] <= $y} continue
            set found 0
            set widest 0
            for {set i 0} {$i < [llength $openings]} {incr i} {
                lassign [lindex $openings $i] x0 x1
                set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
                if {$width > $widest} {
                    set widest $width
                    set found [expr {$i + 1}]
                }
            }
            if {$found} {
                set i [expr {$found - 1}]
                lset counts $line $i [expr {[lindex $counts $line $i] + 1}]
            } else {
                incr over_macros
            }
        }
    }
    incr crossing_nets $crossing
}
if {$guides == 0} {
    fail "$::env(INPUT_ODB) holds no global-route guides"
}

puts [format "spine %.1f to %.1f um, lines at %s um: %d nets cross it" $spine_y0 $spine_y1 \
    [join [lmap y $lines {format %.1f [microns $y]}] ", "] $crossing_nets]
for {set i 0} {$i < [llength $openings]} {incr i} {
    lassign [lindex $openings $i] x0 x1
    set available [expr {[tracks Metal2 $x0 $x1] + [tracks Metal4 $x0 $x1]}]
    set used [tcl::mathfunc::max {*}[lmap row $counts {lindex $row $i}]]
    set use [expr {$available ? 100.0 * $used / $available : 100.0}]
    puts [format "FIGURE spine %-8s %7.1f to %7.1f um: %4d tracks used of %4d on Metal2 and Metal4, %5.1f%% (rows: %s; bar %s%%)" \
        [lindex $labels $i] [microns $x0] [microns $x1] $used $available $use \
        [join [lmap row $counts {lindex $row $i}] " "] $limit]
    if {$use > $limit} {
        fail [format "spine %s: %.1f%% of its tracks at global route, over %s%%" [lindex $labels $i] $use $limit]
    }
}
if {$over_macros} {
    fail "$over_macros guides cross the spine over a macro on Metal2 or Metal4"
}
if {$failures} {
    puts "SPINE CHECK FAIL: $failures"
    exit 1
}
puts "SPINE CHECK PASS"
