# Input checks of the given SPEF against our extraction, through bin/reclaim

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]

::unit::test spef_net_removed {
    ::unit::needs_start
    set dir [::unit::scratch spef_removed_input]
    set spef [::unit::generate tclsh spef_net_removed.tcl $dir/fast.spef]
    ::unit::check_input_error spef_net_removed $::unit::full_setup [list UNIT_SPEF_FAST $spef] \
        exact "SPEF for corner fast does not match the database: 1 nets missing" [list $spef]
}

::unit::test spef_scaled {
    ::unit::needs_start
    set dir [::unit::scratch spef_scaled_input]
    set spef [::unit::generate tclsh spef_scaled.tcl $dir/slow.spef]
    set message [::unit::check_input_error spef_scaled $::unit::full_setup [list UNIT_SPEF_SLOW $spef] \
        pattern {^SPEF for corner slow differs from extraction: total [0-9.]+%, worst net \S+ [0-9.]+%$} [list $spef]]
    regexp {total ([0-9.]+)%, worst net \S+ ([0-9.]+)%} $message -> total worst
    ::unit::true {$total >= 20 && $total <= 40} "total difference $total% for capacitances scaled by 1.3"
    ::unit::true {$worst > 10} "worst net difference $worst% for capacitances scaled by 1.3"
}

::unit::error_on_standard_error
::unit::finish
