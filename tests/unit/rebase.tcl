# Re-based start of a reroute round's acceptance

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

# Scene names need declared corners and a mode, but no file is read here.
reclaim_corner slow -role slow -liberty slow.lib -spef slow.spef -rcx_rules rcx.rules
reclaim_corner fast -role fast -liberty fast.lib -spef fast.spef -rcx_rules rcx.rules
reclaim_mode func -sdc func.sdc

# The default guards are used: 1 ps for setup and 3 ps for hold, with no
# noise allowance.
proc scene {wns endpoints {slew {}} {capacitance {}}} {
    return [dict create endpoints $endpoints \
        summary [dict create setup_wns_ps $wns area_um2 1000.0 slew $slew capacitance $capacitance]]
}

# {scene pin check} of every failure, sorted
proc failing_checks {failures} {
    set found {}
    dict for {name list} $failures {
        foreach failure $list { lappend found [list $name [lindex $failure 0] [lindex $failure 1]] }
    }
    return [lsort $found]
}

proc figure {result name pin index} {
    return [lindex [dict get $result $name endpoints $pin] $index]
}

# A slack of inf is kept as the word, because the judge skips a start check
# by that word.
proc same_figure {expected actual what} {
    if {$expected eq "inf"} {
        ::unit::equal inf $actual $what
    } else {
        ::unit::number $expected $actual $what
    }
}

proc violation_slacks {list} {
    set slacks [dict create]
    foreach entry $list { dict set slacks [lindex $entry 0] [lindex $entry 3] }
    return $slacks
}

proc same_violations {expected actual what} {
    set want [violation_slacks $expected]
    set got [violation_slacks $actual]
    ::unit::equal [lsort [dict keys $want]] [lsort [dict keys $got]] "pins of $what"
    dict for {pin slack} $want {
        ::unit::number $slack [dict get $got $pin] "slack of $pin in $what"
    }
}

# Every figure of a scene, compared by value
proc same_scene {expected actual what} {
    set want [dict get $expected endpoints]
    set got [dict get $actual endpoints]
    ::unit::equal [lsort [dict keys $want]] [lsort [dict keys $got]] "endpoints of $what"
    dict for {pin slacks} $want {
        same_figure [lindex $slacks 0] [lindex [dict get $got $pin] 0] "setup of $pin in $what"
        same_figure [lindex $slacks 1] [lindex [dict get $got $pin] 1] "hold of $pin in $what"
    }
    set want [dict get $expected summary]
    set got [dict get $actual summary]
    ::unit::equal [lsort [dict keys $want]] [lsort [dict keys $got]] "summary keys of $what"
    dict for {key value} $want {
        if {$key in {slew capacitance}} {
            same_violations $value [dict get $got $key] "$key of $what"
        } else {
            same_figure $value [dict get $got $key] "$key of $what"
        }
    }
}

# hold

# The Vt figure of 5 ps is above the hold guard, so a floor taken from it
# uncapped would be 3 ps and fail a result of 1 ps as well.
::unit::test hold_repaired_keeps_zero {
    set start [dict create \
        func_fast [scene 20 {a/D {40 -4} b/D {40 10}}] \
        func_slow [scene 10 {a/D {20 6} b/D {30 8}}]]
    set current [dict create \
        func_fast [scene 20 {a/D {38 5} b/D {40 9}}] \
        func_slow [scene 10 {a/D {20 6} b/D {30 8}}]]
    set baseline [::reclaim::rebased_start $start $current]
    ::unit::number 0.0 [figure $baseline func_fast a/D 1] "start hold of a/D, repaired to 5 ps"

    set back [dict create \
        func_fast [scene 20 {a/D {38 -0.5} b/D {40 9}}] \
        func_slow [scene 10 {a/D {20 6} b/D {30 8}}]]
    ::unit::equal {} [failing_checks [::reclaim::judge $start $back 1]] \
        "failing checks of a/D back at -0.5 ps against the start"
    ::unit::equal {{func_fast a/D hold}} [failing_checks [::reclaim::judge $baseline $back 1]] \
        "failing checks of a/D back at -0.5 ps against the re-based start"

    set above [dict create \
        func_fast [scene 20 {a/D {38 1.0} b/D {40 9}}] \
        func_slow [scene 10 {a/D {20 6} b/D {30 8}}]]
    ::unit::equal {} [failing_checks [::reclaim::judge $baseline $above 1]] \
        "failing checks of a/D at 1 ps against the re-based start"
}

# Each scene keeps its own Vt figure.
::unit::test hold_partly_repaired_takes_vt_figure {
    set start [dict create \
        func_fast [scene 20 {a/D {40 -8} b/D {40 -4}}] \
        func_slow [scene 10 {a/D {20 -2} b/D {30 7}}]]
    set current [dict create \
        func_fast [scene 20 {a/D {40 -3} b/D {40 -0.25}}] \
        func_slow [scene 10 {a/D {20 -1.5} b/D {30 7}}]]
    set baseline [::reclaim::rebased_start $start $current]
    ::unit::number -3.0 [figure $baseline func_fast a/D 1] "start hold of a/D in func_fast"
    ::unit::number -0.25 [figure $baseline func_fast b/D 1] "start hold of b/D in func_fast"
    ::unit::number -1.5 [figure $baseline func_slow a/D 1] "start hold of a/D in func_slow"

    set worse [dict create \
        func_fast [scene 20 {a/D {40 -3.5} b/D {40 -0.25}}] \
        func_slow [scene 10 {a/D {20 -1.6} b/D {30 7}}]]
    ::unit::equal {} [failing_checks [::reclaim::judge $start $worse 1]] \
        "failing checks of a result below the Vt figures against the start"
    ::unit::equal {{func_fast a/D hold} {func_slow a/D hold}} \
        [failing_checks [::reclaim::judge $baseline $worse 1]] \
        "failing checks of a result below the Vt figures against the re-based start"

    # the floor is the Vt figure, not zero
    ::unit::equal {} [failing_checks [::reclaim::judge $baseline $current 1]] \
        "failing checks of the Vt result against the re-based start"
}

# The larger of the two figures is kept, so a Vt figure below the start's,
# even within rounding, does not lower the floor.
::unit::test hold_below_start_keeps_start {
    set start [dict create func_fast [scene 20 {a/D {40 -4} b/D {40 -6}}]]
    set current [dict create func_fast [scene 20 {a/D {40 -4.0000005} b/D {40 -7}}]]
    set baseline [::reclaim::rebased_start $start $current]
    ::unit::number -4.0 [figure $baseline func_fast a/D 1] "start hold of a/D"
    ::unit::number -6.0 [figure $baseline func_fast b/D 1] "start hold of b/D"
}

# Only a hold figure below zero at the start is re-based; zero is not below.
::unit::test hold_positive_at_start_unchanged {
    set start [dict create func_fast [scene 20 {
        a/D {40 2} b/D {40 10} c/D {40 0.0} d/D {40 inf} e/D {40 -4}}]]
    set current [dict create func_fast [scene 20 {
        a/D {40 7} b/D {40 1} c/D {40 5} d/D {40 inf} e/D {40 -1}}]]
    set baseline [::reclaim::rebased_start $start $current]
    foreach pin {a/D b/D c/D d/D} {
        same_figure [figure $start func_fast $pin 1] [figure $baseline func_fast $pin 1] "start hold of $pin"
    }
    ::unit::number -1.0 [figure $baseline func_fast e/D 1] "start hold of e/D"
}

# setup

# Setup is not re-based, nor the scene's WNS, even where the Vt result is
# better at both.
::unit::test setup_unchanged {
    set start [dict create \
        func_slow [scene -20 {a/D {-20 5} b/D {50 5} c/D {inf 5} d/D {-8 -2}}] \
        func_fast [scene 15 {a/D {15 -3} b/D {90 2}}]]
    set current [dict create \
        func_slow [scene -5 {a/D {-5 6} b/D {30 4} c/D {12 5} d/D {-1 -1}}] \
        func_fast [scene 20 {a/D {20 1} b/D {80 2}}]]
    set baseline [::reclaim::rebased_start $start $current]
    foreach name {func_slow func_fast} {
        same_figure [dict get $start $name summary setup_wns_ps] \
            [dict get $baseline $name summary setup_wns_ps] "setup_wns_ps of $name"
        dict for {pin slacks} [dict get $start $name endpoints] {
            same_figure [lindex $slacks 0] [figure $baseline $name $pin 0] "start setup of $pin in $name"
        }
    }
}

# slew and capacitance

# A violation is {pin limit value slack}, with a limit of 320 for both kinds.
proc violations {args} {
    set list {}
    foreach {pin slack} $args { lappend list [list $pin 320 [expr {320 - $slack}] $slack] }
    return $list
}

proc electrical_scene {kind list} {
    set other [expr {$kind eq "slew" ? "capacitance" : "slew"}]
    return [dict create func_slow [dict create endpoints {a/D {50 20}} \
        summary [dict create setup_wns_ps 10 area_um2 1000.0 $other {} $kind $list]]]
}

proc electrical_failures {start kind list} {
    return [failing_checks [::reclaim::judge $start [electrical_scene $kind $list] 1]]
}

# u_1/Y is cleared by the Vt phase, so it fails on coming back even at its
# start figure, which the plain start passes.
::unit::test electrical_cleared_pin_fails_on_return {
    foreach kind {slew capacitance} {
        set start [electrical_scene $kind [violations u_1/Y -10 u_2/Y -20]]
        set current [electrical_scene $kind [violations u_2/Y -5]]
        set baseline [::reclaim::rebased_start $start $current]
        foreach slack {-1 -10} {
            set list [violations u_1/Y $slack u_2/Y -5]
            ::unit::equal {} [electrical_failures $start $kind $list] \
                "failing checks of $kind u_1/Y back at $slack against the start"
            ::unit::equal [list [list func_slow u_1/Y $kind]] [electrical_failures $baseline $kind $list] \
                "failing checks of $kind u_1/Y back at $slack against the re-based start"
        }
        ::unit::equal {} [electrical_failures $baseline $kind [violations u_2/Y -5]] \
            "failing checks of $kind with u_1/Y still clear"
        ::unit::equal {} [electrical_failures $baseline $kind {}] \
            "failing checks of $kind with no violation"
    }
}

# Each row is a start figure, a Vt figure and results at or between them.
# The second row has the offsets of the reduced tile's held reset net (0.07
# worse than at the Vt acceptance and 0.28 better than at the start), which
# the Vt figure alone fails. In the third row the Vt figure is the worse one.
::unit::test electrical_open_pin_passes_between_figures {
    foreach kind {slew capacitance} {
        foreach {start_slack vt_slack results} {
            -20 -5 {-5 -12 -20}
            -20 -19.65 {-19.65 -19.72 -20}
            -5 -5.35 {-5 -5.2 -5.35}
        } {
            set start [electrical_scene $kind [violations u_2/Y $start_slack]]
            set current [electrical_scene $kind [violations u_2/Y $vt_slack]]
            set baseline [::reclaim::rebased_start $start $current]
            foreach slack $results {
                ::unit::equal {} [electrical_failures $baseline $kind [violations u_2/Y $slack]] \
                    "failing checks of $kind u_2/Y at $slack (start $start_slack, Vt $vt_slack)"
            }
        }
    }
}

::unit::test electrical_open_pin_fails_worse_than_both {
    foreach kind {slew capacitance} {
        foreach {start_slack vt_slack results} {
            -20 -5 {-20.05 -25}
            -20 -19.65 {-20.07}
            -5 -5.35 {-5.42 -6}
        } {
            set start [electrical_scene $kind [violations u_2/Y $start_slack]]
            set current [electrical_scene $kind [violations u_2/Y $vt_slack]]
            set baseline [::reclaim::rebased_start $start $current]
            foreach slack $results {
                ::unit::equal [list [list func_slow u_2/Y $kind]] \
                    [electrical_failures $baseline $kind [violations u_2/Y $slack]] \
                    "failing checks of $kind u_2/Y at $slack (start $start_slack, Vt $vt_slack)"
            }
        }
    }
}

::unit::test electrical_new_pin_fails {
    foreach kind {slew capacitance} {
        set start [electrical_scene $kind [violations u_2/Y -20]]
        set current [electrical_scene $kind [violations u_2/Y -5]]
        set baseline [::reclaim::rebased_start $start $current]
        set list [violations u_2/Y -5 u_3/Y -0.5]
        ::unit::equal [list [list func_slow u_3/Y $kind]] [electrical_failures $baseline $kind $list] \
            "failing checks of $kind u_3/Y at -0.5 against the re-based start"
    }
}

# Only the start's own violations are re-based, so a pin that the Vt result
# lists and the start does not still fails at its Vt figure.
::unit::test electrical_new_pin_on_vt_list_stays_new {
    foreach kind {slew capacitance} {
        set start [electrical_scene $kind [violations u_2/Y -20]]
        set current [electrical_scene $kind [violations u_2/Y -5 u_3/Y -2]]
        set baseline [::reclaim::rebased_start $start $current]
        set list [violations u_2/Y -5 u_3/Y -2]
        ::unit::equal [list [list func_slow u_3/Y $kind]] [electrical_failures $start $kind $list] \
            "failing checks of $kind u_3/Y at -2 against the start"
        ::unit::equal [list [list func_slow u_3/Y $kind]] [electrical_failures $baseline $kind $list] \
            "failing checks of $kind u_3/Y at -2 against the re-based start"
    }
}

# A scene that the Vt result does not have, or an endpoint that it does not
# time, keeps the start's figures.
::unit::test missing_from_vt_result_keeps_start {
    set slow [scene -3 {a/D {-3 -2} b/D {40 -6}} {{u_1/Y 320 330 -10}} {{u_4/Y 46 50 -4}}]
    dict set slow summary leakage_logic_uw 12.5
    set start [dict create \
        func_slow $slow \
        func_fast [scene 20 {a/D {40 -4} b/D {40 -6} c/D {40 8}} {{u_3/Y 300 310 -10}}]]
    set current [dict create func_fast [scene 20 {b/D {40 -1} c/D {40 9}} {{u_3/Y 300 305 -5}}]]
    set baseline [::reclaim::rebased_start $start $current]
    ::unit::equal [lsort [dict keys $start]] [lsort [dict keys $baseline]] "scenes of the re-based start"
    same_scene $slow [dict get $baseline func_slow] "func_slow, absent from the Vt result"
    ::unit::number -4.0 [figure $baseline func_fast a/D 1] "start hold of a/D, absent from the Vt result"
    ::unit::number -1.0 [figure $baseline func_fast b/D 1] "start hold of b/D"
    same_figure 40 [figure $baseline func_fast a/D 0] "start setup of a/D"
}

# A Vt result equal to the start changes nothing.
::unit::test same_result_changes_nothing {
    set start [dict create \
        func_slow [scene -3 {a/D {-3 -2} b/D {40 6} c/D {inf inf}} {{u_1/Y 320 330 -10}} {{u_4/Y 46 50 -4}}] \
        func_fast [scene 20 {a/D {40 -4} b/D {40 1.5}} {{u_3/Y 300 310 -10}}]]
    set baseline [::reclaim::rebased_start $start $start]
    foreach name {func_slow func_fast} {
        same_scene [dict get $start $name] [dict get $baseline $name] $name
    }
}

::unit::finish
