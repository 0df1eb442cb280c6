# Outputs of one whole run on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
package require json

set scenes {div_fast div_slow func_fast func_slow}
# A short run, with few candidates and no reroute, keeps the suite quick.
set settings {threads 1 footprint_phase 0 vt_min_slack 350 vt_batch_size 1000 accept_retries 1}

# Every instance of a database with its master and type, and the database's
# fingerprint, from a fresh OpenROAD.
proc dump {database path} {
    set script $path.tcl
    ::unit::write_text $script [join [list \
        [list source $::unit::loader] \
        [list read_db $database] \
        "set channel \[open [list $path] w\]" \
        {foreach inst [[ord::get_db_block] getInsts] {
            puts $channel [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType]]
        }} \
        {close $channel} \
        {puts "fingerprint [::reclaim::fingerprint]"}] "\n"]
    set output [exec openroad -no_init -no_splash -exit $script 2>@1]
    if {![regexp -line {^fingerprint ([0-9a-f]+)$} $output -> fingerprint]} {
        error "no fingerprint from $database: [string range $output end-300 end]"
    }
    set masters [dict create]
    set types [dict create]
    foreach line [split [string trim [::unit::read_text $path]] "\n"] {
        lassign $line name master type
        dict set masters $name $master
        dict set types $name $type
    }
    return [dict create fingerprint $fingerprint masters $masters types $types]
}

# the run, once for every case below
set run_error ""
set database [::unit::start_file 6_final.odb]
if {[file exists $database]} {
    set start_sum [::unit::checksum $database]
    set ::unit::run_timeout [expr {[info exists ::env(UNIT_FULL_RUN_TIMEOUT)] ? $::env(UNIT_FULL_RUN_TIMEOUT) : 420}]
    if {[catch {
        set run [::unit::run_reclaim run $::unit::full_setup [list UNIT_SETTINGS $settings]]
        set out [dict get $run out]
    } message]} {
        set run_error $message
    }
    set end_sum [expr {[file exists $database] ? [::unit::checksum $database] : "gone"}]
}

proc finished {} {
    ::unit::needs_start
    if {$::run_error ne ""} { ::unit::fail $::run_error }
    ::unit::run_succeeded $::run
}

proc output {name} {
    set path [file join $::out $name]
    if {![file exists $path]} { ::unit::fail "the run left no $name" }
    return $path
}

proc start_dump {} {
    if {![info exists ::start_dump]} {
        set ::start_dump [dump [::unit::start_file 6_final.odb] [file join [dict get $::run dir] start.dump]]
    }
    return $::start_dump
}

proc result_dump {} {
    if {![info exists ::result_dump]} {
        set ::result_dump [dump [output result.odb] [file join [dict get $::run dir] result.dump]]
    }
    return $::result_dump
}

# The change list's commands as a replay would see them.
proc change_commands {} {
    set child [interp create -safe]
    $child eval {set seen {}}
    foreach command {reclaim_fingerprint reclaim_batch reclaim_batch_end reclaim_swap reclaim_resize reclaim_remove_buffer reclaim_promote} {
        $child eval [list proc $command args "lappend ::seen \[list $command {*}\$args\]"]
    }
    set code [catch {$child eval [::unit::read_text [output changes.tcl]]} message]
    set seen [$child eval {set seen}]
    interp delete $child
    if {$code} { ::unit::fail "changes.tcl does not source: $message" }
    return $seen
}

proc summary {} {
    return [json::json2dict [::unit::read_text [output summary.json]]]
}

::unit::test run_completes {
    finished
    foreach name {result.odb result.v result.def changes.tcl reasons.tsv summary.json run.log} { output $name }
}

::unit::test start_database_untouched {
    ::unit::needs_start
    ::unit::equal $::start_sum $::end_sum "checksum of the start database"
}

::unit::test settings_printed {
    finished
    set log [::unit::read_text [output run.log]]
    foreach key {setup_guard hold_guard noise_allowance vt_batch_size accept_retries footprint_phase threads spef_total_tolerance spef_net_tolerance} {
        ::unit::true {[string match "*$key*" $log]} "run.log does not print $key"
    }
}

::unit::test change_list_format {
    finished
    set lines [split [string trimright [::unit::read_text [output changes.tcl]] "\n"] "\n"]
    ::unit::matches {^reclaim_fingerprint [0-9a-f]{64}$} [lindex $lines 0] "first line"
    set batch ""
    set seen_batches {}
    foreach line [lrange $lines 1 end] {
        if {![info complete $line] || [catch {llength $line}]} { ::unit::fail "line is no Tcl list: $line" }
        set command [lindex $line 0]
        switch -- $command {
            reclaim_batch {
                if {$batch ne ""} { ::unit::fail "batch [lindex $line 1] opens inside batch $batch" }
                ::unit::true {[lindex $line 2] in {vt footprint}} "batch kind [lindex $line 2]"
                set batch [lindex $line 1]
                lappend seen_batches $batch
            }
            reclaim_batch_end {
                ::unit::equal $batch [lindex $line 1] "batch closed"
                set batch ""
            }
            reclaim_swap - reclaim_resize - reclaim_remove_buffer - reclaim_promote {
                if {$batch eq ""} { ::unit::fail "edit outside a batch: $line" }
            }
            default { ::unit::fail "unknown command in changes.tcl: $line" }
        }
    }
    ::unit::equal "" $batch "open batch at the end"
    ::unit::equal [lsort -unique -integer $seen_batches] [lsort -integer $seen_batches] "batch numbers used twice"
}

::unit::test change_list_names_the_start {
    finished
    set start [dict get [start_dump] masters]
    set result [dict get [result_dump] masters]
    set swaps 0
    foreach entry [change_commands] {
        lassign $entry command name from to
        if {$command ne "reclaim_swap"} { continue }
        incr swaps
        if {![dict exists $start $name]} { ::unit::fail "swap of $name, which the start lacks" }
        ::unit::equal [dict get $start $name] $from "swap source against the start master of $name"
        ::unit::equal [dict get $result $name] $to "swap target against the result master of $name"
    }
    ::unit::true {$swaps > 0} "the run kept no swap, so the names were not tested"
}

::unit::test fingerprint_of_the_start {
    finished
    set first [lindex [change_commands] 0]
    ::unit::equal [list reclaim_fingerprint [dict get [start_dump] fingerprint]] $first "first command of changes.tcl"
    ::unit::equal [dict get [start_dump] fingerprint] [dict get [summary] fingerprint] "summary fingerprint"
}

::unit::test reasons_header_and_columns {
    finished
    set lines [split [string trimright [::unit::read_text [output reasons.tsv]] "\n"] "\n"]
    ::unit::equal [join {instance master kind reason figure unit scene role} "\t"] [lindex $lines 0] header
    set structural {clock dont_touch sram_interface port_buffer synchronizer physical register held_net round_full}
    set measured {setup hold slew capacitance leaf start_violation}
    set codes [concat $structural $measured acceptance marker not_considered]
    set result [dict get [result_dump] masters]
    set rows 0
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != 8} { ::unit::fail "row of [llength $fields] columns: $line" }
        lassign $fields instance master kind reason figure unit scene role
        incr rows
        ::unit::true {$kind in {low_vt buffer}} "kind '$kind' in: $line"
        ::unit::true {$kind eq "buffer" ? $role in {repeater hold_fix} : $role eq ""} "role '$role' in: $line"
        ::unit::true {$reason in $codes} "reason '$reason' in: $line"
        ::unit::true {$unit in {ps fF {}}} "unit '$unit' in: $line"
        ::unit::true {$scene eq "" || $scene in $::scenes} "scene '$scene' in: $line"
        if {$reason in $structural} {
            ::unit::equal "" $figure "figure of structural reason in: $line"
        }
        if {$reason in $measured} {
            ::unit::true {[string is double -strict $figure]} "figure '$figure' of $reason in: $line"
            ::unit::true {$unit ne ""} "no unit for $reason in: $line"
        }
        if {![dict exists $result $instance]} { ::unit::fail "row for $instance, which the result lacks" }
        ::unit::equal [dict get $result $instance] $master "master of $instance"
    }
    ::unit::true {$rows > 0} "reasons.tsv has no rows"
}

# ASAP7 names give the instances below RVT and the buffers, which only the
# test relies on.
::unit::test reasons_cover_low_vt_and_buffers {
    finished
    set listed [dict create]
    foreach line [lrange [split [string trimright [::unit::read_text [output reasons.tsv]] "\n"] "\n"] 1 end] {
        lassign [split $line "\t"] instance master kind
        dict set listed $kind,$instance 1
    }
    set masters [dict get [result_dump] masters]
    set types [dict get [result_dump] types]
    set missing {}
    dict for {name master} $masters {
        if {[dict get $types $name] ne "CORE"} { continue }
        if {[regexp {^(.+_ASAP7_75t_)(L|SL)$} $master -> base] && ![dict exists $listed low_vt,$name]} {
            lappend missing "low_vt $name $master"
        }
        if {[regexp {^(BUFx|HB)[0-9]} $master] && ![dict exists $listed buffer,$name]} {
            lappend missing "buffer $name $master"
        }
    }
    ::unit::true {![llength $missing]} "[llength $missing] instances without a row, first [lrange $missing 0 2]"
}

::unit::test summary_keys {
    finished
    set summary [summary]
    foreach key {fingerprint settings scenes leakage_fast_uw area_um2 edits batches seconds result} {
        ::unit::true {[dict exists $summary $key]} "summary.json has no $key"
    }
    ::unit::equal $::scenes [lsort [dict keys [dict get $summary scenes]]] "scenes"
    dict for {scene data} [dict get $summary scenes] {
        foreach side {before after} {
            foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps slew_violations capacitance_violations} {
                ::unit::true {[dict exists $data $side $key]} "scenes.$scene.$side has no $key"
                ::unit::true {[string is double -strict [dict get $data $side $key]]} "scenes.$scene.$side.$key is no number"
            }
        }
    }
    foreach key {logic_before logic_after physical_before physical_after} {
        ::unit::true {[string is double -strict [dict get $summary leakage_fast_uw $key]]} "leakage_fast_uw.$key"
    }
    foreach key {before after} {
        ::unit::true {[string is double -strict [dict get $summary area_um2 $key]]} "area_um2.$key"
    }
    foreach key {vt_swaps register_swaps downsizes buffer_removals promotions upsizes undone_screening undone_acceptance} {
        ::unit::true {[dict exists $summary edits $key] && [string is integer -strict [dict get $summary edits $key]]} "edits.$key"
    }
    foreach batch [dict get $summary batches] {
        foreach key {index kind edits accepted seconds} {
            ::unit::true {[dict exists $batch $key]} "batch without $key: $batch"
        }
    }
    ::unit::true {[dict exists $summary seconds total]} "seconds has no total"
    ::unit::true {[dict get $summary result] in {edited start}} "result '[dict get $summary result]'"
}

::unit::test summary_agrees_with_run {
    finished
    set summary [summary]
    foreach {key value} $::settings {
        ::unit::number $value [dict get $summary settings $key] "settings.$key"
    }
    foreach key {setup_guard hold_guard noise_allowance vt_batch_size accept_retries spef_total_tolerance spef_net_tolerance} {
        ::unit::true {[dict exists $summary settings $key]} "settings has no $key"
    }
    set swaps [llength [lsearch -all -index 0 [change_commands] reclaim_swap]]
    ::unit::equal $swaps [expr {[dict get $summary edits vt_swaps] + [dict get $summary edits register_swaps]}] \
        "vt_swaps and register_swaps against the swaps in changes.tcl"
    ::unit::equal [expr {$swaps ? "edited" : "start"}] [dict get $summary result] "result"
    ::unit::true {[dict get $summary area_um2 after] <= [dict get $summary area_um2 before]} "area grew"
}

# A Vt batch times only its screening, so the Vt batches together fit in the
# vt step. The extra second covers the rounding of the printed times.
::unit::test batch_seconds {
    finished
    set summary [summary]
    foreach key {batches seconds} {
        ::unit::true {[dict exists $summary $key]} "summary.json has no $key"
    }
    ::unit::true {[dict exists $summary seconds vt]} "seconds has no vt step"
    set vt_step [dict get $summary seconds vt]
    ::unit::true {[string is double -strict $vt_step]} "seconds.vt '$vt_step' is no number"

    set vt_sum 0.0
    set timed 0
    foreach batch [dict get $summary batches] {
        foreach key {index kind edits seconds} {
            ::unit::true {[dict exists $batch $key]} "batch without $key: $batch"
        }
        set index [dict get $batch index]
        set edits [dict get $batch edits]
        set took [dict get $batch seconds]
        ::unit::true {[string is double -strict $took]} "seconds '$took' of batch $index is no number"
        ::unit::true {$took >= 0} "batch $index took $took s"
        ::unit::true {[string is integer -strict $edits]} "edits '$edits' of batch $index is no integer"
        if {[dict get $batch kind] eq "vt"} {
            set vt_sum [expr {$vt_sum + $took}]
            if {$edits > 0 && $took > 0} { incr timed }
        }
    }

    ::unit::true {$timed > 0} "no Vt batch with edits took more than 0 s"
    ::unit::true {$vt_sum <= $vt_step + 1.0} "Vt batches took $vt_sum s in all, the vt step $vt_step s"
}

::unit::finish
