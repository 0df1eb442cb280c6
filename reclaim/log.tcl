# messages, errors and timing of steps

namespace eval ::reclaim {
    variable log_channel ""
    variable step_seconds [dict create]
    variable step_start 0
}

proc ::reclaim::open_log {path} {
    variable log_channel
    if {$log_channel ne ""} { close $log_channel }
    set log_channel [open $path a]
    fconfigure $log_channel -buffering line
}

proc ::reclaim::close_log {} {
    variable log_channel
    if {$log_channel ne ""} {
        close $log_channel
        set log_channel ""
    }
}

proc ::reclaim::note {text} {
    variable log_channel
    set line "reclaim: $text"
    puts $line
    if {$log_channel ne ""} { puts $log_channel $line }
}

# Input and usage errors stop the run with exit status 2 once bin/reclaim sees
# the error code, so the caller can tell them from a crash.
proc ::reclaim::fail {text} {
    variable log_channel
    set line "reclaim: error: $text"
    puts stderr $line
    if {$log_channel ne ""} { puts $log_channel $line }
    return -code error -errorcode [list RECLAIM INPUT] $line
}

proc ::reclaim::step_begin {name} {
    variable step_start
    variable step_name
    set step_name $name
    set step_start [clock milliseconds]
    note "step $name"
}

proc ::reclaim::step_end {} {
    variable step_start
    variable step_name
    variable step_seconds
    set seconds [expr {([clock milliseconds] - $step_start) / 1000.0}]
    dict incr step_seconds $step_name 0
    dict set step_seconds $step_name [expr {[dict get $step_seconds $step_name] + $seconds}]
    note [format "step %s took %.1f s" $step_name $seconds]
}
