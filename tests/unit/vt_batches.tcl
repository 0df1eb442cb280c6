# Batch sizes and the time budget of the Vt phase, with the batch stubbed

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

# Each batch keeps what the case's rule gives and moves a made-up clock on,
# so that no timing is needed. Only the first pass is run, because the
# candidate list is empty from the second call on.
namespace eval ::fake {
    variable now 1700000000000
    variable step_ms 0
    variable candidates {}
    variable calls 0
    variable chunks {}
    variable rule {}
}

proc ::reclaim::clock {args} {
    switch -- [lindex $args 0] {
        milliseconds { return $::fake::now }
        seconds { return [expr {$::fake::now / 1000}] }
        default { return [::clock {*}$args] }
    }
}

proc ::reclaim::vt_candidates {} {
    incr ::fake::calls
    if {$::fake::calls > 1} { return {} }
    return $::fake::candidates
}

proc ::reclaim::vt_batch {batch chunk} {
    lappend ::fake::chunks $chunk
    set ::fake::now [expr {$::fake::now + $::fake::step_ms}]
    return [{*}$::fake::rule [llength $chunk] [llength $::fake::chunks]]
}

proc make_candidates {count} {
    set list {}
    for {set index 0} {$index < $count} {incr index} {
        lappend list [list cell$index A_SL A_R 10.0 [expr {1000.0 - $index * 0.01}]]
    }
    return $list
}

# Runs the Vt phase on count candidates and returns the sizes of its batches.
proc run_phase {count rule {batch_size ""} {budget ""} {step_seconds 0}} {
    set ::reclaim::settings $::reclaim::defaults
    if {$batch_size ne ""} { reclaim_set vt_batch_size $batch_size }
    set ::fake::candidates [make_candidates $count]
    set ::fake::calls 0
    set ::fake::chunks {}
    set ::fake::rule $rule
    set ::fake::step_ms [expr {int($step_seconds * 1000)}]
    set ::reclaim::deadline ""
    if {$budget ne ""} { ::reclaim::start_budget [dict create -time_budget $budget] }
    set ::fake::next [::reclaim::vt_phase 2]
    return [lmap chunk $::fake::chunks {llength $chunk}]
}

# Every candidate goes into exactly one batch, in rank order.
proc check_coverage {count} {
    set tried [concat {*}$::fake::chunks]
    set names [lmap entry $tried {lindex $entry 0}]
    set expected [lmap entry [lrange $::fake::candidates 0 [expr {$count - 1}]] {lindex $entry 0}]
    if {$names ne $expected} {
        ::unit::fail "the batches hold [llength $names] candidates, not the first $count in rank order"
    }
}

# swaps kept, by batch size and batch number
proc keep_all {size number} { return $size }
proc keep_ninety {size number} { return [expr {int(ceil(0.9 * $size))}] }
proc keep_under_ninety {size number} { return [expr {int(ceil(0.9 * $size)) - 1}] }
proc keep_half_later {size number} {
    return [expr {$number == 1 ? $size : ($number == 2 ? $size / 2 : $size * 3 / 4)}]
}
proc keep_under_half_fourth {size number} {
    return [expr {$number == 4 ? $size / 2 - 1 : $size}]
}

# batch sizes

::unit::test default_size {
    ::unit::number 400 [::reclaim::setting vt_batch_size] vt_batch_size
}

::unit::test all_kept_doubles_to_four_times {
    ::unit::equal {400 800 1600 1600 1600} [run_phase 6000 keep_all] "batch sizes"
    check_coverage 6000
}

# The cap follows the setting.
::unit::test cap_follows_setting {
    ::unit::equal {100 200 400 400 400 100} [run_phase 1600 keep_all 100] "batch sizes"
    check_coverage 1600
}

# 360 of 400 is exactly 90%, which doubles.
::unit::test ninety_percent_doubles {
    ::unit::equal {400 800 1600 1200} [run_phase 4000 keep_ninety] "batch sizes"
    check_coverage 4000
}

::unit::test under_ninety_percent_holds {
    ::unit::equal {400 400 400} [run_phase 1200 keep_under_ninety] "batch sizes"
    check_coverage 1200
}

# Half is not under half, so a grown size holds at 50% and at 75%.
::unit::test half_kept_holds_grown_size {
    ::unit::equal {400 800 800 800} [run_phase 2800 keep_half_later] "batch sizes"
    check_coverage 2800
}

::unit::test under_half_returns_to_setting {
    ::unit::equal {400 800 1600 1600 400 800} [run_phase 5600 keep_under_half_fourth] "batch sizes"
    check_coverage 5600
}

# time budget
# With a 10-minute budget and 50 s per batch, the Vt share of 0.45 (270 s)
# lets batches start from 0 to 250 s, six in all, where the 80% rule alone
# would allow ten.

::unit::test default_vt_share {
    set ::reclaim::settings $::reclaim::defaults
    ::unit::number 0.45 [::reclaim::setting vt_budget_share] vt_budget_share
}

::unit::test vt_share_stops_batches {
    set sizes [run_phase 500 keep_all 10 10 50]
    ::unit::equal {10 20 40 40 40 40} $sizes "batch sizes"
    check_coverage 190
    ::unit::equal 8 $::fake::next "next batch number"
    set untried [lsort [dict keys $::reclaim::untried]]
    set expected [lsort [lmap entry [lrange $::fake::candidates 190 end] {lindex $entry 0}]]
    if {$untried ne $expected} {
        ::unit::fail "[llength $untried] candidates listed as untried, expected the last [llength $expected]"
    }
}

::unit::test vt_share_follows_setting {
    set ::reclaim::settings $::reclaim::defaults
    set ::fake::candidates [make_candidates 500]
    set ::fake::calls 0
    set ::fake::chunks {}
    set ::fake::rule keep_all
    set ::fake::step_ms 50000
    reclaim_set vt_batch_size 10
    reclaim_set vt_budget_share 0.2
    ::reclaim::start_budget [dict create -time_budget 10]
    ::reclaim::vt_phase 2
    ::unit::equal {10 20 40} [lmap chunk $::fake::chunks {llength $chunk}] "batch sizes with a share of 0.2"
    ::unit::equal 430 [dict size $::reclaim::untried] "untried candidates"
}

::unit::test no_budget_runs_every_batch {
    set sizes [run_phase 500 keep_all 10 "" 50]
    ::unit::equal {10 20 40 40 40 40 40 40 40 40 40 40 40 30} $sizes "batch sizes"
    check_coverage 500
    ::unit::equal 0 [dict size $::reclaim::untried] "untried candidates"
}

::unit::finish
