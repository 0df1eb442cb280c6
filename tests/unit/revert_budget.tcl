# The revert round against the time budget, on a made-up clock and round

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib fake_clock.tcl]

namespace eval ::fake {
    variable screen_ms 0
    variable round_ms 0
    variable rounds {}
}

proc advance {milliseconds} {
    set ::fake::now [expr {$::fake::now + $milliseconds}]
}

# A 10-minute budget started now, with the clock then moved to the given
# share of it.
proc budget_at {fraction} {
    set ::reclaim::settings $::reclaim::defaults
    ::reclaim::start_budget [dict create -time_budget 10]
    advance [expr {int(round($fraction * 600000))}]
}

# round_fits

# A step fits when it ends before the whole budget has passed, and the 80%
# rule for starting a round plays no part.
::unit::test round_fits_whole_budget {
    set problems {}
    foreach {fraction seconds expected} {
        0.0   540 1
        0.0   601 0
        0.5   299 1
        0.5   301 0
        0.85   60 1
        0.85  120 0
        1.01    1 0
    } {
        budget_at $fraction
        set got [::reclaim::round_fits [expr {$seconds * 1000}]]
        if {$got != $expected} {
            lappend problems "at $fraction of the budget, a step of $seconds s gives $got, expected $expected"
        }
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

::unit::test round_fits_with_no_budget {
    set ::reclaim::settings $::reclaim::defaults
    ::reclaim::start_budget {}
    advance [expr {1000 * 3600000}]
    ::unit::equal 1 [::reclaim::round_fits [expr {10 * 3600000}]] "a 10-hour step with no budget"
}

# the footprint phase

# The phase screens two downsizes, a and b. Every round fails at an endpoint
# whose cone holds a, so the revert round routes b alone. Screening and each
# round take the case's time on the clock, and nothing else does.
namespace eval ::ord {}
proc ::ord::get_db_block {} { return ::fake_block }
proc ::fake_block {method args} { return [lindex $args 0] }
proc ::reclaim::instance_nets {inst} { return [list net_$inst] }
proc ::reclaim::rebased_start {start current} { return {} }
proc ::reclaim::repair_targets {current} { return {} }
proc ::reclaim::main_slacks {} { return {} }
proc ::reclaim::repair_reserved_nets {targets} { return {} }
proc ::reclaim::screen_downsizes {batch reserved} {
    advance $::fake::screen_ms
    return {{resize a A_x2 A_x1} {resize b B_x2 B_x1}}
}
proc ::reclaim::repair_violations {batch routine targets} { return {} }
proc ::reclaim::screen_removals {batch edits} { return {} }
proc ::reclaim::read_markers {args} { return {} }
proc ::reclaim::route_round {base edits work tag start_markers held} {
    lappend ::fake::rounds [lmap edit $edits {lindex $edit 1}]
    advance $::fake::round_ms
    return [dict create checkpoint $work/$tag.odb edits $edits new {} markers {} gone 0 child {}]
}
proc ::reclaim::extract_checkpoint {args} { return {} }
proc ::reclaim::accept_scenes {args} { return {} }
proc ::reclaim::judge {baseline result rerouted} {
    return [dict create func_slow [list [list r0/D setup -1.0 0.0]]]
}
proc ::reclaim::apply_edits {edits direction} {}
proc ::reclaim::mend_failures {args} { return {} }
proc ::reclaim::record_round {args} {}
proc ::reclaim::settle_repair_tries {kept} {}
proc ::reclaim::fanin_instances {pin} { return {a} }
proc ::reclaim::balance_area {edits} { return $edits }

# Runs the phase from the given share of a 10-minute budget, or with no
# budget, and returns the edits of each round.
proc phase_rounds {fraction screen_seconds round_seconds} {
    if {$fraction eq ""} {
        set ::reclaim::settings $::reclaim::defaults
        ::reclaim::start_budget {}
    } else {
        budget_at $fraction
    }
    set ::fake::screen_ms [expr {int($screen_seconds * 1000)}]
    set ::fake::round_ms [expr {int($round_seconds * 1000)}]
    set ::fake::rounds {}
    set result [::reclaim::footprint_phase 7 /nowhere base.odb current]
    set batches [lindex $result 2]
    if {[llength $batches] != 1 || [lindex $batches 0 3] != 0} {
        ::unit::fail "the phase returned batches '$batches', expected one that was not accepted"
    }
    return $::fake::rounds
}

# The round starts at 300 s and ends at 440 s, and a second one would end at
# 580 s. Measured from the start of screening, the first would seem to take
# 260 s, which would not fit.
::unit::test revert_round_fits {
    ::unit::equal {{a b} b} [phase_rounds 0.3 120 140] "rounds"
}

# The round ends at 500 s, and a second one would end at 700 s.
::unit::test revert_round_past_budget {
    ::unit::equal {{a b}} [phase_rounds 0.5 0 200] "rounds"
}

# The round ends at 430 s, past 80% of the budget, and a second one would
# end at 530 s, within it.
::unit::test revert_round_past_eighty_percent {
    ::unit::equal {{a b} b} [phase_rounds 0.55 0 100] "rounds"
}

::unit::test revert_round_with_no_budget {
    ::unit::equal {{a b} b} [phase_rounds "" 0 36000] "rounds"
}

::unit::finish
