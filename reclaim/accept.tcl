# acceptance in fresh processes, one per scene

namespace eval ::reclaim {
    variable package_dir [file dirname [file normalize [info script]]]
}

proc ::reclaim::write_job {path job} {
    set channel [open $path w]
    puts $channel [list set job $job]
    close $channel
}

# Start one OpenROAD per job and wait for all. A child that exits non-zero,
# times out or leaves no output fails the whole step. A child that times out
# is killed, with every other child of the step still running.
proc ::reclaim::run_children {script jobs threads {timeout ""}} {
    variable package_dir
    set pending {}
    foreach {label job_file log} $jobs {
        set status "$log.status"
        file delete -force $status "$log.pid"
        set command [format {RECLAIM_JOB=%s openroad -no_init -no_splash -exit -threads %d %s > %s 2>&1 & echo $! > %s; wait $!; echo $? > %s} \
            [list $job_file] $threads [list [file join $package_dir $script]] [list $log] [list $log.pid] [list $status]]
        set shell [exec sh -c $command &]
        lappend pending $label $status $log $shell
    }
    if {$timeout eq ""} { set timeout [setting child_timeout] }
    set deadline [expr {[clock seconds] + int($timeout)}]
    set failed {}
    foreach {label status log shell} $pending {
        while {![file exists $status] || [file size $status] == 0} {
            if {[clock seconds] > $deadline} {
                stop_children $pending
                error "reclaim: $script for $label timed out after [expr {int($timeout)}] s and was stopped; see $log"
            }
            after 500
        }
        set channel [open $status]
        set code [string trim [read $channel]]
        close $channel
        if {$code ne "0"} { lappend failed "$label (exit $code, see $log)" }
    }
    if {[llength $failed]} {
        error "reclaim: $script failed for [join $failed {, }]"
    }
}

# Ends the OpenROAD of every unfinished job, then its shell, by their own
# process ids.
proc ::reclaim::stop_children {pending} {
    set stopped {}
    foreach {label status log shell} $pending {
        if {[file exists $status] && [file size $status] > 0} { continue }
        set child ""
        if {[file exists $log.pid]} {
            set channel [open $log.pid]
            set child [string trim [read $channel]]
            close $channel
        }
        foreach pid [list $child $shell] {
            if {[string is integer -strict $pid]} {
                catch {exec kill -TERM $pid}
                lappend stopped $pid
            }
        }
    }
    after 2000
    foreach pid $stopped {
        if {[file exists /proc/$pid]} { catch {exec kill -KILL $pid} }
    }
}

proc ::reclaim::extract_checkpoint {db_path work_dir tag} {
    variable corners
    set jobs {}
    set spefs [dict create]
    set by_rules [dict create]
    dict for {corner spec} $corners {
        dict lappend by_rules [dict get $spec rcx_rules] $corner
    }
    set index 0
    dict for {rules names} $by_rules {
        set out [file join $work_dir "$tag.rc$index.spef"]
        set job_file [file join $work_dir "$tag.extract$index.job"]
        write_job $job_file [dict create db $db_path rules $rules out $out]
        lappend jobs $tag.rc$index $job_file [file join $work_dir "$tag.extract$index.log"]
        foreach name $names { dict set spefs $name $out }
        incr index
    }
    run_children extract.tcl $jobs [setting threads]
    dict for {name out} $spefs {
        if {![file exists $out]} { error "reclaim: extraction left no $out" }
    }
    return $spefs
}

proc ::reclaim::extra_sdc {work_dir} {
    set path [file join $work_dir accept_extra.sdc]
    set derate [setting derate]
    set channel [open $path w]
    puts $channel "set_propagated_clock \[all_clocks\]"
    puts $channel [format "set_timing_derate -early %.4f" [expr {1.0 - $derate}]]
    puts $channel [format "set_timing_derate -late %.4f" [expr {1.0 + $derate}]]
    close $channel
    return $path
}

# Times every scene of db_path against the given SPEFs. Returns
# {scene {endpoints {pin {setup hold}} summary {...}}}.
proc ::reclaim::accept_scenes {db_path spefs work_dir tag} {
    variable corners
    variable modes
    set extra [extra_sdc $work_dir]
    set jobs {}
    set scenes [scene_names]
    set threads [expr {max(1, int([setting threads]) / [llength $scenes])}]
    foreach scene $scenes {
        lassign [scene_parts $scene] mode corner
        set out [file join $work_dir "$tag.$scene"]
        set job_file "$out.job"
        write_job $job_file [dict create db $db_path \
            liberty [dict get $corners $corner liberty] \
            spef [dict get $spefs $corner] \
            sdc [dict get $modes $mode sdc] \
            extra_sdc [list $extra] \
            out $out]
        lappend jobs $scene $job_file "$out.log"
    }
    run_children accept_scene.tcl $jobs $threads
    return [read_acceptance $work_dir $tag]
}

proc ::reclaim::read_acceptance {work_dir tag} {
    set results [dict create]
    foreach scene [scene_names] {
        set out [file join $work_dir "$tag.$scene"]
        set endpoints [dict create]
        set channel [open "$out.endpoints"]
        while {[gets $channel line] >= 0} {
            lassign [split $line "\t"] pin setup hold
            dict set endpoints $pin [list $setup $hold]
        }
        close $channel
        set channel [open "$out.summary"]
        set summary [read $channel]
        close $channel
        dict set results $scene [dict create endpoints $endpoints summary $summary]
    }
    return $results
}

# Judges a result against the start; returns {scene failures}. Every scene
# measured the area on its own, so an area failure shows in each.
proc ::reclaim::judge {start result rerouted} {
    set failures [dict create]
    dict for {scene start_scene} $start {
        set list [scene_failures $scene $start_scene [dict get $result $scene] [dict get $start_scene endpoints] $rerouted]
        set area [area_failure [dict get $start_scene summary] [dict get $result $scene summary]]
        if {[llength $area]} { lappend list $area }
        if {[llength $list]} { dict set failures $scene $list }
    }
    return $failures
}
