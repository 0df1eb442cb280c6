# Input checks on constraints and layer RC, through bin/reclaim

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]

# The tool's own message is the last error that OpenSTA printed before ours.
::unit::test sdc_syntax_error {
    ::unit::needs_start
    set message [::unit::check_input_error sdc_syntax_error $::unit::full_setup \
        [list UNIT_SDC_DIV $::unit::bad_dir/sdc_syntax_error.sdc] pattern {^mode div: SDC does not read: \S.*$}]
    set output [::unit::read_text [file join $::unit::work $::unit::file_label sdc_syntax_error stdout]]
    set tool ""
    foreach line [split $output "\n"] {
        if {[string match "reclaim: error: *" $line]} { break }
        regexp {^\[ERROR \S+\] (.+)$} $line -> tool
    }
    if {$tool eq ""} { ::unit::fail "OpenSTA printed no error before ours" }
    ::unit::true {[string first $tool $message] >= 0} "'$message' does not give the tool's message '$tool'"
}

::unit::test zero_m3_resistance {
    ::unit::needs_start
    ::unit::check_input_error zero_m3_resistance $::unit::full_setup \
        [list UNIT_LAYER_RC $::unit::bad_dir/zero_m3_resistance.tcl] exact "routing layer M3 has no resistance"
}

::unit::error_on_standard_error
::unit::finish
