# reclaim settings and their defaults

namespace eval ::reclaim {
    variable defaults [dict create \
        setup_guard          1.0 \
        hold_guard           3.0 \
        noise_allowance      0.0 \
        swap_registers       1 \
        leaf_shift           0.1 \
        vt_batch_size        400 \
        vt_min_slack         2.0 \
        vt_budget_share      0.4 \
        screen_budget_share  0.55 \
        accept_retries       3 \
        footprint_phase      1 \
        footprint_batch_size 300 \
        mend_limit           40 \
        marker_passes        2 \
        footprint_margin     15.0 \
        wire_guard           0.0 \
        loss_guard           0.2 \
        hold_nets            2 \
        critical_margin      5.0 \
        access_sites         10 \
        threads              15 \
        spef_total_tolerance 0.02 \
        spef_net_tolerance   0.10 \
        derate               0.05 \
        child_timeout        3600 \
        reroute_timeout      3600 \
    ]
    variable settings $defaults
}

proc ::reclaim::setting {key} {
    variable settings
    if {![dict exists $settings $key]} {
        error "reclaim: unknown setting $key"
    }
    return [dict get $settings $key]
}

proc ::reclaim_set {key value} {
    if {![dict exists $::reclaim::defaults $key]} {
        ::reclaim::fail "unknown setting $key"
    }
    if {![string is double -strict $value]} {
        ::reclaim::fail "setting $key needs a number, got '$value'"
    }
    dict set ::reclaim::settings $key $value
}
