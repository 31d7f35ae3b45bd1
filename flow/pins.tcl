# Both revisions take release 1.0's pins from the table, shape for shape and with their placement status
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set table [open flow/pins.tsv]
set lines [split [string trimright [read $table] \n] \n]
close $table
if {[lindex $lines 1] ne [join {port layer x_min y_min x_max y_max status} \t]} {
    error "flow/pins.tsv: line 2 is not the column header"
}

set shapes [dict create]
set number 2
foreach line [lrange $lines 2 end] {
    incr number
    set fields [split $line \t]
    lassign $fields name layer_name x0 y0 x1 y1 status
    set layer [$tech findLayer $layer_name]
    if {[llength $fields] != 7 || $layer eq "NULL" || $status ni {PLACED FIXED}
        || ![string is double -strict $x0] || ![string is double -strict $y0]
        || ![string is double -strict $x1] || ![string is double -strict $y1]} {
        error "flow/pins.tsv line $number does not read: $line"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "flow/pins.tsv line $number: the design has no port $name"
    }
    dict lappend shapes $name [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $status]
}

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $shapes [$bterm getName]]} {
        error "port [$bterm getName] has no row in flow/pins.tsv"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach shape [dict get $shapes [$bterm getName]] {
        lassign $shape layer x0 y0 x1 y1 status
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus $status
        incr placed
    }
}
puts "pins from flow/pins.tsv: $placed shapes on [dict size $shapes] ports"
