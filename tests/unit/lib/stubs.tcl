# Package procs replaced for the length of a case

# Runs body with the given procs, {name params body ...}, in place of the
# package's own, and puts those back afterwards, because every case of a
# file shares one session. A replaced proc stays callable as saved_NAME in
# its namespace. A proc that the package lacks is removed again.
proc with_procs {stubs body} {
    set replaced {}
    foreach {name params code} $stubs {
        set saved ""
        if {[llength [info procs $name]]} {
            set saved [namespace qualifiers $name]::saved_[namespace tail $name]
            rename $name $saved
        }
        proc $name $params $code
        lappend replaced $name $saved
    }
    try {
        uplevel 1 $body
    } finally {
        foreach {name saved} $replaced {
            rename $name {}
            if {$saved ne ""} { rename $saved $name }
        }
    }
}
