# corner, mode and layer RC declarations

namespace eval ::reclaim {
    variable corners [dict create]
    variable modes [dict create]
    variable layer_rc_script ""
    variable dont_use {}
}

proc ::reclaim_dont_use {patterns} {
    set ::reclaim::dont_use $patterns
}

proc ::reclaim::usable_master {name} {
    foreach pattern $::reclaim::dont_use {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

proc ::reclaim::parse_options {command spec arguments} {
    set values [dict create]
    while {[llength $arguments]} {
        set arguments [lassign $arguments flag]
        if {![dict exists $spec $flag]} {
            fail "$command: unknown option $flag"
        }
        if {[dict get $spec $flag] eq "flag"} {
            dict set values $flag 1
            continue
        }
        if {![llength $arguments]} {
            fail "$command: $flag needs a value"
        }
        set arguments [lassign $arguments value]
        dict set values $flag $value
    }
    return $values
}

proc ::reclaim::require {command values flags} {
    foreach flag $flags {
        if {![dict exists $values $flag]} {
            fail "$command: $flag is required"
        }
    }
}

proc ::reclaim_corner {name args} {
    set spec {-role value -liberty value -spef value -rcx_rules value}
    set values [::reclaim::parse_options reclaim_corner $spec $args]
    ::reclaim::require reclaim_corner $values {-role -liberty -spef -rcx_rules}
    set role [dict get $values -role]
    if {$role ni {slow fast}} {
        ::reclaim::fail "reclaim_corner $name: -role must be slow or fast, got '$role'"
    }
    dict set ::reclaim::corners $name [dict create \
        role $role \
        liberty [dict get $values -liberty] \
        spef [dict get $values -spef] \
        rcx_rules [dict get $values -rcx_rules]]
}

proc ::reclaim_mode {name args} {
    set values [::reclaim::parse_options reclaim_mode {-sdc value} $args]
    ::reclaim::require reclaim_mode $values {-sdc}
    dict set ::reclaim::modes $name [dict create sdc [dict get $values -sdc]]
}

proc ::reclaim_layer_rc {path} {
    set ::reclaim::layer_rc_script $path
}

proc ::reclaim::corners_with_role {role} {
    variable corners
    set names {}
    dict for {name corner} $corners {
        if {[dict get $corner role] eq $role} { lappend names $name }
    }
    return $names
}

proc ::reclaim::scene_names {} {
    variable corners
    variable modes
    set names {}
    foreach mode [dict keys $modes] {
        foreach corner [dict keys $corners] {
            lappend names ${mode}_$corner
        }
    }
    return $names
}

proc ::reclaim::scene_parts {scene} {
    variable corners
    variable modes
    foreach mode [dict keys $modes] {
        foreach corner [dict keys $corners] {
            if {"${mode}_$corner" eq $scene} { return [list $mode $corner] }
        }
    }
    error "reclaim: no scene $scene"
}
