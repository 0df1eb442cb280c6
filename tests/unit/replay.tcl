# Replay of a change list made for another database

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]

::unit::test refuses_other_fingerprint {
    ::unit::needs_start
    set database [::unit::start_file 6_final.odb]
    set sum [::unit::checksum $database]
    set run [::unit::run_reclaim other_fingerprint $::unit::full_setup \
        [list UNIT_CHANGES $::unit::bad_dir/other_fingerprint.tcl]]
    set out [dict get $run out]
    set log [expr {[file exists $out/run.log] ? [::unit::read_text $out/run.log] : ""}]
    set errors [::unit::error_lines $log]
    ::unit::true {[dict get $run status] ne "0"} "replay of a foreign change list exited 0"
    ::unit::true {[llength $errors] == 1} "[llength $errors] error lines in run.log"
    ::unit::matches {fingerprint} [lindex $errors 0] "error line"
    foreach name {result.odb result.v result.def replay.tsv} {
        ::unit::true {![file exists $out/$name]} "the refused replay left $name"
    }
    ::unit::equal $sum [::unit::checksum $database] "checksum of the start database"
}

::unit::finish
