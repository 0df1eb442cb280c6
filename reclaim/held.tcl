# nets that a reroute round holds in place

# Endpoints close to their floor in each scene of an acceptance, as
# {scene {setup {pins} hold {pins}}}. Setup counts at the slow corners only,
# against the scene's WNS, and hold at every corner against the touched floor.
proc ::reclaim::near_critical_endpoints {accepted} {
    set margin [setting critical_margin]
    set found [dict create]
    dict for {scene data} $accepted {
        set wns [scene_wns_for_floor $scene [dict get $data summary]]
        lassign [scene_parts $scene] mode corner
        set slow [expr {[dict get $::reclaim::corners $corner role] eq "slow"}]
        set setup {}
        set hold {}
        dict for {pin slacks} [dict get $data endpoints] {
            lassign $slacks setup_slack hold_slack
            if {$slow && $setup_slack ne "inf" && $setup_slack - $wns <= $margin} { lappend setup $pin }
            if {$hold_slack ne "inf" && $hold_slack - [hold_floor $hold_slack 1] <= $margin} { lappend hold $pin }
        }
        dict set found $scene [dict create setup $setup hold $hold]
    }
    return $found
}

# Nets of the worst setup path, or of the early path, of each endpoint in
# one scene of the main session.
proc ::reclaim::path_nets {pins scene check} {
    set objects {}
    foreach pin $pins {
        set object [endpoint_object $pin]
        if {$object ne ""} { lappend objects $object }
    }
    if {![llength $objects]} { return {} }
    set delay [expr {$check eq "hold" ? "min" : "max"}]
    set ends [find_timing_paths -to $objects -path_delay $delay -scenes $scene \
        -group_path_count [expr {10 * [llength $objects]}] -endpoint_path_count 1]

    # Net names only once every path is read, because a query can rerun the
    # search and free the path objects.
    set path_pins {}
    foreach end $ends { lappend path_pins {*}[[$end path] pins] }
    set nets [dict create]
    foreach pin $path_pins {
        set net [$pin net]
        if {$net eq "" || $net eq "NULL"} { continue }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "" || $db_net eq "NULL"} { continue }
        dict set nets [$db_net getName] 1
    }
    return [dict keys $nets]
}

# net name -> setup|hold for every net on the path of an endpoint within
# critical_margin of its floor, by default in the start's acceptance. A net
# on both kinds of path is listed as setup.
proc ::reclaim::near_critical_nets {{accepted ""}} {
    if {$accepted eq ""} { set accepted $::reclaim::start_accept }
    set block [ord::get_db_block]
    set nets [dict create]
    dict for {scene lists} [near_critical_endpoints $accepted] {
        foreach check {hold setup} {
            foreach name [path_nets [dict get $lists $check] $scene $check] {
                set net [$block findNet $name]
                if {$net eq "NULL" || ![signal_net $net]} { continue }
                if {![dict exists $nets $name] || $check eq "setup"} { dict set nets $name $check }
            }
        }
    }

    # A slew or capacitance violation of the start keeps its own figure as
    # its floor, so a router move of its net alone can fail a round.
    foreach entry [start_violation_list $accepted] {
        lassign $entry scene kind pin
        if {$kind eq "hold"} { continue }
        set net [pin_net $pin]
        if {$net eq "" || ![signal_net $net]} { continue }
        if {![dict exists $nets [$net getName]]} { dict set nets [$net getName] $kind }
    }
    return $nets
}

# The nets that a round holds: the protected nets and the near-critical
# ones, less the nets that its edits free. A protected net is held even
# when freed.
proc ::reclaim::held_nets {freed} {
    variable protected_nets
    variable near_critical
    if {![setting hold_nets]} { return {} }
    if {![info exists near_critical]} {
        set near_critical [near_critical_nets]
        set kinds [dict create setup 0 hold 0 slew 0 capacitance 0]
        dict for {name kind} $near_critical { dict incr kinds $kind }
        note "[dict size $near_critical] near-critical nets ([dict get $kinds setup] on setup paths, [dict get $kinds hold] on hold paths only, [expr {[dict get $kinds slew] + [dict get $kinds capacitance]}] with a start slew or capacitance violation) within [setting critical_margin] ps"
    }
    set held [dict create]
    foreach name [dict keys $near_critical] { dict set held $name 1 }
    foreach name $freed { dict unset held $name }
    foreach name [dict keys $protected_nets] { dict set held $name 1 }
    return [lsort [dict keys $held]]
}

# The nets that each edit frees, as net -> edit.
proc ::reclaim::freed_nets {edits} {
    set block [ord::get_db_block]
    set freed [dict create]
    foreach edit $edits {
        lassign $edit kind name
        switch -- $kind {
            resize {
                # a Vt step changes no pin shape, so its nets keep their wires
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [resize_kind $edit] eq "step"} { continue }
                foreach net [instance_nets $inst] { dict set freed $net $edit }
            }
            remove_buffer {
                foreach net [lrange $edit 3 4] { dict set freed $net $edit }
            }
            promote - reroute { dict set freed $name $edit }
        }
    }
    return $freed
}
