# repair_rerouting against stand-ins for the router and a repair that stops with RSZ-0074 a given number of times;
# exits 1 on the first result that differs from what is expected
source flow/hold.tcl
set env(REPORTS) /tmp

set calls {}
proc global_route {args} {
    lappend ::calls "global_route $args"
}
proc save_guides {} {
    lappend ::calls save_guides
    return {net {guide}}
}
proc repair_stand_in {args} {
    lappend ::calls "repair $args"
    if {$::stops > 0} {
        incr ::stops -1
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
proc attempt {stops {message RSZ-0074}} {
    set ::calls {}
    set ::stops $stops
    set ::message $message
    set ::round_rerouted 0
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
    {[lsearch -all $calls save_guides] eq {1} && $::round_guides eq {net {guide}}}
expect "each stop ends the incremental route and starts it again" \
    {[llength [lsearch -all $calls "global_route -end_incremental*"]] == 2 &&
     [llength [lsearch -all $calls "global_route -start_incremental"]] == 2}
expect "the repair runs three times" {[llength [lsearch -all $calls "repair *"]] == 3}

# four stops: the fourth ends the repair with its error
lassign [attempt 4] failed result
expect "a fourth stop fails" {$failed && $result eq "RSZ-0074" && $::round_rerouted == 3}

# any other error passes through with no route
lassign [attempt 1 "RSZ-0062"] failed result
expect "another error is not retried" {$failed && $result eq "RSZ-0062" && $::round_rerouted == 0}
puts "repair_rerouting: every case passed"
