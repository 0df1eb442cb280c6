# report_power with a scene
# The flow's power recovery calls report_power with no -scene, which stops a
# session with several corners (STA-0103) before any recovery is done. Name
# the fast corner's scene when the caller names none.
if {[info commands ::orfs_report_power] eq ""} {
    rename ::report_power ::orfs_report_power
    proc ::report_power {args} {
        if {"-scene" ni $args} { lappend args -scene fast }
        ::orfs_report_power {*}$args
    }
}
