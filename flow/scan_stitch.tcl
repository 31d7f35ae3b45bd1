source flow/open.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc x_of {inst} {
    return [lindex [$inst getLocation] 0]
}

proc y_of {inst} {
    return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
    return [expr {[x_of $a] - [x_of $b]}]
}

proc by_y {a b} {
    return [expr {[y_of $a] - [y_of $b]}]
}

# scan registers by clock; the aclk registers make the last chain
set core_registers {}
set bus_registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    switch [clock_port $inst] {
        clk { lappend core_registers $inst }
        aclk { lappend bus_registers $inst }
        default { error "[$inst getName] has no clock port" }
    }
}

# clk registers: equal stripes from south to north, each stitched from west to east
set sorted [lsort -command by_y $core_registers]
set core_chains [expr {$chains - 1}]
set order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $sorted] / $core_chains}]
    set last [expr {($chain + 1) * [llength $sorted] / $core_chains - 1}]
    lappend order [lsort -command by_x [lrange $sorted $first $last]]
}
lappend order [lsort -command by_x $bus_registers]

# a synchronizer's first stage is followed straight by its second, so that it feeds nothing else
foreach synchronizer $synchronizers {
    set first [find_stage $synchronizer 0]
    set second [find_stage $synchronizer 1]
    set order [lmap chain $order {lsearch -all -inline -not -exact $chain $second}]
    for {set chain 0} {$chain < [llength $order]} {incr chain} {
        set position [lsearch -exact [lindex $order $chain] $first]
        if {$position >= 0} {
            lset order $chain [linsert [lindex $order $chain] [expr {$position + 1}] $second]
        }
    }
}

# stitch: scan_in, each register's scan input from the one before, scan_out
set enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
    set registers [lindex $order $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $registers {
        foreach {pin net} [list SCD $previous SCE $enable] {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    # scan_out was tied low until now
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getBTerms]] == 0} {
        foreach inst [lmap iterm [$tied getITerms] {$iterm getInst}] {
            if {![string match sg13g2_tielo [[$inst getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $tied
    }
    puts "scan chain $chain: [llength $registers] registers"
}

write_db $::env(OUTPUT_ODB)
