# Test cases and checks, shared by tclsh and OpenROAD test files

namespace eval ::unit {
    variable root [file normalize [file join [file dirname [info script]] .. .. ..]]
    # RECLAIM_ROOT tests the package of another checkout
    variable package_root [expr {[info exists ::env(RECLAIM_ROOT)] ? [file normalize $::env(RECLAIM_ROOT)] : $root}]
    variable loader [file join $package_root reclaim reclaim.tcl]
    variable results_path [expr {[info exists ::env(UNIT_RESULTS)] ? $::env(UNIT_RESULTS) : ""}]
    variable skip_db [expr {[info exists ::env(SKIP_DB)] && $::env(SKIP_DB) eq "1"}]
    variable work [expr {[info exists ::env(UNIT_WORK)] ? $::env(UNIT_WORK) : [file join $root build unit work]}]
    variable start_dir [expr {[info exists ::env(UNIT_START)] ? $::env(UNIT_START)
        : [file join $root build stock compute_tile_reduced results asap7 compute_tile_reduced base]}]
    variable file_label [file rootname [file tail [expr {[info exists ::env(UNIT_LABEL)] ? $::env(UNIT_LABEL) : $::argv0}]]]
}

proc ::unit::record {line} {
    variable results_path
    puts $line
    if {$results_path ne ""} {
        set channel [open $results_path a]
        puts $channel $line
        close $channel
    }
}

# A skip is only honoured under SKIP_DB=1; otherwise a missing start is a
# failure of every case that needs it.
proc ::unit::needs_start {} {
    variable start_dir
    variable skip_db
    foreach name {6_final.odb 6_final.spef} {
        set path [file join $start_dir $name]
        if {![file exists $path]} {
            if {$skip_db} { return -code error -errorcode {UNIT SKIP} "no start database" }
            error "start database missing: $path"
        }
    }
}

proc ::unit::start_file {name} {
    variable start_dir
    return [file join $start_dir $name]
}

proc ::unit::test {name body} {
    variable file_label
    set full $file_label.$name
    set code [catch {uplevel #0 $body} message options]
    if {$code == 0 || $code == 2} {
        record "PASS $full"
    } elseif {[dict get $options -errorcode] eq {UNIT SKIP}} {
        record "SKIP $full: $message"
    } else {
        set reason [string map {"\n" " | "} [string trim $message]]
        if {[string length $reason] > 400} { set reason "[string range $reason 0 396]..." }
        record "FAIL $full: $reason"
    }
}

proc ::unit::finish {} {
    variable file_label
    record "END $file_label"
}

# checks

proc ::unit::fail {text} {
    return -code error -errorcode {UNIT FAIL} $text
}

proc ::unit::equal {expected actual {what value}} {
    if {$expected ne $actual} {
        return -code error -errorcode {UNIT FAIL} "$what: expected '$expected', got '$actual'"
    }
}

proc ::unit::number {expected actual {what value}} {
    if {![string is double -strict $actual] || abs($actual - $expected) > 1e-9} {
        return -code error -errorcode {UNIT FAIL} "$what: expected $expected, got '$actual'"
    }
}

proc ::unit::near {expected actual tolerance {what value}} {
    if {![string is double -strict $actual]} {
        return -code error -errorcode {UNIT FAIL} "$what: expected a number near $expected, got '$actual'"
    }
    if {abs($actual - $expected) > $tolerance} {
        return -code error -errorcode {UNIT FAIL} "$what: expected $expected +/- $tolerance, got $actual"
    }
}

proc ::unit::true {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        return -code error -errorcode {UNIT FAIL} $text
    }
}

proc ::unit::matches {pattern text {what text}} {
    if {![regexp -- $pattern $text]} {
        return -code error -errorcode {UNIT FAIL} "$what '$text' does not match /$pattern/"
    }
}

# Runs body and returns the error it raised; a body that does not raise fails.
proc ::unit::raises {body {what "the call"}} {
    if {![catch {uplevel 1 $body} message options]} {
        return -code error -errorcode {UNIT FAIL} "$what raised no error"
    }
    return [list $message [dict get $options -errorcode]]
}

proc ::unit::read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc ::unit::write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc ::unit::scratch {name} {
    variable work
    variable file_label
    set dir [file join $work $file_label $name]
    file delete -force $dir
    file mkdir $dir
    return $dir
}
