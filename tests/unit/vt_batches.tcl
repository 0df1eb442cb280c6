# Batch sizes and the time budget of the Vt phase, with the batch stubbed

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib fake_clock.tcl]

# Each batch keeps what the case's rule gives and moves a made-up clock on,
# so that no timing is needed. The second pass gets the later candidates,
# none unless a case sets them, and the third none.
namespace eval ::fake {
    variable step_ms 0
    variable candidates {}
    variable later {}
    variable calls 0
    variable chunks {}
    variable rule {}
}

proc ::reclaim::vt_candidates {} {
    incr ::fake::calls
    switch $::fake::calls {
        1 { return $::fake::candidates }
        2 { return $::fake::later }
        default { return {} }
    }
}

proc ::reclaim::vt_batch {batch chunk} {
    lappend ::fake::chunks $chunk
    set ::fake::now [expr {$::fake::now + $::fake::step_ms}]
    return [{*}$::fake::rule [llength $chunk] [llength $::fake::chunks]]
}

proc make_candidates {count {prefix cell}} {
    set list {}
    for {set index 0} {$index < $count} {incr index} {
        lappend list [list $prefix$index A_SL A_R 10.0 [expr {1000.0 - $index * 0.01}]]
    }
    return $list
}

# Runs the Vt phase on count candidates, and later ones in its second pass,
# and returns the sizes of its batches.
proc run_phase {count rule {batch_size ""} {budget ""} {step_seconds 0} {later 0}} {
    set ::reclaim::settings $::reclaim::defaults
    if {$batch_size ne ""} { reclaim_set vt_batch_size $batch_size }
    set ::fake::candidates [make_candidates $count]
    set ::fake::later [make_candidates $later again]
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
proc keep_none {size number} { return 0 }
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

::unit::test under_half_returns_to_first_size {
    ::unit::equal {400 800 1600 1600 400 800} [run_phase 5600 keep_under_half_fourth] "batch sizes"
    check_coverage 5600
}

# later passes
# A later pass starts at a quarter of the setting, at least 50, and its own
# first size sets its cap and the size that it returns to.

proc check_both_passes {} {
    set names [lmap entry [concat {*}$::fake::chunks] {lindex $entry 0}]
    set expected [lmap entry [concat $::fake::candidates $::fake::later] {lindex $entry 0}]
    if {$names ne $expected} {
        ::unit::fail "the batches hold [llength $names] candidates, not both passes' [llength $expected] in rank order"
    }
}

::unit::test later_pass_starts_at_quarter {
    ::unit::equal {400 100 200 400 400 400} [run_phase 400 keep_all "" "" 0 1500] "batch sizes"
    check_both_passes
}

::unit::test later_pass_returns_to_its_first_size {
    ::unit::equal {400 100 200 400 100 200} [run_phase 400 keep_under_half_fourth "" "" 0 1000] "batch sizes"
    check_both_passes
}

::unit::test later_pass_at_least_fifty {
    ::unit::equal {100 50 100 200 200} [run_phase 100 keep_all 100 "" 0 550] "batch sizes"
    check_both_passes
}

# A pass that keeps no swap ends the phase.
::unit::test empty_pass_ends_phase {
    ::unit::equal {400} [run_phase 400 keep_none "" "" 0 1000] "batch sizes"
    ::unit::equal 1 $::fake::calls "candidate lists asked for"
}

# time budget
# With a 10-minute budget and 50 s per batch, the Vt share of 0.4 (240 s)
# lets batches start from 0 to 200 s, five in all, where the 80% rule alone
# would allow ten.

::unit::test default_vt_share {
    set ::reclaim::settings $::reclaim::defaults
    ::unit::number 0.4 [::reclaim::setting vt_budget_share] vt_budget_share
}

::unit::test vt_share_stops_batches {
    set sizes [run_phase 500 keep_all 10 10 50]
    ::unit::equal {10 20 40 40 40} $sizes "batch sizes"
    check_coverage 150
    ::unit::equal 7 $::fake::next "next batch number"
    set untried [lsort [dict keys $::reclaim::untried]]
    set expected [lsort [lmap entry [lrange $::fake::candidates 150 end] {lindex $entry 0}]]
    if {$untried ne $expected} {
        ::unit::fail "[llength $untried] candidates listed as untried, expected the last [llength $expected]"
    }
}

::unit::test vt_share_follows_setting {
    set ::reclaim::settings $::reclaim::defaults
    set ::fake::candidates [make_candidates 500]
    set ::fake::later {}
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
