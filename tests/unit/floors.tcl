# Floors, from the table in the timing model

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

# Scene names need declared corners and a mode, but no file is read here.
# The corners ss and ff carry their role in the declaration only, so the role
# must come from there and not from the name.
reclaim_corner slow -role slow -liberty slow.lib -spef slow.spef -rcx_rules rcx.rules
reclaim_corner fast -role fast -liberty fast.lib -spef fast.spef -rcx_rules rcx.rules
reclaim_corner ss -role slow -liberty ss.lib -spef ss.spef -rcx_rules rcx.rules
reclaim_corner ff -role fast -liberty ff.lib -spef ff.spef -rcx_rules rcx.rules

# The formulas are tested with a nonzero noise allowance, so that each case
# shows where the allowance comes off, and with a setup guard of 5 ps, so
# that the guard stands apart from every slack used.
reclaim_set noise_allowance 0.5
reclaim_set setup_guard 5
reclaim_mode func -sdc func.sdc

proc scene {wns endpoints {slew {}} {capacitance {}}} {
    return [dict create endpoints $endpoints \
        summary [dict create setup_wns_ps $wns slew $slew capacitance $capacitance]]
}

proc touched {args} {
    set pins [dict create]
    foreach pin $args { dict set pins $pin 1 }
    return $pins
}

proc failing_pins {failures} {
    return [lsort -unique [lmap failure $failures {lindex $failure 0}]]
}

proc failing_checks {failures} {
    return [lsort [lmap failure $failures {list [lindex $failure 0] [lindex $failure 1]}]]
}

# setup floors with a guard of 5 ps and an allowance of 0.5 ps

::unit::test setup_touched_positive_wns {
    ::unit::number 14.5 [::reclaim::setup_floor 50 10 1 1] "s=50 W=10"
    ::unit::number 11.5 [::reclaim::setup_floor 12 10 1 1] "s=12 W=10"
    ::unit::number 9.5 [::reclaim::setup_floor 10 10 1 1] "s=10 W=10"
}

::unit::test setup_touched_negative_wns {
    ::unit::number 4.5 [::reclaim::setup_floor 50 -20 1 1] "s=50 W=-20"
    ::unit::number 2.5 [::reclaim::setup_floor 3 -20 1 1] "s=3 W=-20"
    ::unit::number 0.0 [::reclaim::setup_floor 0.2 -20 1 1] "s=0.2 W=-20"
    ::unit::number -5.0 [::reclaim::setup_floor -5 -20 1 1] "s=-5 W=-20"
    ::unit::number -20.0 [::reclaim::setup_floor -20 -20 1 1] "s=-20 W=-20"
}

::unit::test setup_untouched {
    ::unit::number 9.5 [::reclaim::setup_floor 50 10 0 1] "s=50 W=10"
    ::unit::number 9.5 [::reclaim::setup_floor 12 10 0 1] "s=12 W=10"
    ::unit::number 0.0 [::reclaim::setup_floor 0.3 10 0 1] "s=0.3 W=10"
    ::unit::number 0.0 [::reclaim::setup_floor 50 -20 0 1] "s=50 W=-20"
    ::unit::number -20.0 [::reclaim::setup_floor -20 -20 0 1] "s=-20 W=-20"
}

# start slack, W, touched, floor without and with the allowance
set allowance_cases {
    50 10 1 15.0 14.5
    3 -20 1 3.0 2.5
    -20 -20 1 -20.0 -20.0
    50 10 0 10.0 9.5
    0.3 10 0 0.3 0.0
    -20 -20 0 -20.0 -20.0
}

# A Vt batch changes no wire, so only the reroute takes the allowance off.
::unit::test setup_allowance_after_reroute_only {
    foreach {start_slack wns touched without with} $::allowance_cases {
        set label "s=$start_slack W=$wns touched=$touched"
        ::unit::number $without [::reclaim::setup_floor $start_slack $wns $touched 0] "$label, no reroute"
        ::unit::number $with [::reclaim::setup_floor $start_slack $wns $touched 1] "$label, after reroute"
    }
}

# Register swaps are held off by the clock-leaf rule, so the allowance still
# comes off rerouted floors only.
::unit::test setup_allowance_with_register_swaps {
    set saved [::reclaim::setting swap_registers]
    reclaim_set swap_registers 1
    set floors {}
    foreach {start_slack wns touched without with} $::allowance_cases {
        lappend floors $start_slack $wns $touched 0 $without [::reclaim::setup_floor $start_slack $wns $touched 0]
        lappend floors $start_slack $wns $touched 1 $with [::reclaim::setup_floor $start_slack $wns $touched 1]
    }
    reclaim_set swap_registers $saved
    foreach {start_slack wns touched rerouted expected floor} $floors {
        ::unit::number $expected $floor \
            "s=$start_slack W=$wns touched=$touched rerouted=$rerouted, swap_registers 1"
    }
}

::unit::test setup_never_below_start_or_zero {
    set saved [::reclaim::setting noise_allowance]
    reclaim_set noise_allowance 4
    set positive [::reclaim::setup_floor 2 -20 1 1]
    set negative [::reclaim::setup_floor -3 -20 1 1]
    set untouched [::reclaim::setup_floor 50 1 0 1]
    reclaim_set noise_allowance $saved
    ::unit::number 0.0 $positive "s=2 W=-20, noise_allowance 4"
    ::unit::number -3.0 $negative "s=-3 W=-20, noise_allowance 4"
    ::unit::number 0.0 $untouched "s=50 W=1 untouched, noise_allowance 4"
}

::unit::test setup_follows_settings {
    set saved {}
    foreach key {setup_guard noise_allowance} { lappend saved $key [::reclaim::setting $key] }
    reclaim_set setup_guard 7
    reclaim_set noise_allowance 1.5
    set touched [::reclaim::setup_floor 50 10 1 1]
    set untouched [::reclaim::setup_floor 50 10 0 1]
    foreach {key value} $saved { reclaim_set $key $value }
    ::unit::number 15.5 $touched "touched, setup_guard 7, noise_allowance 1.5"
    ::unit::number 8.5 $untouched "untouched, noise_allowance 1.5"
}

# hold floors with the default guard of 3 ps

::unit::test hold_touched {
    ::unit::number 3.0 [::reclaim::hold_floor 10 1] "h=10"
    ::unit::number 3.0 [::reclaim::hold_floor 3 1] "h=3"
    ::unit::number 0.0 [::reclaim::hold_floor 2.9 1] "h=2.9"
    ::unit::number 0.0 [::reclaim::hold_floor 0 1] "h=0"
    ::unit::number -0.1 [::reclaim::hold_floor -0.1 1] "h=-0.1"
    ::unit::number -4.0 [::reclaim::hold_floor -4 1] "h=-4"
}

::unit::test hold_untouched {
    ::unit::number 0.0 [::reclaim::hold_floor 10 0] "h=10"
    ::unit::number 0.0 [::reclaim::hold_floor 2 0] "h=2"
    ::unit::number 0.0 [::reclaim::hold_floor 0 0] "h=0"
    ::unit::number -4.0 [::reclaim::hold_floor -4 0] "h=-4"
}

::unit::test hold_follows_settings {
    reclaim_set hold_guard 5
    set below [::reclaim::hold_floor 4 1]
    set above [::reclaim::hold_floor 6 1]
    reclaim_set hold_guard 3
    ::unit::number 0.0 $below "h=4, hold_guard 5"
    ::unit::number 5.0 $above "h=6, hold_guard 5"
}

# judging one scene against its start

::unit::test start_passes_every_floor {
    expr {srand(7)}
    foreach wns {12.5 0.0 -37.0} {
        set endpoints [dict create]
        for {set index 0} {$index < 300} {incr index} {
            set setup [expr {$wns + round(rand() * 4000) / 10.0}]
            set hold [expr {round((rand() * 60 - 8)) / 2.0}]
            if {$index % 37 == 0} { set setup inf }
            if {$index % 41 == 0} { set hold inf }
            dict set endpoints "u_$index/D" [list $setup $hold]
        }
        dict set endpoints worst/D [list $wns 0.0]
        set slew {{u_3/Y 320 335.5 -15.5} {u_9/Y 320 321 -1}}
        set capacitance {{u_4/Y 46 50 -4}}
        set start [scene $wns $endpoints $slew $capacitance]
        set half [dict create]
        foreach pin [lrange [dict keys $endpoints] 0 150] { dict set half $pin 1 }
        foreach name {func_slow func_fast func_ss func_ff} {
            foreach pins [list [dict create] $half $endpoints] {
                foreach rerouted {0 1} {
                    set failures [::reclaim::scene_failures $name $start $start $pins $rerouted]
                    ::unit::true {![llength $failures]} \
                        "$name W=$wns rerouted=$rerouted, [dict size $pins] touched: start fails [lrange $failures 0 2]"
                }
            }
        }
    }
}

::unit::test setup_below_floor_is_reported {
    set start [scene 10 {a/D {50 20} b/D {12 20} c/D {30 20}}]
    set result [scene 9 {a/D {14.4 20} b/D {11.6 20} c/D {14.6 20}}]
    set failures [::reclaim::scene_failures func_slow $start $result [touched a/D b/D c/D] 1]
    ::unit::equal {{a/D setup}} [failing_checks $failures] "failing checks"
}

# W is the start WNS at a slow corner and 0 at a fast one, so the same start
# and result give floors of 44.5 and 4.5 after a reroute.
::unit::test slow_scene_keeps_its_wns {
    set start [scene 40 {a/D {120 20} b/D {120 20}}]
    set result [scene 30 {a/D {44.6 20} b/D {44.4 20}}]
    foreach name {func_slow func_ss} {
        set failures [::reclaim::scene_failures $name $start $result [touched a/D b/D] 1]
        ::unit::equal {{b/D setup}} [failing_checks $failures] "failing checks at $name, floor 44.5"
    }
}

::unit::test fast_scene_takes_zero_wns {
    set start [scene 40 {a/D {120 20} b/D {120 20} c/D {3 20}}]
    set result [scene 3 {a/D {4.6 20} b/D {4.4 20} c/D {3 20}}]
    foreach name {func_fast func_ff} {
        set failures [::reclaim::scene_failures $name $start $result [touched a/D b/D c/D] 1]
        ::unit::equal {{b/D setup}} [failing_checks $failures] "failing checks at $name, floor 4.5"
    }
}

::unit::test fast_scene_untouched {
    set start [scene 40 {a/D {120 20} b/D {120 20} c/D {120 20}}]
    set result [scene -0.5 {a/D {0.5 20} b/D {-0.5 20} c/D {39.6 20}}]
    set failures [::reclaim::scene_failures func_fast $start $result [touched] 1]
    ::unit::equal {{b/D setup}} [failing_checks $failures] "failing checks at func_fast, floor 0"
    set failures [::reclaim::scene_failures func_slow $start $result [touched] 1]
    ::unit::equal {{a/D setup} {b/D setup}} [failing_checks $failures] \
        "failing checks at func_slow, floor 39.5"
}

# A negative start WNS gives the same floor at either role.
::unit::test negative_wns_either_role {
    set start [scene -20 {a/D {-20 5} b/D {50 5} c/D {50 5}}]
    set result [scene -20 {a/D {-20 5} b/D {4.4 5} c/D {4.6 5}}]
    foreach name {func_slow func_fast} {
        set failures [::reclaim::scene_failures $name $start $result [touched a/D b/D c/D] 1]
        ::unit::equal {{b/D setup}} [failing_checks $failures] "failing checks at $name, floor 4.5"
    }
}

# floors of 10 and 9.5
::unit::test untouched_keeps_noise_allowance {
    set start [scene 10 {a/D {50 20} b/D {50 20}}]
    set result [scene 9 {a/D {9.6 20} b/D {9.4 20}}]
    foreach {rerouted expected} {0 {{a/D setup} {b/D setup}}  1 {{b/D setup}}} {
        set failures [::reclaim::scene_failures func_slow $start $result [touched] $rerouted]
        ::unit::equal $expected [failing_checks $failures] "failing checks, untouched, rerouted=$rerouted"
    }
}

# The floor is 15 without a reroute and 14.5 after one, never 14.
::unit::test touched_gets_allowance_once {
    set start [scene 10 {a/D {50 20} b/D {50 20}}]
    set result [scene 9 {a/D {14.6 20} b/D {14.4 20}}]
    foreach {rerouted expected} {0 {{a/D setup} {b/D setup}}  1 {{b/D setup}}} {
        set failures [::reclaim::scene_failures func_slow $start $result [touched a/D b/D] $rerouted]
        ::unit::equal $expected [failing_checks $failures] "failing checks, touched, rerouted=$rerouted"
    }
}

::unit::test negative_start_may_not_get_worse {
    set start [scene -20 {a/D {-20 5} b/D {-8 5}}]
    set result [scene -20.3 {a/D {-20.3 5} b/D {-7 5}}]
    set failures [::reclaim::scene_failures func_slow $start $result [touched a/D b/D] 1]
    ::unit::equal {{a/D setup}} [failing_checks $failures] "failing checks"
}

::unit::test hold_below_floor_is_reported {
    set start [scene 10 {a/D {50 10} b/D {50 2} c/D {50 -4} d/D {50 10} e/D {50 -4}}]
    set result [scene 10 {a/D {50 2.9} b/D {50 -0.1} c/D {50 -3.9} d/D {50 -0.1} e/D {50 -4.1}}]
    set failures [::reclaim::scene_failures func_slow $start $result [touched a/D b/D c/D] 0]
    ::unit::equal {{a/D hold} {b/D hold} {d/D hold} {e/D hold}} [failing_checks $failures] "failing checks"
}

::unit::test slew_and_capacitance_not_worse {
    foreach kind {slew capacitance} {
        set before {{u_1/Y 320 330 -10}}
        set start [dict create endpoints {a/D {50 20}} \
            summary [dict create setup_wns_ps 10 slew {} capacitance {} $kind $before]]
        set same [dict replace $start]
        set better [dict create endpoints {a/D {50 20}} \
            summary [dict create setup_wns_ps 10 slew {} capacitance {} $kind {{u_1/Y 320 325 -5}}]]
        set worse [dict create endpoints {a/D {50 20}} \
            summary [dict create setup_wns_ps 10 slew {} capacitance {} $kind {{u_1/Y 320 331 -11}}]]
        set new [dict create endpoints {a/D {50 20}} \
            summary [dict create setup_wns_ps 10 slew {} capacitance {} $kind {{u_1/Y 320 330 -10} {u_2/Y 320 321 -1}}]]
        ::unit::equal {} [::reclaim::scene_failures func_slow $start $same [touched a/D] 0] "$kind unchanged"
        ::unit::equal {} [::reclaim::scene_failures func_slow $start $better [touched a/D] 0] "$kind improved"
        set failures [::reclaim::scene_failures func_slow $start $worse [touched a/D] 0]
        ::unit::equal u_1/Y [failing_pins $failures] "$kind worse"
        set failures [::reclaim::scene_failures func_slow $start $new [touched a/D] 0]
        ::unit::equal u_2/Y [failing_pins $failures] "$kind new"
    }
}

::unit::finish
