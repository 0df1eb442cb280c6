# fingerprint, change list and replay commands

package require sha256

proc ::reclaim::fingerprint {} {
    set block [ord::get_db_block]
    set lines {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![$master isBlock]} { continue }
        lappend lines "[$inst getName] [$master getName]"
    }
    foreach net [$block getNets] {
        if {![signal_net $net]} { continue }
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] ne "CORE" && ![[[$iterm getInst] getMaster] isBlock]} { continue }
            lappend pins [$iterm getName]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        lappend lines "[$net getName] [lsort $pins]"
    }
    return [sha2::sha256 -hex [join [lsort $lines] "\n"]]
}

namespace eval ::reclaim {
    variable change_batches {}
}

proc ::reclaim::record_batch {index kind lines} {
    variable change_batches
    lappend change_batches [list $index $kind $lines]
}

proc ::reclaim::write_changes {path fingerprint} {
    variable change_batches
    set channel [open $path w]
    puts $channel [list reclaim_fingerprint $fingerprint]
    foreach batch $change_batches {
        lassign $batch index kind lines
        if {![llength $lines]} { continue }
        puts $channel [list reclaim_batch $index $kind]
        foreach line $lines { puts $channel $line }
        puts $channel [list reclaim_batch_end $index]
    }
    close $channel
}

# replay commands, bound while a change list is sourced
namespace eval ::reclaim::replay {
    variable expected ""
    variable batch_kind ""
    variable batch_edits {}
    variable count 0
    variable no_edits 0
    variable skipped_masters [dict create]
    variable final_db ""
}

proc ::reclaim::replay::reclaim_fingerprint {value} {
    variable expected
    set expected $value
    set actual [::reclaim::fingerprint]
    if {$actual ne $value} {
        ::reclaim::fail "change list is for another database: fingerprint $value, database $actual"
    }
}

proc ::reclaim::replay::check_fingerprint {} {
    variable expected
    if {$expected eq ""} { ::reclaim::fail "change list has no reclaim_fingerprint line before its first edit" }
}

proc ::reclaim::replay::reclaim_batch {index kind} {
    variable batch_kind
    variable batch_edits
    check_fingerprint
    set batch_kind $kind
    set batch_edits {}
}

# Without edits the swaps are skipped, so later lines expect the master that
# the run had, and each instance keeps the master it has.
proc ::reclaim::replay::expected_master {inst from} {
    variable skipped_masters
    set db_inst [[ord::get_db_block] findInst $inst]
    if {$db_inst eq "NULL"} { ::reclaim::fail "change list names instance $inst, which the database lacks" }
    set master [[$db_inst getMaster] getName]
    set source "database has"
    if {[dict exists $skipped_masters $inst]} {
        set master [dict get $skipped_masters $inst]
        set source "the skipped swap gave"
    }
    if {$master ne $from} {
        ::reclaim::fail "change list expects $inst as $from, $source $master"
    }
    return [[$db_inst getMaster] getName]
}

proc ::reclaim::replay::reclaim_swap {inst from to} {
    variable batch_edits
    variable count
    check_fingerprint
    expected_master $inst $from
    variable no_edits
    variable skipped_masters
    if {$no_edits} {
        dict set skipped_masters $inst $to
    } else {
        ::reclaim::swap_master $inst $to
    }
    lappend batch_edits [list swap $inst $from $to]
    incr count
}

proc ::reclaim::replay::reclaim_resize {inst from to} {
    variable batch_edits
    variable count
    check_fingerprint
    set master [expected_master $inst $from]
    variable no_edits
    variable skipped_masters
    if {$no_edits && [::reclaim::same_footprint $from $to]} {
        # a Vt step routes nothing, so the rerun has nothing to route for it
        dict set skipped_masters $inst $to
    } else {
        lappend batch_edits [expr {$no_edits ? [list resize $inst $master $master] : [list resize $inst $from $to]}]
    }
    incr count
}

# Without edits the buffer stays, and its two nets are routed again.
proc ::reclaim::replay::reclaim_remove_buffer {inst master input_net output_net} {
    variable batch_edits
    variable count
    variable no_edits
    check_fingerprint
    expected_master $inst $master
    set nets {}
    foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    if {$input_net ni $nets || $output_net ni $nets} {
        ::reclaim::fail "change list expects buffer $inst between $input_net and $output_net, database has [join $nets {, }]"
    }
    if {$no_edits} {
        lappend batch_edits [list reroute $input_net] [list reroute $output_net]
    } else {
        lappend batch_edits [list remove_buffer $inst $master $input_net $output_net]
    }
    incr count
}

# Without edits a promoted net is routed again on its own guides.
proc ::reclaim::replay::reclaim_promote {net low high} {
    variable batch_edits
    variable count
    variable no_edits
    check_fingerprint
    lappend batch_edits [expr {$no_edits ? [list reroute $net] : [list promote $net $low $high]}]
    incr count
}

proc ::reclaim::replay::reclaim_batch_end {index} {
    variable batch_kind
    variable batch_edits
    variable final_db
    if {$batch_kind eq "footprint"} {
        set work $::reclaim::replay_work
        set base [file join $work replay${index}_base.odb]
        write_db $base
        set edits {}
        foreach edit $batch_edits {
            if {[lindex $edit 0] ne "swap"} { lappend edits $edit }
        }
        set start_markers [::reclaim::read_markers $base $work replay${index}_start]
        set routed [::reclaim::route_round $base $edits $work replay$index $start_markers]
        set final_db [dict get $routed checkpoint]
        ::reclaim::note "replay batch $index: rerouted [llength [dict get $routed edits]] of [llength $edits] edits,\
            [llength [dict get $routed markers]] markers, [llength [dict get $routed new]] new"
    }
    set batch_kind ""
    set batch_edits {}
}
