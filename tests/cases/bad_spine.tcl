# Gap 1 of the spine crowded: 100 more Metal4 guides across both spine rows in the gap, each on a net of its own that
# crosses the spine, so that its track use at global route passes any bar below 100%.
source flow/macros.tcl
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set west [[find_macro u_keystore.frame1_bank0] getBBox]
set east [[find_macro u_keystore.frame1_bank1] getBBox]
set lower [[find_macro u_keystore.frame1_bank2] getBBox]
set upper [[find_macro u_keystore.frame1_bank0] getBBox]
set x [expr {([$west xMax] + [$east xMin]) / 2}]
set added 0
foreach net [$block getNets] {
    if {$added == 100} break
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set north 0
    set south 0
    foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y > [$upper yMax]} {
            set north 1
        } elseif {$y < [$lower yMin]} {
            set south 1
        }
    }
    if {!($north && $south)} continue
    odb::dbGuide_create $net $metal4 $metal4 [odb::new_Rect $x [$lower yMin] [expr {$x + 1000}] [$upper yMax]] 0
    incr added
}
puts "bad spine: $added guides added across gap 1"
write_db $::env(OUTPUT_ODB)
