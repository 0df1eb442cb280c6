# Mending of one endpoint in Vt screening, on a made-up timing model

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

# Scene names need declared corners and a mode, but no file is read here.
reclaim_corner slow -role slow -liberty slow.lib -spef slow.spef -rcx_rules rcx.rules
reclaim_corner fast -role fast -liberty fast.lib -spef fast.spef -rcx_rules rcx.rules
reclaim_mode func -sdc func.sdc

# In the model every swap listed in ::reclaim::swaps costs the endpoint its
# true setup and hold loss, which the case sets apart from the package's
# estimate. The main session reads 100 ps of setup and 50 ps of hold with
# nothing swapped. Each slack read is one check of the endpoint.
namespace eval ::fake {
    variable loss [dict create]
    variable roles [dict create]
    variable arcs [dict create]
    variable ratios [dict create]
    variable undone {}
    variable checks 0
}

set endpoint r0/D
set batch 5

proc ::reclaim::swap_master {name master} {
    lappend ::fake::undone $name
    dict set ::fake::masters $name $master
}
proc ::reclaim::path_roles {pin_name check {with_loads 1}} { return $::fake::roles }
proc ::reclaim::arc_delay {from_pin to_pin check} { return [dict get $::fake::arcs $from_pin] }
proc ::reclaim::step_ratio {name from to} {
    if {[dict exists $::fake::ratios [list $from $to]]} { return [dict get $::fake::ratios [list $from $to]] }
    return 2.0
}
proc ::reclaim::pin_slacks {pin_name} {
    incr ::fake::checks
    set setup 100.0
    set hold 50.0
    dict for {name loss} $::fake::loss {
        if {![dict exists $::reclaim::swaps $name] || [dict get $::reclaim::swaps $name to] ne [dict get $::fake::to $name]} {
            continue
        }
        set setup [expr {$setup - [lindex $loss 0]}]
        set hold [expr {$hold - [lindex $loss 1]}]
    }
    return [list $setup $hold]
}

# One case. cells holds {name role arc saving setup_loss hold_loss second},
# with role path, load, clock or outside (a swap of the batch off the path),
# and second set for a second step from L to R on an SL cell. A path cell's
# estimate is half its arc delay, from a delay ratio of 2 unless the case
# gives another.
# start is the endpoint's start setup and hold slack at acceptance, whose
# floors are min(setup, 3) and 3 (with a WNS of 2 ps and the default guards).
proc mend_case {cells start {check setup}} {
    set ::fake::loss [dict create]
    set ::fake::roles [dict create]
    set ::fake::arcs [dict create]
    set ::fake::undone {}
    set ::fake::masters [dict create]
    set ::fake::to [dict create]
    set ::reclaim::swaps [dict create]
    set ::reclaim::rejected [dict create]
    set ::reclaim::undone_screening 0
    foreach cell $cells {
        lassign $cell name role arc saving setup_loss hold_loss second
        if {$hold_loss eq ""} { set hold_loss 0.0 }
        set entry [dict create from ${name}_SL to ${name}_L saving $saving batch $::batch]
        if {$second ne ""} {
            set first [dict replace $entry batch [expr {$::batch - 1}]]
            set entry [dict create from ${name}_SL to ${name}_R saving $saving batch $::batch earlier $first]
        }
        dict set ::reclaim::swaps $name $entry
        dict set ::fake::to $name [dict get $entry to]
        dict set ::fake::loss $name [list $setup_loss $hold_loss]
        switch $role {
            path {
                dict set ::fake::roles $name [list path $name/A $name/Y]
                dict set ::fake::arcs $name/A $arc
            }
            load - clock { dict set ::fake::roles $name [list $role] }
        }
    }
    set ::reclaim::start_main [dict create $::endpoint {100.0 50.0}]
    set ::reclaim::start_accept [dict create func_slow [dict create \
        endpoints [dict create $::endpoint $start] summary [dict create setup_wns_ps 2.0]]]
    set failures [::reclaim::screen_endpoint $::endpoint [::reclaim::pin_slacks $::endpoint]]
    if {![llength $failures]} { ::unit::fail "the case does not fail its endpoint" }
    if {[lindex $failures 0 1] ne $check} { ::unit::fail "the case fails [lindex $failures 0 1], not $check" }
    set ::fake::checks 0
    set mended [::reclaim::mend_endpoint $::endpoint $failures $::batch]
    set ::fake::mended $mended
    set ::fake::mend_checks $::fake::checks
    set ::fake::passing [expr {![llength [::reclaim::screen_endpoint $::endpoint [::reclaim::pin_slacks $::endpoint]]]}]
    return $mended
}

proc expect {undone checks mended} {
    set problems {}
    if {$::fake::undone ne $undone} { lappend problems "undone '$::fake::undone', expected '$undone'" }
    if {$checks ne "" && $::fake::mend_checks != $checks} {
        lappend problems "$::fake::mend_checks checks of the endpoint, expected $checks"
    }
    if {$::fake::mended != $mended} { lappend problems "mend_endpoint returned $::fake::mended, expected $mended" }
    if {$::fake::passing != $mended} {
        lappend problems "the endpoint [expr {$::fake::passing ? "passes" : "still fails"}] after mending"
    }
    if {$::reclaim::undone_screening != [llength $::fake::undone]} {
        lappend problems "undone_screening counts $::reclaim::undone_screening for [llength $::fake::undone] undone"
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

# Estimates 3, 2, 1 and 0.5 ps on the path, 0.1 ps for the clock leaf
# register and nothing for the load.
proc ladder {losses} {
    lassign $losses a b c d r l o
    return [list \
        [list a path 6.0 10.0 $a] [list b path 4.0 9.0 $b] [list c path 2.0 8.0 $c] \
        [list d path 1.0 7.0 $d] [list r clock 0 6.0 $r] [list l load 0 5.0 $l] \
        [list o outside 0 4.0 $o]]
}

# grouping

# For a miss of 4.5 ps, a alone (3 ps) falls short and goes without a
# check, and a with b (5 ps) covers it, so the endpoint is checked once.
::unit::test estimates_cover_miss_then_check {
    mend_case [ladder {3.0 2.0 1.0 0.5 0.1 0.0 0.0}] {5.1 20.0}
    expect {a b} 1 1
}

# Estimates that meet the miss exactly no longer fall short.
::unit::test estimates_equal_to_miss {
    mend_case [ladder {3.0 2.0 1.0 0.5 0.0 0.0 0.0}] {4.5 20.0}
    expect {a b} 1 1
}

# The estimates read high for a and b and low for c. Once the first group is
# checked, every undo is checked, so c ends it and d, r and l stay.
::unit::test checked_after_each_undo_once_covered {
    mend_case [ladder {1.0 0.2 2.5 0.5 0.1 0.0 0.0}] {4.4 20.0}
    expect {a b c} 3 1
}

# The outside swap costs 5 ps that no undo on the path gives back.
::unit::test unmendable_undoes_whole_path {
    mend_case [ladder {3.0 2.0 1.0 0.5 0.1 0.0 5.0}] {4.6 20.0}
    expect {a b c d r l} "" 0
}

::unit::test undo_records_refused_flavour {
    mend_case [ladder {3.0 2.0 1.0 0.5 0.1 0.0 0.0}] {5.1 20.0}
    set problems {}
    foreach name {a b} {
        if {![dict exists $::reclaim::rejected $name]} {
            lappend problems "$name has no refusal"
            continue
        }
        lassign [dict get $::reclaim::rejected $name] reason figure scene refused
        if {$reason ne "setup" || $scene ne "func_slow" || $refused ne "${name}_L"} {
            lappend problems "$name refused as '[dict get $::reclaim::rejected $name]', expected setup at func_slow for ${name}_L"
        }
    }
    foreach name {c d r l o} {
        if {[dict exists $::reclaim::rejected $name]} { lappend problems "$name was refused" }
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

# order of the estimates

# Equal estimates go cheapest saving first, so q (saving 1) goes before p.
::unit::test cheapest_saving_first {
    mend_case {{p path 2.0 5.0 1.0} {q path 2.0 1.0 1.0}} {4.2 20.0}
    expect {q} 1 1
}

# The estimate is the arc delay times the share that the step added. x has
# the longer arc (10 ps at a ratio of 1.1, 0.91 ps) and y the larger
# estimate (4 ps at a ratio of 2, 2 ps).
::unit::test estimate_uses_delay_ratio {
    set ::fake::ratios [dict create {x_SL x_L} 1.1]
    mend_case {{x path 10.0 5.0 0.9} {y path 4.0 5.0 2.0}} {4.4 20.0}
    set ::fake::ratios [dict create]
    expect {y} 1 1
}

# A second step's estimate comes from its own two masters. z went from SL to
# L in an earlier batch and from L to R in this one, which doubles the delay,
# while SL to R would read only 5% from the ratio.
::unit::test second_step_estimate {
    set ::fake::ratios [dict create {z_L z_R} 2.0 {z_SL z_R} 1.05]
    mend_case {{z path 4.0 5.0 2.0 0.0 1} {w path 2.0 5.0 1.0}} {5.5 20.0}
    set ::fake::ratios [dict create]
    expect {z} 1 1
    ::unit::equal z_L [dict get $::fake::masters z] "master of z after the undo"
    ::unit::equal z_L [dict get $::reclaim::swaps z to] "listed swap of z after the undo"
}

# A slower path cell helps hold, so for a hold miss the clock leaf register
# goes first and the path cell, whose swap gave hold back, stays.
::unit::test hold_counts_path_the_other_way {
    mend_case {{a path 6.0 5.0 0.0 -1.0} {r clock 0 5.0 0.0 0.3} {o outside 0 5.0 0.0 7.75}} {20.0 10.0} hold
    expect {r} 1 1
}

::unit::finish
