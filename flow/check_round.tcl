# Reroute rounds of a run, from its summary.json (usage: tclsh flow/check_round.tcl SUMMARY)
# Fails unless at least one round routed and every routed round left every
# protected wire as it was. Whether each round was kept is reported.

package require json

proc fail {text} {
    puts stderr "check_round: error: $text"
    exit 1
}

if {[llength $argv] != 1} { fail "usage: check_round.tcl SUMMARY" }
set path [lindex $argv 0]
if {![file exists $path]} { fail "missing file: $path" }
set channel [open $path]
set summary [json::json2dict [read $channel]]
close $channel
if {![dict exists $summary rounds]} { fail "$path has no rounds" }

set routed 0
foreach round [dict get $summary rounds] {
    foreach key {tag edits protected_nets_compared protected_nets_changed markers_new kept} {
        if {![dict exists $round $key]} { fail "a round in $path has no $key" }
    }
    set tag [dict get $round tag]
    set compared [dict get $round protected_nets_compared]
    set changed [dict get $round protected_nets_changed]

    # A round whose child never finished has no comparison, so it did not route.
    if {$compared in {"" null}} {
        puts "round $tag: [dict get $round edits] edits, not routed"
        continue
    }
    if {![string is integer -strict $compared] || $compared < 1} { fail "round $tag compared no protected net" }
    if {$changed ne 0} { fail "round $tag moved $changed protected nets" }
    incr routed
    puts [format "round %s: %d edits, %d protected nets unchanged, %s new markers, %s" $tag \
        [dict get $round edits] $compared [dict get $round markers_new] \
        [expr {[dict get $round kept] eq "true" || [dict get $round kept] == 1 ? "kept" : "not kept"}]]
}
if {!$routed} { fail "no round routed" }
puts "check_round: $routed rounds routed, every protected wire unchanged"
