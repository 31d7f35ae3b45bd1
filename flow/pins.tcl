set assigned {}
foreach group [dict keys $port_groups] {
    set names [group_ports $group]
    lassign [pin_region $group] edge from to
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    lappend assigned {*}$names
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [lsearch -all -exact $assigned [$bterm getName]]] != 1} {
        error "port [$bterm getName] needs exactly one edge"
    }
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 1 -min_distance_in_tracks
