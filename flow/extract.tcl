# Extraction of the routed wires with the kit's rules, and one parasitic set for each timing corner. The rules are
# nominal; the slow corner takes the maximum capacitance and the fast corner the minimum, RC_CORNER_CAP giving the
# factor for each (the kit's rules lie about 12% from nominal either way). Each corner's SPEF is the nominal one with
# its capacitance unit scaled, so that the corners differ in that unit alone.
proc extract_corners {stem} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    set spefs {}
    foreach {corner factor} $::env(RC_CORNER_CAP) {
        set in [open $stem.spef r]
        set out [open $stem.$corner.spef w]
        set scaled 0
        while {[gets $in line] >= 0} {
            if {!$scaled && [regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line - value unit]} {
                set line "*C_UNIT [expr {$value * $factor}] $unit"
                set scaled 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$scaled} {
            error "$stem.spef has no *C_UNIT line to scale"
        }
        read_spef -corner $corner $stem.$corner.spef
        lappend spefs $stem.$corner.spef
    }

    # The port budgets count from the register nearest each clock's mean arrival, chosen when the SDC is read, so the
    # SDC is read again on the extracted wires. Chosen without them, the reference in route-12's first ECO run was not
    # sign-off's, and the repair there left an input 0.34 ns short of setup and 15 outputs short of hold.
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    return $spefs
}

# Global-route estimates for each timing corner: the platform's layer resistances and capacitances, scaled by the
# corner's factor as extraction is. A layer named in LAYER_CAPACITANCE takes that capacitance instead. The platform
# puts Metal5 at 0.086 fF/um, half of what extraction finds, so repair on the global routes sees long nets over the
# macro rows at much less than their load (run route-14).
proc corner_layer_rc {} {
    set rc [open $::env(PLATFORM_DIR)/setRC.tcl r]
    set lines [split [read $rc] \n]
    close $rc
    set layers 0
    foreach line $lines {
        if {![regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line - layer ohms farads]} {
            continue
        }
        if {[dict exists $::env(LAYER_CAPACITANCE) $layer]} {
            set farads [expr {[dict get $::env(LAYER_CAPACITANCE) $layer] * 1e-3}]
        }
        foreach {corner factor} $::env(RC_CORNER_CAP) {
            set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $factor}] -corner $corner
        }
        incr layers
    }
    if {$layers == 0} {
        error "no layer capacitance read from $::env(PLATFORM_DIR)/setRC.tcl"
    }
}
