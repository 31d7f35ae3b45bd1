# repair_rerouting against stand-ins for the router, OpenROAD's tee, the database's nets and a repair that stops with
# RSZ-0074 a given number of times; exits 1 on the first result that differs from what is expected. The script to test
# is flow/hold.tcl, or the file given as the first argument.
source [expr {$argc ? [lindex $argv 0] : "flow/hold.tcl"}]
set env(REPORTS) /tmp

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
# nets of the stand-in database: a command for each, whose dont_touch flag is in ::dont_touch
namespace eval ord {}
proc ord::get_db_block {} {
    return stand_in_block
}
proc stand_in_block {method name} {
    if {$method ne "findNet" || $name ni {net_a net_b}} {
        return NULL
    }
    return $name
}
foreach name {net_a net_b} {
    proc $name {method args} [string map [list NAME $name] {
        switch $method {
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
        exit 1
    }
    puts "pass: $name"
}
proc attempt {stops {message RSZ-0074} {failing_nets {net_a net_a net_a net_a}} {dont_touch {net_a 0 net_b 0}}} {
    set ::calls {}
    set ::touch_seen {}
    set ::stops $stops
    set ::message $message
    set ::failing_nets $failing_nets
    set ::dont_touch $dont_touch
    set ::round_rerouted 0
    set ::round_held {}
    set ::round_guides {}
    set failed [catch {repair_rerouting build/round3 repair_stand_in -setup -verbose} result]
    return [list $failed $result]
}

# no stop: one repair, no route
lassign [attempt 0] failed result
expect "a repair without RSZ-0074 runs once" {!$failed && [llength $calls] == 1}
expect "its arguments pass through" {[lindex $calls 0] eq "repair -setup -verbose"}

# two stops: each is followed by the incremental route's end and a new start, then the repair again
lassign [attempt 2] failed result
expect "two stops are recovered" {!$failed && $::round_rerouted == 2}
expect "the guides are saved once, ahead of the first route" \
    {[llength [lsearch -all $calls save_guides]] == 1 &&
     [lsearch $calls save_guides] < [lsearch $calls "global_route*"] && $::round_guides eq {net {guide}}}
expect "each stop ends the incremental route and starts it again" \
    {[llength [lsearch -all $calls "global_route -end_incremental*"]] == 2 &&
     [llength [lsearch -all $calls "global_route -start_incremental"]] == 2}
expect "the repair runs three times" {[llength [lsearch -all $calls "repair *"]] == 3}
expect "the named net is held from the repair after its first stop" \
    {[lindex $::touch_seen 0] eq {net_a 0 net_b 0} && [lindex $::touch_seen 1] eq {net_a 1 net_b 0} &&
     [lindex $::touch_seen 2] eq {net_a 1 net_b 0}}
expect "it is held once and let go when the repair returns" \
    {[lsearch -all $calls "net_a setDoNotTouch *"] eq {1 9} && [lindex $calls 9] eq "net_a setDoNotTouch 0" &&
     $::dont_touch eq {net_a 0 net_b 0} && $::round_held eq {net_a}}

# two stops on two nets: both are held, and both let go
lassign [attempt 2 RSZ-0074 {net_a net_b}] failed result
expect "two nets are held" {!$failed && [lindex $::touch_seen 2] eq {net_a 1 net_b 1} && $::round_held eq {net_a net_b}}
expect "and let go" {$::dont_touch eq {net_a 0 net_b 0}}

# a net that was dont_touch before keeps the flag
lassign [attempt 1 RSZ-0074 {net_b} {net_a 0 net_b 1}] failed result
expect "a net held before is not let go" {!$failed && $::dont_touch eq {net_a 0 net_b 1} && $::round_held eq {}}

# a net that the design does not have: the changed nets are routed again, and nothing is held
lassign [attempt 1 RSZ-0074 {net_c}] failed result
expect "an unknown net holds nothing" {!$failed && $::round_rerouted == 1 && $::round_held eq {} &&
    [lsearch $calls "*setDoNotTouch*"] < 0}

# four stops: the fourth ends the repair with its error
lassign [attempt 4] failed result
expect "a fourth stop fails" {$failed && $result eq "RSZ-0074" && $::round_rerouted == 3}
expect "and lets its held net go" {$::dont_touch eq {net_a 0 net_b 0}}

# any other error passes through with no route
lassign [attempt 1 "RSZ-0062"] failed result
expect "another error is not retried" {$failed && $result eq "RSZ-0062" && $::round_rerouted == 0}
puts "repair_rerouting: every case passed"
