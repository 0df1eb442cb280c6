# the main session: database, Liberty, scenes and parasitics

namespace eval ::reclaim {
    variable fast_libraries {}
    variable slow_libraries {}
    variable fast_scene ""
    variable corner_libs [dict create]
}

proc ::reclaim::corner_libraries {corner} {
    variable corner_libs
    return [dict get $corner_libs $corner]
}

proc ::reclaim::liberty_libraries {} {
    set found {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
    return $found
}

# read_liberty returns no handle, so each file's library is the one that its
# read adds to the list.
proc ::reclaim::read_liberty_sets {} {
    variable corners
    variable fast_libraries
    variable slow_libraries
    variable corner_libs
    set corner_libs [dict create]
    set read [dict create]
    set fast_libraries {}
    set slow_libraries {}
    dict for {name corner} $corners {
        foreach path [dict get $corner liberty] {
            if {![dict exists $read $path]} {
                set before [liberty_libraries]
                read_liberty $path
                set added {}
                foreach library [liberty_libraries] {
                    if {$library ni $before} { lappend added $library }
                }
                dict set read $path $added
            }
            dict lappend corner_libs $name {*}[dict get $read $path]
            if {[dict get $corner role] eq "fast"} {
                lappend fast_libraries {*}[dict get $read $path]
            } else {
                lappend slow_libraries {*}[dict get $read $path]
            }
        }
    }
}

proc ::reclaim::write_derate_sdc {path} {
    set derate [setting derate]
    set channel [open $path w]
    puts $channel "set_propagated_clock \[all_clocks\]"
    puts $channel [format "set_timing_derate -early %.4f" [expr {1.0 - $derate}]]
    puts $channel [format "set_timing_derate -late %.4f" [expr {1.0 + $derate}]]
    close $channel
}

# Every mode is read before any scene exists, because define_scene needs its
# mode, and the SDCs need the Liberty cells that they name.
proc ::reclaim::load_scenes {work_dir} {
    variable corners
    variable modes
    variable fast_scene

    read_liberty_sets

    # The SDCs count port budgets from the built tree.
    set ::clock_tree_built 1
    set derate_sdc [file join $work_dir derate.sdc]
    write_derate_sdc $derate_sdc
    dict for {mode entry} $modes {
        foreach path [dict get $entry sdc] {
            # The tool's error is only its message ID; its text is taken from
            # the log lines the read printed.
            utl::teeStringBegin
            set failed [catch {read_sdc -mode $mode $path} message]
            set printed [utl::teeStringEnd]
            if {$failed} {
                if {[regexp -line {^\[ERROR \S+\] (.+)$} $printed -> text]} { set message $text }
                fail "mode $mode: SDC does not read: $message"
            }
        }
        read_sdc -mode $mode $derate_sdc
    }

    # define_scene takes the name of parasitics read before it
    set spef_names [dict create]
    dict for {corner spec} $corners {
        set path [dict get $spec spef]
        if {![dict exists $spef_names $path]} {
            set name "spef[dict size $spef_names]"
            read_spef -name $name $path
            dict set spef_names $path $name
        }
    }
    dict for {mode entry} $modes {
        dict for {corner spec} $corners {
            define_scene ${mode}_$corner -mode $mode \
                -liberty [dict get $spec liberty] -spef [dict get $spef_names [dict get $spec spef]]
        }
    }
    set fast_scene "[lindex [dict keys $modes] 0]_[lindex [corners_with_role fast] 0]"
}

proc ::reclaim::source_layer_rc {} {
    variable layer_rc_script
    if {$layer_rc_script eq ""} { return }
    if {![file exists $layer_rc_script]} { fail "missing file: $layer_rc_script" }
    uplevel #0 [list source $layer_rc_script]
}
