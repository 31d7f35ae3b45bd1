# repair_rerouting against stand-ins for the router, OpenROAD's tee, the database's nets and a repair that stops with
# RSZ-0074 a given number of times; exits 1 on the first result that differs from what is expected. The script to test
# is flow/hold.tcl, or the file given as the first argument. The real router and resizer are probed by
# scripts/probe_rerouting.tcl (make probe-rerouting).
source [expr {$argc ? [lindex $argv 0] : "flow/hold.tcl"}]
set env(REPORTS) [file normalize [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] \
    test_rerouting_[pid]]]
file mkdir $env(REPORTS)

set calls {}
proc global_route {args} {
    lappend ::calls "global_route $args"
}
proc save_guides {} {
    lappend ::calls save_guides
    return {net {guide}}
}
# OpenROAD's tee copies what the command prints into the variable; the stand-in repair prints to it directly
proc tee {flag variable command} {
    set ::printed ""
    try {
        uplevel #0 $command
    } finally {
        set $variable $::printed
    }
}
# The router's files: net_a's route ends at (0 0) and (10 0), and its load u2/A stands at (20 0), off the route;
# net_b's route reaches both its pins. ::segment_line replaces net_a's second segment where it is set. A move of u2
# away from (100 0) and back, as renew_route makes it, gives net_a a route to u2/A.
namespace eval grt {}
proc grt::write_segments {file} {
    lappend ::calls "write_segments [file tail $file]"
    set second [expr {[info exists ::segment_line] ? $::segment_line : "0 0 Metal2 10 0 Metal2"}]
    set out [open $file w]
    puts $out "net_b\n(\n0 0 Metal1 0 0 Metal2\n0 0 Metal2 30 0 Metal2\n30 0 Metal2 30 0 Metal1\n)"
    puts $out "net_a\n(\n0 0 Metal1 0 0 Metal2\n$second\n10 0 Metal2 10 0 Metal1\n)"
    close $out
}
proc grt::write_pin_locations {file} {
    lappend ::calls "write_pin_locations [file tail $file]"
    set out [open $file w]
    puts $out "net_b 2\nu3/X 0 0\nu4/A 30 0\n"
    if {$::renewed_route} {
        puts $out "net_a 3\nu1/X 0 0\nu5/A 10 0\nu2/A 10 0\n"
    } else {
        puts $out "net_a 3\nu1/X 0 0\nu5/A 10 0\nu2/A 20 0\n"
    }
    close $out
}
# nets of the stand-in database: a command for each, whose dont_touch flag is in ::dont_touch; their terminals are
# commands too, and taking net_a's off-route load off and putting it back gives net_a a route to it
namespace eval ord {}
proc ord::get_db_block {} {
    return stand_in_block
}
proc stand_in_block {method {name ""}} {
    switch $method {
        getDbUnitsPerMicron { return 1 }
        getDieArea { return stand_in_die }
        findNet { return [expr {$name in {net_a net_b} ? $name : "NULL"}] }
    }
}
proc stand_in_die {method} {
    return 50
}
proc stand_in_master {method} {
    return 0
}
set terms {net_a {u1 X 1 u5 A 0 u2 A 0} net_b {u3 X 1 u4 A 0}}
dict for {name pins} $terms {
    set iterms {}
    foreach {inst pin output} $pins {
        proc $inst {method args} [string map [list INST $inst] {
            switch $method {
                getName { return INST }
                getMaster { return stand_in_master }
                getLocation { return [dict get $::locations INST] }
                setLocation {
                    lappend ::calls "INST setLocation $args"
                    if {"INST" eq "u2" && [dict get $::locations u2] ne $args && $args eq {100 0}} {
                        set ::renewed_route 1
                    }
                    dict set ::locations INST $args
                }
            }
        }]
        proc mterm_$pin {method} [list return $pin]
        proc iterm_${inst}_$pin {method args} [string map [list INST $inst PIN $pin OUTPUT $output NET $name] {
            switch $method {
                isOutputSignal { return OUTPUT }
                getInst { return INST }
                getMTerm { return mterm_PIN }
            }
        }]
        lappend iterms iterm_${inst}_$pin
    }
    proc $name {method args} [string map [list NAME $name ITERMS $iterms] {
        switch $method {
            getName { return NAME }
            getITerms { return {ITERMS} }
            isDoNotTouch { return [dict get $::dont_touch NAME] }
            setDoNotTouch { lappend ::calls "NAME setDoNotTouch $args"; dict set ::dont_touch NAME [lindex $args 0] }
        }
    }]
}
# the repair prints the error with the next net of ::failing_nets, as OpenROAD's logger does, and raises its code
proc repair_stand_in {args} {
    lappend ::calls "repair $args"
    lappend ::touch_seen $::dont_touch
    if {$::stops > 0} {
        incr ::stops -1
        set net [lindex $::failing_nets 0]
        set ::failing_nets [lrange $::failing_nets 1 end]
        append ::printed "\[ERROR $::message\] Failed to build tree from global routes for pin 'driver/Q' and net '$net'\
            at grid (1, 2): found route to 7 pins, expected 8\n"
        error $::message
    }
}
proc expect {name condition} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL: $name"
        puts "calls: [join $::calls \n]"
        puts "notes: [join $::rerouting_notes \n]"
        exit 1
    }
    puts "pass: $name"
}
proc attempt {stops {message RSZ-0074} {failing_nets {}} {dont_touch {net_a 0 net_b 0}}} {
    if {![llength $failing_nets]} {
        set failing_nets [lrepeat [expr {$::rerouting_runs + 1}] net_a]
    }
    set ::calls {}
    set ::touch_seen {}
    set ::stops $stops
    set ::message $message
    set ::failing_nets $failing_nets
    set ::dont_touch $dont_touch
    set ::renewed_route 0
    set ::locations {u1 {0 0} u5 {10 0} u2 {100 0} u3 {0 0} u4 {70 0}}
    set ::round_rerouted 0
    set ::round_renewed {}
    set ::round_held {}
    set ::round_guides {}
    set ::rerouting_notes {}
    set failed [catch {repair_rerouting build/round3 repair_stand_in -setup -verbose} result]
    return [list $failed $result]
}
proc position {pattern} {
    return [lsearch $::calls $pattern]
}

# no stop: one repair, no route
lassign [attempt 0] failed result
expect "a repair without RSZ-0074 runs once" {!$failed && [llength $calls] == 1}
expect "its arguments pass through" {[lindex $calls 0] eq "repair -setup -verbose"}

# one stop: the named net is routed again, with the cell of its load off the route moved away and back, then the
# repair again
lassign [attempt 1] failed result
expect "one stop is recovered" {!$failed && $::round_rerouted == 1 && [llength [lsearch -all $calls "repair *"]] == 2}
expect "the guides are saved once, ahead of the first route" \
    {[llength [lsearch -all $calls save_guides]] == 1 && [position save_guides] < [position "global_route*"] &&
     $::round_guides eq {net {guide}}}
expect "the pin off the route is reported" \
    {[lindex $::rerouting_notes 0] eq "RSZ-0074 in repair_stand_in on net_a: pins off its global route: u2/A"}
expect "that load's cell moves away towards the middle, the changed nets are routed, it moves back and they are routed again" \
    {[position "u2 setLocation 80 0"] > [position "write_pin_locations *"] &&
     [position "global_route -end_incremental*round3_rerouted1_renewed*"] > [position "u2 setLocation 80 0"] &&
     [position "u2 setLocation 100 0"] > [position "global_route -end_incremental*round3_rerouted1_renewed*"] &&
     [position "global_route -end_incremental*round3_rerouted1_congestion*"] > [position "u2 setLocation 100 0"] &&
     [llength [lsearch -all $calls "global_route -end_incremental*"]] == 2 &&
     [llength [lsearch -all $calls "global_route -start_incremental"]] == 2 &&
     [lindex $calls end] eq "repair -setup -verbose" &&
     [position "write_pin_locations round3_rerouted1_after.pins"] > [position "u2 setLocation 100 0"] &&
     [dict get $::locations u2] eq {100 0}}
expect "the new route is read and reaches every pin" \
    {[lindex $::rerouting_notes 1] eq "RSZ-0074 in repair_stand_in on net_a: routed again with the cell of u2/A moved away and back" &&
     [lindex $::rerouting_notes 2] eq "net_a after the route: pins off its global route: none" &&
     $::round_renewed eq {net_a} && $::round_held eq {}}
expect "nothing is held" {[position "*setDoNotTouch*"] < 0 && [lindex $::touch_seen 1] eq {net_a 0 net_b 0}}

# a second stop on the net that was routed again: it is held from the repair, and let go when the repair returns
lassign [attempt 2] failed result
expect "two stops are recovered" {!$failed && $::round_rerouted == 2 && [llength [lsearch -all $calls "repair *"]] == 3}
expect "the net is routed again once" {[llength [lsearch -all $calls "u2 setLocation 80 0"]] == 1 && $::round_renewed eq {net_a}}
expect "the named net is held after its second stop" \
    {[lindex $::touch_seen 1] eq {net_a 0 net_b 0} && [lindex $::touch_seen 2] eq {net_a 1 net_b 0} &&
     $::round_held eq {net_a}}
expect "and let go when the repair returns" \
    {[lsearch -all $calls "net_a setDoNotTouch *"] eq [list [position "net_a setDoNotTouch 1"] [expr {[llength $calls] - 1}]] &&
     [lindex $calls end] eq "net_a setDoNotTouch 0" && $::dont_touch eq {net_a 0 net_b 0}}

# stops on two nets: each is routed again, nothing is held; net_b has no pin off its route, and its load's cell moves
# towards the middle of the die (it stands right of the middle, so it moves left)
lassign [attempt 2 RSZ-0074 {net_a net_b}] failed result
expect "two nets are routed again" {!$failed && $::round_renewed eq {net_a net_b} && $::round_held eq {}}
expect "net_b's load moves away and back" \
    {[position "u4 setLocation 50 0"] > 0 && [position "u4 setLocation 70 0"] > [position "u4 setLocation 50 0"] &&
     [lsearch $::rerouting_notes "RSZ-0074 in repair_stand_in on net_b: pins off its global route: none"] >= 0}

# a net that was dont_touch before keeps the flag
lassign [attempt 2 RSZ-0074 {net_b net_b} {net_a 0 net_b 1}] failed result
expect "a net held before is not let go" {!$failed && $::dont_touch eq {net_a 0 net_b 1} && $::round_held eq {}}

# a net that the design does not have: the changed nets are routed again, and nothing is routed again or held
lassign [attempt 1 RSZ-0074 {net_c}] failed result
expect "an unknown net holds nothing" {!$failed && $::round_rerouted == 1 && $::round_held eq {} &&
    $::round_renewed eq {} && [position "*setDoNotTouch*"] < 0 && [position "*setLocation*"] < 0}

# one stop more than ::rerouting_runs ends the repair with its error
lassign [attempt [expr {$::rerouting_runs + 1}]] failed result
expect "a stop after $::rerouting_runs runs again fails" \
    {$::rerouting_runs == 8 && $failed && $result eq "RSZ-0074" && $::round_rerouted == $::rerouting_runs}
expect "and lets its held net go" {$::dont_touch eq {net_a 0 net_b 0}}

# any other error passes through with no route
lassign [attempt 1 "RSZ-0062"] failed result
expect "another error is not retried" {$failed && $result eq "RSZ-0062" && $::round_rerouted == 0}

# a segment that does not read as one stops the retry
set ::segment_line "0 0 Metal2 10"
lassign [attempt 1] failed result
unset ::segment_line
expect "an unparsed segment fails" {$failed && [string match "route_gaps: unparsed segment of net_a*" $result]}

# the round's report of stale routes reads every net: net_a misses u2/A, net_b misses nothing
set ::renewed_route 0
set ::calls {}
set stale [stale_routes build/round3]
set report [exec cat $env(REPORTS)/round3_stale_routes.rpt]
expect "the stale routes are net_a's alone" {$stale eq {net_a u2/A}}
expect "and reported" {$report eq "nets whose global route misses a pin at the round's start: 1\nnet_a: u2/A"}
expect "the router's files are deleted" {![file exists $env(REPORTS)/round3_routes.segments] &&
    ![file exists $env(REPORTS)/round3_routes.pins]}
set ::renewed_route 1
expect "a route through every pin is not stale" {[stale_routes build/round3] eq {}}
# a pin line that does not read as one stops it
set file [open $env(REPORTS)/bad.pins w]
puts $file "net_a 2\nu1/X 0 0\nu5/A 10\n"
close $file
set file [open $env(REPORTS)/bad.segments w]
puts $file "net_a\n(\n0 0 Metal2 10 0 Metal2\n)"
close $file
expect "an unparsed pin fails" {[catch {read_route_gaps $env(REPORTS)/bad} message] &&
    [string match "route_gaps: unparsed pin in *" $message]}

file delete -force $env(REPORTS)
puts "repair_rerouting: every case passed"
