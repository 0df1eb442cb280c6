# Shares of the time budget, on a made-up clock

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib fake_clock.tcl]

namespace eval ::fake {
    variable step_ms 0
    variable screened {}
}

# A 10-minute budget started now, with the clock then moved to the given
# share of it.
proc budget_at {fraction} {
    set ::reclaim::settings $::reclaim::defaults
    ::reclaim::start_budget [dict create -time_budget 10]
    set ::fake::now [expr {$::fake::now + int(round($fraction * 600000))}]
}

proc left {share} {
    if {$share eq ""} { return [::reclaim::budget_left] }
    return [::reclaim::budget_left [::reclaim::setting $share]]
}

# budget_left by share

::unit::test default_screen_share {
    set ::reclaim::settings $::reclaim::defaults
    ::unit::number 0.55 [::reclaim::setting screen_budget_share] screen_budget_share
}

# Each share is open just before it and closed from it on, and the Vt share
# closes before removal screening, which closes before the reroute round.
::unit::test shares_in_order {
    set problems {}
    foreach {fraction vt screen round} {
        0.0   1 1 1
        0.399 1 1 1
        0.4   0 1 1
        0.549 0 1 1
        0.55  0 0 1
        0.799 0 0 1
        0.8   0 0 0
        1.2   0 0 0
    } {
        budget_at $fraction
        foreach {share expected} [list vt_budget_share $vt screen_budget_share $screen "" $round] {
            set got [left $share]
            if {$got != $expected} {
                lappend problems "at $fraction of the budget, [expr {$share eq "" ? "the round" : $share}] gives $got, expected $expected"
            }
        }
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

::unit::test no_budget_never_stops {
    set ::reclaim::settings $::reclaim::defaults
    ::reclaim::start_budget {}
    set ::fake::now [expr {$::fake::now + 1000 * 3600000}]
    foreach share {vt_budget_share screen_budget_share ""} {
        ::unit::equal 1 [left $share] "budget left for '$share' with no budget"
    }
}

# removal screening
# Every screening takes 60 s of a 10-minute budget, so the share of 0.55
# (330 s) lets six buffers be screened, at 0 to 300 s. The Vt share would
# allow four and the 80% rule eight.

namespace eval ::ord {}
proc ::ord::get_db_block {} { return ::fake_block }
proc ::fake_block {method args} { return [lindex $args 0] }
proc ::reclaim::instance_nets {inst} { return [list net_$inst] }
proc ::reclaim::apply_edits {edits direction} {}
proc ::reclaim::screen_all {} { return {} }
proc ::reclaim::electrical_slacks {} { return [dict create slew {} capacitance {}] }
proc ::reclaim::restore_buffer {name} {}
proc ::reclaim::removal_candidates {} {
    return [lmap index {0 1 2 3 4 5 6 7 8 9 10 11} {set name buf$index}]
}
proc ::reclaim::screen_removal {name batch} {
    lappend ::fake::screened $name
    set ::fake::now [expr {$::fake::now + $::fake::step_ms}]
    return [dict create role repeater outcome kept check setup slack 1.0 scene func_slow]
}

proc screen {share} {
    budget_at 0.0
    if {$share ne ""} { reclaim_set screen_budget_share $share }
    set ::fake::screened {}
    set ::fake::step_ms 60000
    set ::reclaim::buffer_untried [dict create]
    ::reclaim::screen_removals 7 {}
    return [llength $::fake::screened]
}

::unit::test screening_stops_at_share {
    ::unit::equal 6 [screen ""] "buffers screened"
    ::unit::equal {buf0 buf1 buf2 buf3 buf4 buf5} $::fake::screened "buffers screened"
    ::unit::equal {buf6 buf7 buf8 buf9 buf10 buf11} [dict keys $::reclaim::buffer_untried] "buffers left untried"
}

::unit::test screening_share_follows_setting {
    ::unit::equal 3 [screen 0.3] "buffers screened with a share of 0.3"
    ::unit::equal 9 [dict size $::reclaim::buffer_untried] "buffers left untried"
}

::unit::finish
