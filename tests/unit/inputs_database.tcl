# Input checks on placement and routing, through bin/reclaim

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]

::unit::test unplaced_instance {
    ::unit::needs_start
    set dir [::unit::scratch unplaced_input]
    set database [::unit::generate openroad unplaced_instance.tcl $dir/unplaced.odb]
    ::unit::check_input_error unplaced_instance $::unit::full_setup [list UNIT_DB $database] \
        exact "database is not placed: 1 instances" [list $database]
}

::unit::test unrouted_net {
    ::unit::needs_start
    set dir [::unit::scratch unrouted_input]
    set database [::unit::generate openroad unrouted_net.tcl $dir/unrouted.odb]
    ::unit::check_input_error unrouted_net $::unit::full_setup [list UNIT_DB $database] \
        exact "database is not routed: 1 nets" [list $database]
}

::unit::error_on_standard_error
::unit::finish
