# The highlight revision ships with the base's pin placement, so every signal pin is copied, shape for shape, from
# the base's placed database in PIN_SOURCE. Pins do not move after global placement, so that database holds the
# base's final pins. Sourced by place.tcl in place of pins.tcl, between the placement without pins and the
# timing-driven placement, so that the cells are placed for the pins that the revision ships with.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set source [odb::dbDatabase_create]
odb::read_db $source $::env(PIN_SOURCE)
set source_block [[$source getChip] getBlock]

set copied 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set base_bterm [$source_block findBTerm [$bterm getName]]
    if {$base_bterm eq "NULL" || [llength [$base_bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin in $::env(PIN_SOURCE)"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach base_bpin [$base_bterm getBPins] {
        set bpin [odb::dbBPin_create $bterm]
        foreach box [$base_bpin getBoxes] {
            set layer [$tech findLayer [[$box getTechLayer] getName]]
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        $bpin setPlacementStatus [$base_bpin getPlacementStatus]
    }
    incr copied
}

# the base may have no port that this design lacks
foreach base_bterm [$source_block getBTerms] {
    if {[$block findBTerm [$base_bterm getName]] eq "NULL"} {
        error "port [$base_bterm getName] of $::env(PIN_SOURCE) is not in the design"
    }
}
odb::dbDatabase_destroy $source
puts "pins copied from $::env(PIN_SOURCE): $copied ports"
