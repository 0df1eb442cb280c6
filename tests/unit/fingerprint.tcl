# Start fingerprint

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

set database [::unit::start_file 6_final.odb]
set read_error ""
if {![file exists $database]} {
    set read_error "start database missing: $database"
} elseif {[catch {read_db $database} message]} {
    set read_error "read_db: $message"
}

proc loaded {} {
    ::unit::needs_start
    if {$::read_error ne ""} { ::unit::fail $::read_error }
}

# The first flavour partner of a logic instance, by ASAP7 names, which only
# the test relies on.
proc swap_partner {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} { continue }
        if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base suffix]} { continue }
        foreach other {R L SL} {
            if {$other eq $suffix} { continue }
            set partner [[ord::get_db] findMaster $base$other]
            if {$partner ne "NULL"} { return [list $inst $master $partner] }
        }
    }
    ::unit::fail "no logic instance with a flavour partner"
}

# The fingerprint takes seconds on the reduced start, so each case computes
# it as few times as it can, and the second read runs beside them.
set start_fingerprint ""
set second_read ""
if {$read_error eq ""} {
    set dir [::unit::scratch second_read]
    ::unit::write_text $dir/read.tcl [join [list \
        [list source $::unit::loader] \
        [list read_db $database] \
        {puts "fingerprint [::reclaim::fingerprint]"}] "\n"]
    set second_read [open "|openroad -no_init -no_splash -exit [list $dir/read.tcl] 2>@1"]
    set start_fingerprint [::reclaim::fingerprint]
}

proc unchanged_since_start {what} {
    ::unit::equal $::start_fingerprint [::reclaim::fingerprint] "fingerprint after $what"
}

::unit::test sha256_hex {
    loaded
    ::unit::matches {^[0-9a-f]{64}$} $::start_fingerprint fingerprint
}

::unit::test stable_across_reads {
    loaded
    set output [read $::second_read]
    if {[catch {close $::second_read} message]} { ::unit::fail "second read failed: $message" }
    if {![regexp -line {^fingerprint ([0-9a-f]+)$} $output -> second]} {
        ::unit::fail "second read printed no fingerprint: [string range $output end-300 end]"
    }
    ::unit::equal $::start_fingerprint $second "fingerprint of a second read"
}

::unit::test replay_checks_fingerprint {
    loaded
    namespace eval ::reclaim::replay [list reclaim_fingerprint $::start_fingerprint]
    set other [string map {0 1 1 2 2 3 3 4 4 5 5 6 6 7 7 8 8 9 9 a a b b c c d d e e f f 0} $::start_fingerprint]
    lassign [::unit::raises {namespace eval ::reclaim::replay [list reclaim_fingerprint $other]} \
        "reclaim_fingerprint with another fingerprint"] message code
    ::unit::equal RECLAIM [lindex $code 0] "error code of the refusal"
}

::unit::test one_cell_swap_changes_it {
    loaded
    lassign [swap_partner] inst master partner
    $inst swapMaster $partner
    set swapped [::reclaim::fingerprint]
    $inst swapMaster $master
    ::unit::true {$swapped ne $::start_fingerprint} "fingerprint unchanged after [$inst getName] became [$partner getName]"
    unchanged_since_start "the swap was undone"
}

# A move, a wire removal and a filler removal together, which the sorted
# instance and net lines do not see.
::unit::test placement_wires_and_fillers_left_out {
    loaded
    lassign [swap_partner] inst
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    set routed ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed $net; break }
    }
    if {$routed eq ""} { ::unit::fail "no routed net in the start" }
    odb::dbWire_destroy [$routed getWire]
    set filler ""
    foreach other [[ord::get_db_block] getInsts] {
        if {[[$other getMaster] getType] eq "CORE_SPACER"} { set filler $other; break }
    }
    if {$filler eq ""} { ::unit::fail "no filler instance in the start" }
    odb::dbInst_destroy $filler
    unchanged_since_start "a move, a wire removal and a filler removal"
}

::unit::finish
