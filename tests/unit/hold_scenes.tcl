# Hold judged in every scene

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

# Scene names need declared corners and modes, but no file is read here.
reclaim_corner slow -role slow -liberty slow.lib -spef slow.spef -rcx_rules rcx.rules
reclaim_corner fast -role fast -liberty fast.lib -spef fast.spef -rcx_rules rcx.rules
reclaim_mode func -sdc func.sdc
reclaim_mode div -sdc div.sdc

set scenes {func_slow func_fast div_slow div_fast}

# endpoints of the start
# A wire-dominated path has 10 ps of hold at the fast corner and only 4 ps at
# the slow one. The critical endpoint sets each scene's WNS, so the same start
# serves both signs of W.
set wire_path {g_row[1].g_col[0].u_pe.acc[7]$_DFFE_PP_/D}
set critical {u_res_fifo.store[5][11]$_DFFE_PP_/D}
set quiet {k_index[1]$_DFFE_PN0P_/D}

proc start_scenes {wns} {
    set start [dict create]
    foreach scene $::scenes {
        if {[string match *_slow $scene]} {
            set wire_hold 4.0
            set offset 0.0
        } else {
            set wire_hold 10.0
            set offset 120.0
        }
        set critical_setup [expr {$wns + $offset}]
        set endpoints [dict create \
            $::wire_path [list [expr {$critical_setup + 60.0}] $wire_hold] \
            $::critical [list $critical_setup 25.0] \
            $::quiet [list [expr {$critical_setup + 300.0}] 40.0]]
        dict set start $scene [dict create endpoints $endpoints summary [dict create \
            setup_wns_ps $critical_setup setup_tns_ps [expr {min($critical_setup, 0.0)}] \
            hold_wns_ps $wire_hold hold_tns_ps 0.0 \
            slew_violations 0 capacitance_violations 0 slew {} capacitance {} area_um2 1000.0]]
    }
    return $start
}

# one endpoint's hold changed in one scene
proc with_hold {start scene pin hold} {
    set slacks [dict get $start $scene endpoints $pin]
    dict set start $scene endpoints $pin [lreplace $slacks 1 1 $hold]
    dict set start $scene summary hold_wns_ps [expr {min($hold, [dict get $start $scene summary hold_wns_ps])}]
    return $start
}

proc hold_failures_of {failures pin} {
    set found {}
    foreach failure $failures {
        if {[lindex $failure 0] eq $pin && [lindex $failure 1] eq "hold"} { lappend found $failure }
    }
    return $found
}

# rejection in exactly the broken scene
proc expect_rejected {start result scene pin what} {
    foreach rerouted {0 1} {
        set failures [::reclaim::judge $start $result $rerouted]
        ::unit::equal $scene [lsort [dict keys $failures]] "$what, rerouted $rerouted: failing scenes"
        if {![llength [hold_failures_of [dict get $failures $scene] $pin]]} {
            ::unit::fail "$what, rerouted $rerouted: no hold failure of $pin in [dict get $failures $scene]"
        }
        set direct [::reclaim::scene_failures $scene [dict get $start $scene] [dict get $result $scene] \
            [dict get $start $scene endpoints] $rerouted]
        if {![llength [hold_failures_of $direct $pin]]} {
            ::unit::fail "$what, rerouted $rerouted: scene_failures of $scene gave '$direct'"
        }
    }
}

proc expect_accepted {start result what} {
    foreach rerouted {0 1} {
        set failures [::reclaim::judge $start $result $rerouted]
        if {[dict size $failures]} { ::unit::fail "$what, rerouted $rerouted: rejected with $failures" }
        foreach scene $::scenes {
            set direct [::reclaim::scene_failures $scene [dict get $start $scene] [dict get $result $scene] \
                [dict get $start $scene endpoints] $rerouted]
            if {[llength $direct]} { ::unit::fail "$what, rerouted $rerouted: $scene gave '$direct'" }
        }
    }
}

# unedited start

::unit::test start_accepted_positive_wns {
    set start [start_scenes 15.0]
    expect_accepted $start $start "start with W +15 ps"
}

::unit::test start_accepted_negative_wns {
    set start [start_scenes -20.0]
    expect_accepted $start $start "start with W -20 ps"
}

# hold broken in one scene

::unit::test hold_broken_at_slow_corner_only {
    foreach wns {15.0 -20.0} {
        set start [start_scenes $wns]
        expect_rejected $start [with_hold $start func_slow $wire_path -3.0] func_slow $wire_path \
            "W $wns, hold -3 ps in func_slow only"
    }
}

::unit::test hold_broken_in_div_fast_only {
    foreach wns {15.0 -20.0} {
        set start [start_scenes $wns]
        expect_rejected $start [with_hold $start div_fast $quiet -2.0] div_fast $quiet \
            "W $wns, hold -2 ps in div_fast only"
    }
}

::unit::test hold_broken_in_each_scene {
    set start [start_scenes 15.0]
    foreach scene $scenes {
        expect_rejected $start [with_hold $start $scene $critical -1.0] $scene $critical \
            "hold -1 ps in $scene only"
    }
}

# A loss that keeps hold at or above zero passes the untouched floor but not
# the touched one, and reclaim judges every endpoint as touched.
::unit::test hold_guard_at_slow_corner {
    set start [start_scenes 15.0]
    expect_rejected $start [with_hold $start div_slow $quiet 2.0] div_slow $quiet \
        "hold from 40 to 2 ps in div_slow"
    expect_accepted $start [with_hold $start div_slow $quiet 3.0] "hold from 40 to 3 ps in div_slow"
}

::unit::finish
