# A reroute round stopped by its time limit leaves the Vt checkpoint

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
package require json

# The round's child is given 20 s, far less than its pin access alone. The
# masters that the stock flow avoids are kept out as the block's own setup
# does, so that screening leaves downsizes for the round.
set ::unit::run_timeout [expr {[info exists ::env(UNIT_RUN_TIMEOUT)] ? $::env(UNIT_RUN_TIMEOUT) : 450}]
set settings {threads 4 footprint_phase 1 footprint_batch_size 5 reroute_timeout 20 vt_min_slack 60}

::unit::test stopped_round {
    ::unit::needs_start
    set setup [file join [::unit::scratch setup] setup.tcl]
    ::unit::write_text $setup "source [list $::unit::setup_lib]
slow_corner
fast_corner
both_modes
layer_rc
reclaim_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
run_start
"
    set run [::unit::run_reclaim stopped_round $setup [list UNIT_SETTINGS $::settings]]
    set out [dict get $run out]
    set work [file join $out work]
    ::unit::equal 0 [dict get $run status] "exit status"
    set log [::unit::read_text [file join $out run.log]]

    # the round, and no other child, ran out of time
    if {![regexp {(footprint\d+_0): reroute failed \(reclaim: reroute.tcl for \1 timed out after 20 s and was stopped} $log -> tag]} {
        ::unit::fail "run.log shows no round stopped by its time limit"
    }
    ::unit::true {[regexp {start_drc: read} $log]} "the checkpoint's marker count did not finish"
    ::unit::true {![file exists [file join $work $tag.odb]]} "the stopped round wrote $tag.odb"

    # the stopped OpenROAD is gone
    set pid_file [file join $work $tag.reroute.log.pid]
    ::unit::true {[file exists $pid_file]} "no process id recorded for $tag"
    set pid [string trim [::unit::read_text $pid_file]]
    ::unit::true {[string is integer -strict $pid]} "process id '$pid' of $tag"
    if {[file exists /proc/$pid/cmdline]
            && [string first reroute.tcl [::unit::read_text /proc/$pid/cmdline]] >= 0} {
        ::unit::fail "the router of $tag (process $pid) is still running"
    }

    # result.odb is the Vt checkpoint, and the summary says the round failed
    ::unit::equal [::unit::checksum [file join $work vt.odb]] [::unit::checksum [file join $out result.odb]] \
        "checksum of result.odb against the Vt checkpoint"
    set summary [json::json2dict [::unit::read_text [file join $out summary.json]]]
    ::unit::equal 0 [dict get $summary edits downsizes] "downsizes in summary.json"
    set footprint [lmap batch [dict get $summary batches] {
        expr {[dict get $batch kind] eq "footprint" ? $batch : [continue]}
    }]
    ::unit::equal 1 [llength $footprint] "footprint batches in summary.json"
    ::unit::equal false [dict get [lindex $footprint 0] accepted] "footprint batch accepted"
    ::unit::true {[dict get [lindex $footprint 0] edits] > 0} "the footprint batch tried no edit"
    ::unit::equal edited [dict get $summary result] "result in summary.json"
}

::unit::finish
