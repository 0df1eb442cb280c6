# Settings and their defaults

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

::unit::test defaults {
    set expected {
        setup_guard 1 hold_guard 3 noise_allowance 0 swap_registers 1 leaf_shift 0.1 vt_batch_size 400
        vt_min_slack 2 vt_budget_share 0.4 screen_budget_share 0.55 footprint_batch_size 300
        derate 0.05 child_timeout 3600 accept_retries 3 footprint_phase 1 mend_limit 40 threads 15 hold_nets 2
        marker_passes 2 footprint_margin 15 wire_guard 0 loss_guard 0.2
        critical_margin 5 access_sites 10
        spef_total_tolerance 0.02 spef_net_tolerance 0.10
    }
    foreach {key value} $expected {
        ::unit::number $value [::reclaim::setting $key] $key
    }
}

::unit::test reclaim_set_overrides {
    reclaim_set vt_batch_size 50
    reclaim_set spef_net_tolerance 0.2
    ::unit::number 50 [::reclaim::setting vt_batch_size] vt_batch_size
    ::unit::number 0.2 [::reclaim::setting spef_net_tolerance] spef_net_tolerance
    ::unit::number 1 [::reclaim::setting setup_guard] "setup_guard, not set"
}

::unit::finish
