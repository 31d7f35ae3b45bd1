# Global placement with one unit's logic held in a box: flow/place.tcl's two passes, then the unit's registers and the
# logic that feeds them moved into PLACE_CLUSTER_BOX (x0 y0 x1 y1 in microns) and a third pass that starts from
# there rather than from a new quadratic placement.
#
# The highlight's lighting unit takes the normal from the south band and the light and half vectors from the north
# band's settings. Its registers land in the north band, but the quadratic start of the second pass draws most of its
# logic into the south band's middle, across the spine from the settings and the shader (run repair-01), and repair at
# global route then ended 3.5 ns short. A third pass from the moved cells keeps the logic beside the falloff table.
source flow/place.tcl

set block [ord::get_db_block]

proc is_register {inst} {
    return [regexp {^sg13g2_(s?df|dl[lh]|lgcp|slgcp)} [[$inst getMaster] getName]]
}

# the unit's cells, and from its registers back through logic to other registers, macros and ports
set cone [dict create]
set work {}
foreach inst [$block getInsts] {
    if {[string match "$::env(PLACE_CLUSTER).*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        dict set cone [$inst getName] $inst
        if {[is_register $inst]} {
            lappend work $inst
        }
    }
}
set registers [llength $work]
if {$registers == 0} {
    error "PLACE_CLUSTER $::env(PLACE_CLUSTER) names no register"
}
while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set source [$driver getInst]
            if {![$driver isOutputSignal] || [[$source getMaster] isBlock] || [is_register $source]
                || [dict exists $cone [$source getName]]} {
                continue
            }
            dict set cone [$source getName] $source
            lappend work $source
        }
    }
}

# The cone is mapped into the box, keeping its cells' order in x and y, from the span of all but its outer 2% on
# each side.
proc span {values} {
    set values [lsort -integer $values]
    set count [llength $values]
    return [list [lindex $values [expr {$count / 50}]] [lindex $values [expr {$count - 1 - $count / 50}]]]
}
proc inside {name} {
    global box
    lassign [[dict get $::cone $name] getLocation] x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= [dbu $x0] && $x <= [dbu $x1] && $y >= [dbu $y0] && $y <= [dbu $y1]}]
}
set box $::env(PLACE_CLUSTER_BOX)
lassign $box x0 y0 x1 y1
set before [llength [lmap name [dict keys $cone] {expr {[inside $name] ? 1 : [continue]}}]]
lassign [span [lmap inst [dict values $cone] {lindex [$inst getLocation] 0}]] from_x0 from_x1
lassign [span [lmap inst [dict values $cone] {lindex [$inst getLocation] 1}]] from_y0 from_y1
dict for {name inst} $cone {
    lassign [$inst getLocation] x y
    set fx [expr {min(1.0, max(0.0, ($x - $from_x0) / double(max(1, $from_x1 - $from_x0))))}]
    set fy [expr {min(1.0, max(0.0, ($y - $from_y0) / double(max(1, $from_y1 - $from_y0))))}]
    $inst setLocation [expr {[dbu $x0] + round($fx * ([dbu $x1] - [dbu $x0]))}] \
        [expr {[dbu $y0] + round($fy * ([dbu $y1] - [dbu $y0]))}]
}
puts [format "PLACE_CLUSTER %s: %d registers, %d cells with their logic, %d inside %s before the move, from %.0f %.0f %.0f %.0f" \
    $::env(PLACE_CLUSTER) $registers [dict size $cone] $before $box \
    [microns $from_x0] [microns $from_y0] [microns $from_x1] [microns $from_y1]]

global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -timing_driven {*}$routability
global_connect

set after [llength [lmap name [dict keys $cone] {expr {[inside $name] ? 1 : [continue]}}]]
puts [format "PLACE_CLUSTER %s: %d of %d cells inside %s after the third pass" $::env(PLACE_CLUSTER) $after \
    [dict size $cone] $box]
write_db $::env(OUTPUT_ODB)
