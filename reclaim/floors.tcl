# timing floors per scene and endpoint

# Acceptance prints slack to 1e-6 ps, so less than this is rounding. The
# judge holds WNS to the start's own value, so a larger tolerance would let a
# real loss through (0.004 ps at 0.005).
set ::reclaim::slack_epsilon 1e-6

# The noise allowance is for nets that a reroute moved. No floor is ever
# below zero where the start was at or above it, so the allowance can never
# open a new violation.
proc ::reclaim::setup_floor {start_slack scene_wns touched rerouted} {
    set base [expr {max($scene_wns, 0.0)}]
    if {$touched} {
        set floor [expr {min($start_slack, $base + [setting setup_guard])}]
    } else {
        set floor [expr {min($start_slack, $base)}]
    }
    if {$rerouted} {
        set floor [expr {$floor - [setting noise_allowance]}]
    }
    return [expr {max($floor, min($start_slack, 0.0))}]
}

proc ::reclaim::hold_floor {start_slack touched} {
    if {$touched} {
        set guard [setting hold_guard]
        if {$start_slack >= 0.0 && $start_slack < $guard} { return 0.0 }
        return [expr {min($start_slack, $guard)}]
    }
    return [expr {min($start_slack, 0.0)}]
}

# The WNS that a scene's setup floors keep is the slow corners' own. At a fast
# corner setup only has to stay clear of the guard, because the bar on WNS and
# TNS is a slow-corner bar and fast-corner setup slack is several times larger.
#
# Failures of one scene's acceptance against the start: a list of
# {pin check slack floor}. Endpoints that the start did not time are skipped;
# an endpoint that the start timed and the result does not is a failure.
proc ::reclaim::scene_wns_for_floor {scene summary} {
    lassign [scene_parts $scene] mode corner
    if {[dict get $::reclaim::corners $corner role] ne "slow"} { return 0.0 }
    return [dict get $summary setup_wns_ps]
}

proc ::reclaim::scene_failures {scene start result touched_pins rerouted} {
    set failures {}
    set scene_wns [scene_wns_for_floor $scene [dict get $start summary]]
    set start_points [dict get $start endpoints]
    set result_points [dict get $result endpoints]
    dict for {pin slacks} $start_points {
        lassign $slacks start_setup start_hold
        if {![dict exists $result_points $pin]} {
            lappend failures [list $pin missing 0 0]
            continue
        }
        lassign [dict get $result_points $pin] setup hold
        set touched [dict exists $touched_pins $pin]
        if {$start_setup ne "inf"} {
            set floor [setup_floor $start_setup $scene_wns $touched $rerouted]
            if {$setup eq "inf" || $setup < $floor - $::reclaim::slack_epsilon} {
                lappend failures [list $pin setup $setup $floor]
            }
        }
        if {$start_hold ne "inf"} {
            set floor [hold_floor $start_hold $touched]
            if {$hold eq "inf" || $hold < $floor - $::reclaim::slack_epsilon} {
                lappend failures [list $pin hold $hold $floor]
            }
        }
    }
    foreach kind {slew capacitance} {
        set before [dict create]
        foreach entry [dict get $start summary $kind] {
            dict set before [lindex $entry 0] [lindex $entry 3]
        }
        foreach entry [dict get $result summary $kind] {
            lassign $entry pin limit value slack
            if {![dict exists $before $pin] || $slack < [dict get $before $pin] - 0.001} {
                lappend failures [list $pin $kind $slack [expr {[dict exists $before $pin] ? [dict get $before $pin] : 0.0}]]
            }
        }
    }
    return $failures
}

# Standard-cell area of a result against the start, as a failure entry
# {area area RESULT_UM2 START_UM2}, or empty. A summary without the figure
# fails too, because the check cannot run on it.
proc ::reclaim::area_failure {start_summary result_summary} {
    if {![dict exists $start_summary area_um2] || ![dict exists $result_summary area_um2]} {
        return [list area area missing [expr {[dict exists $start_summary area_um2] ? [dict get $start_summary area_um2] : "missing"}]]
    }
    set start [dict get $start_summary area_um2]
    set area [dict get $result_summary area_um2]
    if {$area > $start + 1e-6} { return [list area area $area $start] }
    return {}
}
