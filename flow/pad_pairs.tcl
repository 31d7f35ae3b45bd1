# The aclk pads stand in one chain between the aclk port and its tree, so that a change of one pad's cell shifts
# aclk's mean insertion at a corner by nearly the same amount whatever the other pads are. choose_aclk_pads changes one
# pad at a time and keeps none where every single change overshoots: in run clean-05 the highlight's one delay gate
# changed to sg13g2_dlygate4sd2_1 took aclk - clk from +0.127 to -0.183 ns at slow, while that change together with a
# sg13g2_buf_8 changed to the same cell brought it to +0.006 ns at slow and -0.032 ns at fast. Here each change of one
# pad to a cell of CLOCK_PAD_PAIR_CELLS is timed alone, each pair of changes on two pads is predicted as the sum of
# their shifts, and the CLOCK_PAD_PAIR_TRIES pairs predicted best are timed. The best timed pair is kept when it
# lowers the worst offset of the corners. Needs clocks.tcl; returns the worst offset in ns.

# aclk's mean insertion less clk's, in ns: {corner offset}
proc signed_aclk_offsets {} {
    set clk [crossing_insertion clk]
    return [dict map {corner figures} [crossing_insertion aclk] {
        expr {[lindex $figures 0] - [lindex [dict get $clk $corner] 0]}
    }]
}

proc worst_offset_of {offsets} {
    set worst 0.0
    dict for {corner value} $offsets {
        set worst [expr {max($worst, abs($value))}]
    }
    return $worst
}

proc choose_aclk_pad_pairs {} {
    set block [ord::get_db_block]
    set now [signed_aclk_offsets]
    set offset [worst_offset_of $now]
    puts [format "pad pairs: aclk - clk at most %.3f ns before" $offset]
    if {$offset <= $::env(CLOCK_MATCH_TOLERANCE)} {
        return $offset
    }
    set pads {}
    foreach inst [$block getInsts] {
        if {[string match aclk_pad_* [$inst getName]]} {
            lappend pads [$inst getName]
        }
    }
    set pads [lsort -dictionary $pads]
    if {[llength $pads] < 2} {
        puts "pad pairs: [llength $pads] pads, no pair to change"
        return $offset
    }

    # each single change: {pad cell {corner shift}}
    set kept [dict create]
    set shifts {}
    foreach pad $pads {
        dict set kept $pad [[[$block findInst $pad] getMaster] getName]
        foreach cell $::env(CLOCK_PAD_PAIR_CELLS) {
            if {$cell eq [dict get $kept $pad]} continue
            replace_cell $pad $cell
            set trial [signed_aclk_offsets]
            lappend shifts [list $pad $cell [dict map {corner value} $trial {expr {$value - [dict get $now $corner]}}]]
        }
        replace_cell $pad [dict get $kept $pad]
    }

    # every pair on two pads, predicted as the sum of its two shifts
    set predicted {}
    set count [llength $shifts]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shifts $i] pad_a cell_a shift_a
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shifts $j] pad_b cell_b shift_b
            if {$pad_a eq $pad_b} continue
            set sum [dict map {corner value} $now {
                expr {$value + [dict get $shift_a $corner] + [dict get $shift_b $corner]}
            }]
            lappend predicted [list [worst_offset_of $sum] $pad_a $cell_a $pad_b $cell_b]
        }
    }
    set predicted [lsort -real -index 0 $predicted]

    set best $offset
    set best_pair {}
    foreach candidate [lrange $predicted 0 [expr {$::env(CLOCK_PAD_PAIR_TRIES) - 1}]] {
        lassign $candidate guess pad_a cell_a pad_b cell_b
        replace_cell $pad_a $cell_a
        replace_cell $pad_b $cell_b
        set timed [signed_aclk_offsets]
        set worst [worst_offset_of $timed]
        puts [format "pad pairs: %s %s and %s %s, predicted %.3f ns, timed %.3f ns (%s)" $pad_a $cell_a $pad_b $cell_b \
            $guess $worst [join [dict values [dict map {corner value} $timed {format "%s %+.3f" $corner $value}]] ", "]]
        if {$worst < $best - 1e-4} {
            set best $worst
            set best_pair [list $pad_a $cell_a $pad_b $cell_b]
        }
        replace_cell $pad_a [dict get $kept $pad_a]
        replace_cell $pad_b [dict get $kept $pad_b]
    }
    if {[llength $best_pair]} {
        lassign $best_pair pad_a cell_a pad_b cell_b
        replace_cell $pad_a $cell_a
        replace_cell $pad_b $cell_b
        puts [format "pad pairs: %s from %s to %s and %s from %s to %s, aclk - clk at most %.3f ns" \
            $pad_a [dict get $kept $pad_a] $cell_a $pad_b [dict get $kept $pad_b] $cell_b $best]
    } else {
        puts [format "pad pairs: no pair of %d tried lowers aclk - clk from %.3f ns" \
            [llength [lrange $predicted 0 [expr {$::env(CLOCK_PAD_PAIR_TRIES) - 1}]]] $offset]
    }
    return $best
}
