# clk moved east by one Metal4 track
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set pitch [lindex [[$block findTrackGrid $metal4] getGridPatternX 0] 2]
foreach bpin [[$block findBTerm clk] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [expr {[$box xMin] + $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create [$block findBTerm clk]]
    odb::dbBox_create $moved $layer {*}$rect
    $moved setPlacementStatus $status
}
puts "bad pins: clk moved by $pitch database units"
write_db $::env(OUTPUT_ODB)
