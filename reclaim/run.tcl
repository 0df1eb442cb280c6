# reclaim_run and reclaim_replay

proc ::reclaim::prepare_out {out} {
    file mkdir $out
    foreach path [glob -nocomplain -directory $out *] { file delete -force $path }
    open_log [file join $out run.log]
}

# An input error leaves only the log in the output folder.
proc ::reclaim::clean_out {out} {
    foreach path [glob -nocomplain -directory $out *] {
        if {[file tail $path] ne "run.log"} { file delete -force $path }
    }
}

proc ::reclaim::print_settings {} {
    variable settings
    dict for {key value} $settings { note "setting $key = $value" }
}

proc ::reclaim::read_inputs {db_path work} {
    variable corners
    check_declarations
    if {![file exists $db_path]} { fail "missing file: $db_path" }
    if {[catch {read_db $db_path} message]} { fail "database does not read: $message" }
    check_layout
    load_scenes $work
    source_layer_rc
    check_layer_rc

    set leakage_files {}
    foreach corner [corners_with_role fast] {
        lappend leakage_files {*}[dict get $corners $corner liberty]
    }
    set ::reclaim::leakage_pw [read_liberty_leakage [lsort -unique $leakage_files]]
    build_families $::reclaim::fast_libraries
    check_liberty_cover
}

proc ::reclaim::check_start_spefs {db_path work} {
    variable corners
    set ours [extract_checkpoint $db_path $work start]
    dict for {corner spec} $corners {
        compare_spef $corner [dict get $spec spef] [dict get $ours $corner]
    }
}

proc ::reclaim::given_spefs {} {
    variable corners
    set spefs [dict create]
    dict for {corner spec} $corners { dict set spefs $corner [dict get $spec spef] }
    return $spefs
}

proc ::reclaim::swap_lines {batch} {
    set lines {}
    dict for {name entry} $::reclaim::swaps {
        if {[dict get $entry batch] == $batch} {
            lappend lines [list reclaim_swap $name [dict get $entry from] [dict get $entry to]]
        }
    }
    return $lines
}

# The output folder and database of a command, with a fresh log and a work
# folder for the child processes.
proc ::reclaim::open_command {values} {
    set out [file normalize [dict get $values -out]]
    set db_path [file normalize [dict get $values -db]]
    prepare_out $out
    set work [file join $out work]
    file mkdir $work
    return [list $out $db_path $work]
}

proc ::reclaim_run {args} {
    set values [::reclaim::parse_options reclaim_run {-db value -out value -time_budget value} $args]
    ::reclaim::require reclaim_run $values {-db -out}
    lassign [::reclaim::open_command $values] out db_path work
    if {[catch {
        ::reclaim::start_budget $values
        ::reclaim::run_body $db_path $out $work
    } message options]} {
        if {[lindex [dict get $options -errorcode] 0] eq "RECLAIM"} { ::reclaim::clean_out $out }
        ::reclaim::close_log
        return -options $options $message
    }
    ::reclaim::close_log
}

proc ::reclaim::start_budget {values} {
    variable deadline ""
    if {![dict exists $values -time_budget]} { return }
    set budget [dict get $values -time_budget]
    # The comparison is written so that nan and inf fail it too.
    if {![string is double -strict $budget] || !($budget > 0 && $budget < 1e9)} {
        fail "-time_budget needs a positive number of minutes, got '$budget'"
    }
    variable budget_start [clock milliseconds]
    variable budget_ms [expr {$budget * 60000.0}]
    set deadline [expr {$budget_start + int($budget * 0.8 * 60000)}]
    note "time budget $budget minutes"
}

proc ::reclaim::run_body {db_path out work} {
    variable swaps
    step_begin read
    note "start database $db_path"
    print_settings
    read_inputs $db_path $work
    check_start_spefs $db_path $work
    set fingerprint [fingerprint]
    note "fingerprint $fingerprint"
    find_protected
    note "[dict size $::reclaim::protected] protected instances, [dict size $::reclaim::protected_nets] protected nets"
    set area_before [area_um2]
    step_end

    step_begin start_acceptance
    variable start_accept [accept_scenes $db_path [given_spefs] $work start]
    variable start_main [main_slacks]
    variable start_electrical [electrical_slacks]
    foreach scene [dict keys $start_accept] {
        set summary [dict get $start_accept $scene summary]
        note [format "start %s: setup WNS %.2f TNS %.2f hold WNS %.2f slew %d cap %d" $scene \
            [dict get $summary setup_wns_ps] [dict get $summary setup_tns_ps] [dict get $summary hold_wns_ps] \
            [dict get $summary slew_violations] [dict get $summary capacitance_violations]]
    }
    step_end

    # Vt phase
    step_begin vt
    set batches {}
    set started [clock milliseconds]
    mend_start_violations 1
    dict set ::reclaim::batch_seconds 1 [expr {([clock milliseconds] - $started) / 1000.0}]
    set next_batch [vt_phase 2]
    step_end

    step_begin vt_acceptance
    set checkpoint [file join $work vt.odb]
    set accepted 0
    for {set attempt 0} {$attempt <= [setting accept_retries]} {incr attempt} {
        write_db $checkpoint
        set result [accept_scenes $checkpoint [given_spefs] $work vt$attempt]
        if {$attempt == 0} { screening_error $result }
        set failures [judge $start_accept $result 0]
        if {![dict size $failures]} { set accepted 1; break }
        set count 0
        dict for {scene list} $failures { incr count [llength $list] }
        note "Vt acceptance $attempt: $count failures"
        foreach {scene list} $failures {
            foreach failure [lrange $list 0 4] { note "  $scene $failure" }
        }
        if {$attempt == [setting accept_retries]} { break }
        set undone [undo_for_failures $failures]
        note "undid $undone swaps in the failing cones"

        # A port budget counts from the tree's mean arrival, which every
        # register swap moves a little, so a port can fail with no swap in
        # its cone. The register swaps go before the whole phase does.
        if {!$undone} {
            set undone [undo_register_swaps]
            note "undid $undone register swaps for failures with no swap in their cones"
        }
        if {!$undone} { break }
    }
    if {!$accepted} {
        note "Vt phase not accepted; undoing every swap"
        undo_all_swaps acceptance
        write_db $checkpoint
        set result [accept_scenes $checkpoint [given_spefs] $work vt_none]
    }
    for {set batch 1} {$batch < $next_batch} {incr batch} {
        set lines [swap_lines $batch]
        record_batch $batch vt $lines
        lappend batches [list $batch vt [llength $lines] $accepted [dict get $::reclaim::batch_seconds $batch]]
    }
    step_end

    # footprint phase
    set result_kind [expr {[dict size $swaps] ? "edited" : "start"}]
    set final_db $checkpoint
    if {[setting footprint_phase] && [budget_left]} {
        step_begin footprint
        lassign [footprint_phase $next_batch $work $checkpoint $result] final_db result footprint_batches
        lappend batches {*}$footprint_batches
        if {[llength $::reclaim::footprint_edits]} { set result_kind edited }
        step_end
    }

    # outputs
    step_begin finish
    set area_after [area_um2]
    file copy -force $final_db [file join $out result.odb]
    set job_file [file join $work outputs.job]
    write_job $job_file [dict create db $final_db \
        verilog [file join $out result.v] def [file join $out result.def]]
    run_children outputs.tcl [list outputs $job_file [file join $work outputs.log]] 1
    write_changes [file join $out changes.tcl] $fingerprint
    write_reasons [file join $out reasons.tsv]
    set registers 0
    dict for {name entry} $swaps {
        if {[is_register_master [dict get $entry to]]} { incr registers }
    }
    set edits [dict create \
        vt_swaps [expr {[dict size $swaps] - $registers}] \
        register_swaps $registers \
        downsizes [footprint_count downsize] \
        buffer_removals [removal_count repeater] \
        hold_removals [removal_count hold_fix] \
        promotions [footprint_count promote] \
        upsizes [footprint_count upsize] \
        repair_steps [footprint_count step] \
        undone_screening $::reclaim::undone_screening \
        undone_acceptance $::reclaim::undone_acceptance]
    step_end
    write_summary [file join $out summary.json] $fingerprint $start_accept $result \
        $area_before $area_after $edits $batches $result_kind
    note "done: [dict size $swaps] swaps; outputs in $out"
}

proc ::reclaim_replay {args} {
    set values [::reclaim::parse_options reclaim_replay {-db value -changes value -out value -no_edits flag} $args]
    ::reclaim::require reclaim_replay $values {-db -changes -out}
    set changes [file normalize [dict get $values -changes]]
    lassign [::reclaim::open_command $values] out db_path work
    if {[catch {::reclaim::replay_body $db_path $changes $out $work [dict exists $values -no_edits]} message options]} {
        if {[lindex [dict get $options -errorcode] 0] eq "RECLAIM"} { ::reclaim::clean_out $out }
        ::reclaim::close_log
        return -options $options $message
    }
    ::reclaim::close_log
}

proc ::reclaim::replay_body {db_path changes out work no_edits} {
    step_begin read
    if {![file exists $changes]} { fail "missing file: $changes" }
    read_inputs $db_path $work
    find_protected
    step_end

    # The start's acceptance gives the near-critical nets that each round
    # holds, and the replay's timing is compared with it.
    step_begin start_acceptance
    set start [accept_scenes $db_path [given_spefs] $work start]
    set ::reclaim::start_accept $start
    step_end

    step_begin replay
    set ::reclaim::replay_work $work
    set ::reclaim::replay::expected ""
    set ::reclaim::replay::no_edits $no_edits
    set ::reclaim::replay::skipped_masters [dict create]
    set ::reclaim::replay::final_db ""
    namespace eval ::reclaim::replay [list source $changes]
    if {$::reclaim::replay::expected eq ""} { fail "change list has no reclaim_fingerprint line" }
    step_end

    step_begin finish
    set final_db $::reclaim::replay::final_db
    if {$final_db eq ""} {
        set final_db [file join $work replay.odb]
        write_db $final_db
    }
    file copy -force $final_db [file join $out result.odb]
    set job_file [file join $work outputs.job]
    write_job $job_file [dict create db $final_db \
        verilog [file join $out result.v] def [file join $out result.def]]
    run_children outputs.tcl [list outputs $job_file [file join $work outputs.log]] 1
    set spefs [extract_checkpoint [file join $out result.odb] $work result]
    set result [accept_scenes [file join $out result.odb] $spefs $work result]
    set channel [open [file join $out replay.tsv] w]
    puts $channel [join {scene setup_wns_start setup_wns_replay setup_tns_start setup_tns_replay worst_endpoint_loss} "\t"]
    dict for {scene data} $start {
        set worst 0.0
        dict for {pin slacks} [dict get $data endpoints] {
            set setup [lindex $slacks 0]
            set other [lindex [dict get $result $scene endpoints $pin] 0]
            if {$setup ne "inf" && $other ne "inf"} { set worst [expr {max($worst, $setup - $other)}] }
        }
        set before [dict get $data summary]
        set after [dict get $result $scene summary]
        puts $channel [join [list $scene [dict get $before setup_wns_ps] [dict get $after setup_wns_ps] \
            [dict get $before setup_tns_ps] [dict get $after setup_tns_ps] [format %.3f $worst]] "\t"]
    }
    close $channel
    note "replayed $::reclaim::replay::count edits; timing in [file join $out replay.tsv]"
    step_end
}

# Times and measures a database the way acceptance does, with no edit.
proc ::reclaim_measure {args} {
    set values [::reclaim::parse_options reclaim_measure {-db value -out value} $args]
    ::reclaim::require reclaim_measure $values {-db -out}
    lassign [::reclaim::open_command $values] out db_path work
    ::reclaim::check_declarations
    set result [::reclaim::accept_scenes $db_path [::reclaim::given_spefs] $work measure]
    set fields {}
    dict for {scene data} $result {
        set summary [dict get $data summary]
        lappend fields $scene [json::write object \
            {*}[concat {*}[lmap key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps leakage_logic_uw leakage_physical_uw} {
                list $key [::reclaim::json_number [dict get $summary $key]]
            }]] \
            slew_violations [dict get $summary slew_violations] \
            capacitance_violations [dict get $summary capacitance_violations]]
    }
    set channel [open [file join $out measure.json] w]
    puts $channel [json::write object database [json::write string $db_path] scenes [json::write object {*}$fields]]
    close $channel
    ::reclaim::close_log
}
