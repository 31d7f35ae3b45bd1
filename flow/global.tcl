# Global route of the design as the routing stages see it; the pad stage and the global-route stage share it. STEM
# names the congestion report and the database written on overflow. Returns the macro blockages that it adds.
proc route_globally {stem} {
    set block [ord::get_db_block]
    set folder [file dirname $::env(OUTPUT_ODB)]
    set obstructions {}

    # The clock pins stand one track from their neighbours, where the doubled spacing of the tree's root rule cannot
    # be met, so the two port nets route with the default rule.
    foreach port {clk aclk} {
        [[$block findBTerm $port] getNet] setNonDefaultRule NULL
    }

    # The SRAM obstructions leave short pieces of Metal2 and Metal4 track free over the macros, which the global
    # router strings into crossings that the detailed router cannot use, so nets across a macro row were estimated at
    # a third of their routed length. Each macro is blocked on Metal2 to Metal4 except along its pin edge.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pin_y ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set pin_y [[$iterm getBBox] yMin]
            break
        }
        set margin [expr {2 * [$block getDbUnitsPerMicron]}]
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set y0 [expr {[$box yMin] + $margin}]
            set y1 [$box yMax]
        } else {
            set y0 [$box yMin]
            set y1 [expr {[$box yMax] - $margin}]
        }
        foreach layer {Metal2 Metal3 Metal4} {
            set layer [[ord::get_db_tech] findLayer $layer]
            lappend obstructions [odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1]
        }
    }

    global_route_settings
    if {[catch {global_route -congestion_report_file $::env(REPORTS)/${stem}_congestion.rpt -verbose} message]} {
        write_db $folder/${stem}_failed.odb
        puts "global route overflows ($message): see $::env(REPORTS)/${stem}_congestion.rpt"
        exit 1
    }
    return $obstructions
}

# Estimates and track use of every global route, the ECO's incremental one too: each corner's capacitance as
# sign-off extracts it, and Metal2 and Metal3 keeping most of their tracks back, which moves wiring up to Metal4 and
# Metal5 and shortens the detailed route.
proc global_route_settings {} {
    corner_layer_rc
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
