source flow/open.tcl
source flow/macros.tcl

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# every endpoint constrained
set report [sta::redirect_string_begin; check_setup -verbose -unconstrained_endpoints; sta::redirect_string_end]
if {[regexp {(\d+) unconstrained endpoint} $report -> count]} {
    puts $report
    fail "$count unconstrained endpoints"
}

# macros: fixed, inside the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 14} {
    fail "[llength $macros] macros placed, 14 expected"
}

# supplies: every supply pin on VDD or VSS, both nets joined up, and the block's supply pins present
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
    }
}
foreach net {VDD VSS} {
    if {[$block findBTerm $net] eq "NULL"} {
        fail "no supply pin $net"
    }
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}

if {$failures} {
    puts "check_flow: FAIL ($failures)"
    exit 1
}
puts "check_flow: passed"
