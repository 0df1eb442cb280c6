# Input checks on Liberty cover, through bin/reclaim

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
source [file join $::unit::root tests unit lib setup.tcl]

::unit::test no_liberty_cell {
    ::unit::needs_start
    set libraries [lsearch -all -inline -not -glob [corner_libs SS] *fakeram7_256x32.lib]
    ::unit::check_input_error no_liberty_cell $::unit::full_setup [list UNIT_LIBERTY_SLOW $libraries] \
        exact "corner slow has no Liberty cell for master fakeram7_256x32"
}

# The generator writes corner.tcl with the corner's list, the dropped flavour
# and the master in use whose family it belongs to.
proc flavour_case {corner tag} {
    ::unit::needs_start
    set dir [::unit::scratch missing_flavour_${corner}_input]
    ::unit::generate openroad missing_flavour.tcl $dir [list BAD_TAG $tag]
    source $dir/corner.tcl
    set variable UNIT_LIBERTY_[string toupper $corner]
    ::unit::check_input_error missing_flavour_$corner $::unit::full_setup \
        [list $variable $libraries] pattern "^corner $corner lacks flavour $dropped of family \\S+$"
}

::unit::test missing_flavour_slow { flavour_case slow SS }
::unit::test missing_flavour_fast { flavour_case fast FF }

::unit::error_on_standard_error
::unit::finish
