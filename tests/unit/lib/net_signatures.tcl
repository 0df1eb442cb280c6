# Wire signatures of every signal net of a database, read in a fresh OpenROAD

namespace eval ::unit {
    variable wires_script [file join [file dirname [info script]] net_wires.tcl]
}

# name -> signature, with the child's files in dir under label
proc signatures_of {db dir label} {
    set out [file join $dir $label.signatures]
    set log [file join $dir $label.log]
    ::unit::with_env [list UNIT_WIRES_LOADER $::unit::loader UNIT_WIRES_DB $db UNIT_WIRES_OUT $out] {
        exec openroad -no_init -no_splash -exit $::unit::wires_script > $log 2>@1
    }
    set signatures [dict create]
    foreach line [split [string trim [::unit::read_text $out]] "\n"] {
        dict set signatures {*}$line
    }
    return $signatures
}

# Names among names whose signature in other differs from the one in base.
proc moved_nets {base other names} {
    set moved {}
    foreach name $names {
        if {![dict exists $other $name] || [dict get $other $name] ne [dict get $base $name]} { lappend moved $name }
    }
    return $moved
}
