# Input checks on the declarations, through bin/reclaim

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
source [file join $::unit::root tests unit lib setup.tcl]

set absent [file join $::unit::work absent]

proc declaration_case {name setup overrides kind text} {
    ::unit::test $name [list apply {{name setup overrides kind text} {
        ::unit::needs_start
        ::unit::check_input_error $name $setup $overrides $kind $text
    }} $name $setup $overrides $kind $text]
}

set bad $::unit::bad_dir
set full $::unit::full_setup
declaration_case no_corner $bad/no_corner.tcl {} exact "no slow corner declared"
declaration_case no_slow_corner $bad/no_slow_corner.tcl {} exact "no slow corner declared"
declaration_case no_fast_corner $bad/no_fast_corner.tcl {} exact "no fast corner declared"
declaration_case no_mode $bad/no_mode.tcl {} exact "no mode declared"

# A path may be reported as given or in its normalized form.
proc missing {path} {
    return [lsort -unique [list "missing file: $path" "missing file: [file normalize $path]"]]
}

set missing_lib $absent/asap7sc7p5t_SIMPLE_RVT_SS_absent.lib
declaration_case missing_liberty $full [list UNIT_LIBERTY_SLOW [concat [corner_libs SS] [list $missing_lib]]] \
    one_of [missing $missing_lib]
declaration_case missing_spef $full [list UNIT_SPEF_FAST $absent/fast.spef] one_of [missing $absent/fast.spef]
declaration_case missing_sdc $full [list UNIT_SDC_DIV $absent/div.sdc] one_of [missing $absent/div.sdc]
declaration_case missing_rcx_rules $full [list UNIT_RULES $absent/rcx.rules] one_of [missing $absent/rcx.rules]
declaration_case missing_database $full [list UNIT_DB $absent/start.odb] one_of [missing $absent/start.odb]
declaration_case missing_layer_rc $full [list UNIT_LAYER_RC $absent/setRC.tcl] one_of [missing $absent/setRC.tcl]

::unit::error_on_standard_error
::unit::finish
