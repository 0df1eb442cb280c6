# repair of the start's hold, slew and capacitance violations by Vt changes

namespace eval ::reclaim {
    variable repair_outcomes [dict create]
    variable repair_cells [dict create]
    variable electrical_targets [dict create]
}

# violations of an acceptance result, {scene kind pin slack}
proc ::reclaim::start_violation_list {accepted} {
    set found {}
    dict for {scene data} $accepted {
        dict for {pin slacks} [dict get $data endpoints] {
            set hold [lindex $slacks 1]
            if {$hold ne "inf" && $hold < 0} { lappend found [list $scene hold $pin $hold] }
        }
        foreach kind {slew capacitance} {
            foreach entry [dict get $data summary $kind] {
                lassign $entry pin limit value slack
                lappend found [list $scene $kind $pin $slack]
            }
        }
    }
    return $found
}

# main-session violators, {kind {pin slack}}
proc ::reclaim::electrical_slacks {} {
    set found [dict create slew [dict create] capacitance [dict create]]
    foreach kind {slew capacitance} {
        utl::redirectStringBegin
        report_check_types -max_$kind -violators
        set text [utl::redirectStringEnd]
        set lines 0
        foreach line [split $text "\n"] {
            if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
                continue
            }
            incr lines
            if {![dict exists $found $kind $pin] || $slack < [dict get $found $kind $pin]} {
                dict set found $kind $pin $slack
            }
        }
        set count [expr {$kind eq "slew" ? [sta::max_slew_violation_count] : [sta::max_capacitance_violation_count]}]
        if {$lines != $count} {
            error "reclaim: max $kind report gave $lines violator lines for a count of $count"
        }
    }
    return $found
}

# first violation new or worse in after, {kind pin slack}
proc ::reclaim::electrical_damage {before after} {
    foreach kind {slew capacitance} {
        dict for {pin slack} [dict get $after $kind] {
            if {![dict exists $before $kind $pin] || $slack < [dict get $before $kind $pin] - 0.001} {
                return [list $kind $pin $slack]
            }
        }
    }
    return {}
}

# main-session slacks per scene, {pin {scene slack}}, from each net's report
proc ::reclaim::scene_electrical_slacks {kind pins} {
    set nets [dict create]
    set wanted [dict create]
    foreach pin_name $pins {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "" || $pin eq "NULL"} { continue }
        set net [$pin net]
        if {$net eq "" || $net eq "NULL"} { continue }
        dict set wanted $pin_name 1
        dict set nets [get_full_name $net] $net
    }
    set found [dict create]
    foreach scene [scene_names] {
        dict for {name net} $nets {
            utl::redirectStringBegin
            report_check_types -max_$kind -scenes $scene -net $net -max_count 1000000
            set text [utl::redirectStringEnd]
            foreach line [split $text "\n"] {
                if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]
                    && [dict exists $wanted $pin]} {
                    dict set found $pin $scene $slack
                }
            }
        }
    }
    return $found
}

# The slack acceptance would show, per scene where the start had the
# violation, is its start slack there plus the main session's change in the
# same scene. The main session's fast scenes are several ps off acceptance in
# absolute terms, so only their changes are used.
proc ::reclaim::predicted_electrical {keys} {
    variable electrical_targets
    set now [dict create]
    foreach kind {slew capacitance} {
        set pins {}
        foreach key $keys {
            if {[lindex $key 0] eq $kind} { lappend pins [lindex $key 1] }
        }
        if {[llength $pins]} { dict set now $kind [scene_electrical_slacks $kind $pins] }
    }
    set predicted [dict create]
    foreach key $keys {
        lassign $key kind pin
        set target [dict get $electrical_targets $key]
        dict for {scene start} [dict get $target accept] {
            if {![dict exists $target main $scene] || ![dict exists $now $kind $pin $scene]} {
                dict set predicted $key $scene unknown
                continue
            }
            dict set predicted $key $scene [expr {$start + [dict get $now $kind $pin $scene] - [dict get $target main $scene]}]
        }
    }
    return $predicted
}

proc ::reclaim::worst_predicted {predicted key} {
    set values [dict values [dict get $predicted $key]]
    if {"unknown" in $values} {
        error "reclaim: [lindex $key 0] at [lindex $key 1] has no check in some scene of the main session"
    }
    return [tcl::mathfunc::min {*}$values]
}

# start violations on the instance's nets
proc ::reclaim::electrical_neighbours {name} {
    variable electrical_targets
    set nets {}
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    set keys {}
    dict for {key target} $electrical_targets {
        if {[dict get $target net] in $nets} { lappend keys $key }
    }
    return $keys
}

proc ::reclaim::pin_net {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} { return "" }
    if {[$pin is_top_level_port]} {
        set bterm [[ord::get_db_block] findBTerm $pin_name]
        if {$bterm eq "NULL"} { return "" }
        set net [$bterm getNet]
    } else {
        set net [$pin net]
        if {$net eq "" || $net eq "NULL"} { return "" }
        set net [sta::sta_to_db_net $net]
    }
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc ::reclaim::pin_instance {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} { return "" }
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [expr {$inst eq "NULL" ? "" : [$inst getName]}]
}

proc ::reclaim::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

# The entry keeps the start master as its from, so that the change list has
# one line per instance however many steps it took.
proc ::reclaim::repair_swap {name to batch} {
    variable swaps
    set now [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set from [expr {[dict exists $swaps $name] ? [dict get $swaps $name from] : $now}]
    swap_master $name $to
    if {$to eq $from} {
        dict unset swaps $name
    } else {
        dict set swaps $name [dict create from $from to $to \
            saving [expr {[master_leakage $from] - [master_leakage $to]}] batch $batch]
    }
    return $now
}

# One screened step, {broken_check predicted}. Endpoints already under their
# floor in baseline fail the step only if it makes them worse.
proc ::reclaim::repair_step {name to batch {baseline {}}} {
    variable electrical_targets
    set neighbours [electrical_neighbours $name]
    set before_main [start_bounded [electrical_slacks]]
    set before [predicted_electrical $neighbours]
    set previous [repair_swap $name $to $batch]

    set verdict ""
    set after [dict create]
    set damage [electrical_damage $before_main [electrical_slacks]]
    if {[llength $damage]} { set verdict [lindex $damage 0] }
    if {$verdict eq ""} {
        set after [predicted_electrical $neighbours]
        # A figure the main session does not report fails the step. An open
        # violation may go back as far as its start figure.
        dict for {key scenes} $after {
            dict for {scene slack} $scenes {
                set was [dict get $before $key $scene]
                if {$slack eq "unknown" || $was eq "unknown"} { set verdict [lindex $key 0]; continue }
                set floor [expr {min($was, [dict get $electrical_targets $key accept $scene])}]
                if {$slack < $floor - 0.001} { set verdict [lindex $key 0] }
            }
        }
    }
    if {$verdict eq ""} {
        set verdict [new_screen_failure $baseline [screen_all]]
    }
    if {$verdict eq ""} {
        set leaf [leaf_refusal $name [main_slacks] $baseline]
        if {[llength $leaf]} { set verdict [lindex $leaf 2] }
    }
    if {$verdict ne ""} {
        repair_swap $name $previous $batch
        note "  $name to $to breaks $verdict, undone"
    } else {
        note "  $name to $to kept"
    }
    return [list $verdict $after]
}

# the check of the first failure in failing that baseline lacks or that is
# worse than there, or empty
proc ::reclaim::new_screen_failure {baseline failing} {
    return [lindex [new_failure_detail $baseline $failing] 0]
}

proc ::reclaim::blocking_protection {name} {
    set reason [protection $name]
    if {$reason eq ""} { return "" }
    return [expr {$reason eq "clock" ? "clock" : "protected"}]
}

# why a cell cannot take a step, or empty
proc ::reclaim::repair_blocker {name} {
    set reason [blocking_protection $name]
    if {$reason ne ""} { return $reason }
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {![setting swap_registers] && [is_register_master $master]} { return register }
    return ""
}

# A check that stopped a step says the most about a violation left open, and
# a protection the least.
proc ::reclaim::ruling_reason {blockers} {
    foreach reason {setup hold slew capacitance no_flavour register protected clock} {
        if {$reason in $blockers} { return $reason }
    }
    return no_flavour
}

# slew and capacitance by the net's driver
proc ::reclaim::mend_electrical {kind pin_name batch} {
    set key [list $kind $pin_name]
    set net [pin_net $pin_name]
    if {$net eq ""} { return [list protected {}] }
    set owner [pin_instance $pin_name]
    if {[net_is_protected [$net getName]] && [dict get $::reclaim::protected_nets [$net getName]] eq "clock"} {
        return [list clock {}]
    }
    if {$owner ne "" && [protection $owner] eq "clock"} { return [list clock {}] }
    if {[net_is_protected [$net getName]]} { return [list protected {}] }
    set driver [net_driver $net]
    if {$driver eq ""} { return [list protected {}] }
    set blocker [repair_blocker $driver]
    if {$blocker ne ""} { return [list $blocker [list $driver]] }
    set worst [worst_predicted [predicted_electrical [list $key]] $key]
    if {$worst >= 0} { return [list mended {}] }

    set inst [[ord::get_db_block] findInst $driver]
    while 1 {
        set master [[$inst getMaster] getName]
        set lower [lower_flavours $master]
        if {![llength $lower]} { return [list no_flavour [list $driver]] }
        lassign [repair_step $driver [lindex $lower 0] $batch] verdict after
        if {$verdict ne ""} { return [list $verdict [list $driver]] }
        set now [worst_predicted $after $key]
        if {$now >= 0} {
            note [format "  %s at %s mended to %.2f: %s to %s" $kind $pin_name $now $driver [lindex $lower 0]]
            return [list mended [list $driver]]
        }
        if {$now <= $worst + 0.001} {
            # a flavour that does not move the figure, as when an SDC limit
            # below the Liberty limits binds, is not kept
            repair_swap $driver $master $batch
            return [list no_flavour [list $driver]]
        }
        set worst $now
    }
}

# data cells of the early path, most setup slack first
proc ::reclaim::early_path_cells {pin_name} {
    set to [endpoint_object $pin_name]
    if {$to eq ""} { return {} }
    set own [pin_instance $pin_name]
    set names {}
    foreach end [find_timing_paths -to $to -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            if {$inst eq "" || $inst eq "NULL"} { continue }
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst eq "" || $db_inst eq "NULL"} { continue }
            lappend names [$db_inst getName]
        }
    }

    # Slacks only once the path is read, because a slack query can rerun the
    # search and free the path objects.
    set block [ord::get_db_block]
    set ranked {}
    foreach name [lsort -unique $names] {
        if {$name eq $own || [protection $name] eq "clock"} { continue }
        set slack 1e6
        set output [output_pin [$block findInst $name]]
        if {$output ne ""} {
            set value [get_property $output slack_max]
            if {abs($value) < 1e20} { set slack $value }
        }
        lappend ranked [list $name $slack]
    }
    return [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
}

# The hold steps aim at the guard, because the main session's fast scenes can
# see twice the change that acceptance finds. A miss counts as mended from
# zero, but keeps the reason that stopped its steps in case acceptance finds
# it open.
proc ::reclaim::mend_hold {pin_name worst batch} {
    variable start_main
    lassign [dict get $start_main $pin_name] main_setup main_hold
    if {$main_hold eq "inf"} { error "reclaim: hold miss at $pin_name has no hold slack in the main session" }
    set predicted [expr {$worst + ([lindex [pin_slacks $pin_name] 1] - $main_hold)}]
    if {$predicted >= [setting hold_guard]} { return [list mended {}] }
    set cells [early_path_cells $pin_name]
    set blockers {}
    set block [ord::get_db_block]
    foreach name $cells {
        set blocker [repair_blocker $name]
        if {$blocker ne ""} {
            lappend blockers $blocker
            continue
        }
        set inst [$block findInst $name]
        while 1 {
            set higher [higher_flavours [[$inst getMaster] getName]]
            if {![llength $higher]} {
                lappend blockers no_flavour
                break
            }
            set verdict [lindex [repair_step $name [lindex $higher 0] $batch] 0]
            if {$verdict ne ""} {
                lappend blockers $verdict
                break
            }
            set predicted [expr {$worst + ([lindex [pin_slacks $pin_name] 1] - $main_hold)}]
            if {$predicted >= [setting hold_guard]} { break }
        }
        if {$predicted >= [setting hold_guard]} { break }
    }
    set reason [expr {[llength $cells] ? [ruling_reason $blockers] : "clock"}]
    if {$predicted >= 0} {
        note [format "  hold at %s mended to %.2f ps" $pin_name $predicted]
        if {$predicted >= [setting hold_guard]} { set reason "" }
        return [list mended $cells $reason]
    }
    note [format "  hold at %s predicted at %.2f ps after the repair" $pin_name $predicted]
    return [list $reason $cells]
}

# start violations, before the ranked batches
proc ::reclaim::mend_start_violations {batch} {
    variable start_accept
    variable swaps
    variable repair_outcomes [dict create]
    variable repair_cells [dict create]
    variable electrical_targets [dict create]

    # worst start slack of each target
    set targets [dict create]
    foreach entry [start_violation_list $start_accept] {
        lassign $entry scene kind pin slack
        set key [list $kind $pin]
        if {![dict exists $targets $key] || $slack < [lindex [dict get $targets $key] 0]} {
            dict set targets $key [list $slack $scene]
        }
        if {$kind ne "hold"} {
            set net [pin_net $pin]
            dict set electrical_targets $key net [expr {$net eq "" ? "" : [$net getName]}]
            dict set electrical_targets $key accept $scene $slack
            dict set electrical_targets $key main [dict create]
        }
    }
    if {![dict size $targets]} {
        note "no hold, slew or capacitance violation at the start"
        return 0
    }

    # the main session's own start figures, which predictions count from
    foreach kind {slew capacitance} {
        set pins {}
        dict for {key target} $electrical_targets {
            if {[lindex $key 0] eq $kind} { lappend pins [lindex $key 1] }
        }
        dict for {pin scenes} [scene_electrical_slacks $kind $pins] {
            dict set electrical_targets [list $kind $pin] main $scenes
        }
    }
    note "[dict size $targets] hold, slew or capacitance violations at the start"
    set ranked {}
    dict for {key entry} $targets { lappend ranked [list $key {*}$entry] }
    set ranked [lsort -real -index 1 $ranked]

    # slew and capacitance first, since a stronger driver also moves hold
    set before [dict size $swaps]
    foreach pass {electrical hold} {
        foreach entry $ranked {
            lassign $entry key slack scene
            lassign $key kind pin
            if {($kind eq "hold") != ($pass eq "hold")} { continue }
            set short ""
            if {$kind eq "hold"} {
                lassign [mend_hold $pin $slack $batch] reason cells short
            } else {
                lassign [mend_electrical $kind $pin $batch] reason cells
            }
            dict set repair_outcomes $key [dict create reason $reason cells $cells slack $slack scene $scene short $short]
            if {$reason ne "mended"} {
                note [format "  %s at %s (%.2f in %s) left: %s" $kind $pin $slack $scene $reason]
            }
        }
    }

    # cells that serve a violation left open keep their Vt, and so do the
    # cells that a mended violation now relies on
    dict for {key outcome} $repair_outcomes {
        lassign $key kind pin
        set unit [expr {$kind eq "capacitance" ? "fF" : "ps"}]
        set figure [format %.2f [dict get $outcome slack]]
        foreach name [dict get $outcome cells] {
            if {[protection $name] ne ""} { continue }
            if {[dict get $outcome reason] ne "mended"} {
                if {![dict exists $repair_cells $name] || [lindex [dict get $repair_cells $name] 0] ne "start_violation"
                    || $figure < [lindex [dict get $repair_cells $name] 1]} {
                    dict set repair_cells $name [list start_violation $figure $unit [dict get $outcome scene]]
                }
            } elseif {[dict exists $swaps $name] && [dict get $swaps $name batch] eq $batch
                      && ![dict exists $repair_cells $name]} {
                dict set repair_cells $name [list $kind $figure $unit [dict get $outcome scene]]
            }
        }
    }
    set mended 0
    dict for {key outcome} $repair_outcomes {
        if {[dict get $outcome reason] eq "mended"} { incr mended }
    }
    note "start violations: $mended of [dict size $repair_outcomes] mended with [expr {[dict size $swaps] - $before}] swaps"
    return $mended
}

# start violations that the final acceptance still shows
proc ::reclaim::open_start_violations {start result} {
    variable repair_outcomes
    set open {}
    foreach entry [start_violation_list $start] {
        lassign $entry scene kind pin slack
        set end ""
        if {$kind eq "hold"} {
            if {[dict exists $result $scene endpoints $pin]} {
                set end [lindex [dict get $result $scene endpoints $pin] 1]
                if {$end ne "inf" && $end >= 0} { continue }
            }
        } else {
            set found 0
            foreach item [dict get $result $scene summary $kind] {
                if {[lindex $item 0] eq $pin} {
                    set end [lindex $item 3]
                    set found 1
                }
            }
            if {!$found} { continue }
        }
        set key [list $kind $pin]
        if {![dict exists $repair_outcomes $key]} {
            error "reclaim: start $kind violation at $pin has no repair outcome"
        }
        set reason [dict get $repair_outcomes $key reason]
        if {$reason eq "mended"} {
            set reason [dict get $repair_outcomes $key short]
            if {$reason eq ""} { set reason acceptance }
        }
        lappend open [list $scene $kind $pin $slack $end $reason]
    }
    return $open
}
