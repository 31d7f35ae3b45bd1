# clock insertion and skew of the final layout at one corner in one mode: CORNER, MODE, INPUT_ODB, SPEF
set corner $::env(CORNER)
set libraries [dict create slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES]
define_corners $corner
foreach lib $::env([dict get $libraries $corner]) {
    read_liberty -corner $corner $lib
}
read_db $::env(INPUT_ODB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source flow/clocks.tcl

# extracted parasitics, or placement estimates for a database that is not routed yet
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set failures 0
proc fail {message} {
    global failures
    puts "CLOCK FAIL: $message"
    incr failures
}

# insertion and skew at the registers of each clock
set means {}
foreach clock {clk aclk} {
    set figures [clock_insertion $clock]
    if {![dict exists $figures $corner]} {
        fail "$clock reaches no register at $corner in $::env(MODE)"
        continue
    }
    lassign [dict get $figures $corner] mean earliest latest
    dict set means $clock $mean
    puts [format "CLOCK %s %s %s: insertion mean %.3f ns, min %.3f, max %.3f, skew %.3f" $::env(MODE) $corner $clock \
        $mean $earliest $latest [expr {$latest - $earliest}]]
}

# The two trees match within the plan's limit at the registers that carry paths between them, since those paths are
# timed as synchronous. The means over every register are printed beside them. With PIN_EDGES the constraints come
# without their driving cells, so the figures count from sharp edges at the pins and are reported, not judged.
set crossing [crossing_registers]
set gated [gated_registers]
set crossing_means {}
foreach clock {clk aclk} {
    set figures [clock_insertion $clock $crossing]
    if {![dict exists $figures $corner]} {
        fail "no $clock register launches or captures a path to the other clock at $corner in $::env(MODE)"
        continue
    }
    lassign [dict get $figures $corner] mean earliest latest
    dict set crossing_means $clock $mean
    puts [format "CLOCK %s %s %s crossing registers: insertion mean %.3f ns, min %.3f, max %.3f" $::env(MODE) $corner \
        $clock $mean $earliest $latest]
}
if {[dict size $crossing_means] == 2} {
    set offset [expr {[dict get $crossing_means aclk] - [dict get $crossing_means clk]}]
    if {[info exists ::env(PIN_EDGES)]} {
        puts [format "CLOCK %s %s aclk - clk: %+.3f ns at the %d crossing registers" $::env(MODE) $corner $offset \
            [dict size $crossing]]
    } else {
        puts [format "CLOCK %s %s aclk - clk: %+.3f ns at the %d crossing registers, at most %.3f" $::env(MODE) \
            $corner $offset [dict size $crossing] $::env(CLOCK_MATCH_LIMIT)]
    }
    if {![info exists ::env(PIN_EDGES)] && abs($offset) > $::env(CLOCK_MATCH_LIMIT)} {
        fail [format "aclk and clk mean insertion differ by %.3f ns at the crossing registers at %s in %s" $offset \
            $corner $::env(MODE)]
    }
}
if {[dict size $means] == 2} {
    puts [format "CLOCK %s %s aclk - clk over every register: %+.3f ns" $::env(MODE) $corner \
        [expr {[dict get $means aclk] - [dict get $means clk]}]]
}

# gated against ungated branches of each clock
foreach clock {clk aclk} {
    set ungated {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set name [string map {\\ {}} [get_full_name [$pin instance]]]
        if {![dict exists $gated $name]} {
            dict set ungated $name 1
        }
    }
    set branches {}
    foreach {branch cells} [list gated $gated ungated $ungated] {
        set figures [clock_insertion $clock $cells]
        if {[dict size $cells] && [dict exists $figures $corner]} {
            dict set branches $branch [dict get $figures $corner]
        }
    }
    foreach branch [dict keys $branches] {
        lassign [dict get $branches $branch] mean earliest latest
        puts [format "CLOCK %s %s %s %s branches: insertion mean %.3f ns, min %.3f, max %.3f" $::env(MODE) $corner \
            $clock $branch $mean $earliest $latest]
    }
    if {[dict size $branches] == 2} {
        puts [format "CLOCK %s %s %s gated - ungated: %+.3f ns" $::env(MODE) $corner $clock \
            [expr {[lindex [dict get $branches gated] 0] - [lindex [dict get $branches ungated] 0]}]]
    }
}

# SRAM clock pins against the clk registers
set offsets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "name == A_CLK"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk $corner]} {
        fail "[get_full_name $pin] has no clk arrival"
        continue
    }
    lappend offsets [expr {[sta::time_sta_ui [dict get $arrivals clk $corner]] - [dict get $means clk]}]
}
if {[llength $offsets] != 14} {
    fail "[llength $offsets] SRAM clock pins are clocked, the design has 14"
} else {
    puts [format "CLOCK %s %s SRAM clock pins: from %+.3f to %+.3f ns of the clk mean" $::env(MODE) $corner \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

if {$failures} {
    exit 1
}
