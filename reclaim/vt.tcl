# Vt phase: ranked up-swaps, screening, undo on failing paths

namespace eval ::reclaim {
    variable screen_margin 0.0
    variable screen_reference [dict create]
    variable swaps [dict create]
    variable start_main [dict create]
    variable start_accept [dict create]
    variable undone_screening 0
    variable undone_acceptance 0
    variable rejected [dict create]
    variable batch_seconds [dict create]
}

proc ::reclaim::swap_master {inst_name master_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "reclaim: cannot swap $inst_name to $master_name"
    }
    replace_cell [sta::find_instance $inst_name] [lindex [get_lib_cells */$master_name] 0]
}

proc ::reclaim::output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [sta::find_pin [$iterm getName]]
        }
    }
    return ""
}

proc ::reclaim::main_slacks {} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {abs($setup) > 1e20} { set setup inf }
        if {abs($hold) > 1e20} { set hold inf }
        dict set slacks [get_full_name $pin] [list $setup $hold]
    }
    return $slacks
}

proc ::reclaim::pin_slacks {pin_name} {
    set pin [sta::find_pin $pin_name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {abs($setup) > 1e20} { set setup inf }
    if {abs($hold) > 1e20} { set hold inf }
    return [list $setup $hold]
}

# The slack an endpoint would show at acceptance, per scene: its start slack
# there plus the change that the main session sees.
proc ::reclaim::screen_endpoint {pin_name now} {
    variable start_main
    variable start_accept
    variable screen_margin
    variable screen_reference
    if {![dict exists $start_main $pin_name]} { return {} }
    lassign [dict get $start_main $pin_name] main_setup main_hold
    lassign $now setup hold

    # Footprint edits must stay above the floor by a fixed margin and by a
    # share of the setup slack they take, wherever they take any, since their
    # wire estimates can be off by a share of the change.
    set margin 0.0
    lassign $screen_margin fixed share
    if {$share eq ""} { set share 0.0 }
    if {($fixed > 0 || $share > 0) && [dict exists $screen_reference $pin_name]} {
        set reference [lindex [dict get $screen_reference $pin_name] 0]
        if {$reference ne "inf" && $setup ne "inf" && $setup < $reference - $::reclaim::slack_epsilon} {
            set margin [expr {$fixed + $share * ($reference - $setup)}]
        }
    }
    set failures {}
    dict for {scene data} $start_accept {
        set points [dict get $data endpoints]
        if {![dict exists $points $pin_name]} { continue }
        lassign [dict get $points $pin_name] start_setup start_hold
        set wns [scene_wns_for_floor $scene [dict get $data summary]]
        if {$start_setup ne "inf" && $main_setup ne "inf"} {
            set predicted [expr {$setup eq "inf" ? -1e9 : $start_setup + ($setup - $main_setup)}]
            set floor [expr {[setup_floor $start_setup $wns 1 0] + $margin}]
            if {$predicted < $floor - $::reclaim::slack_epsilon} { lappend failures [list $scene setup $predicted $floor] }
        }
        if {$start_hold ne "inf" && $main_hold ne "inf"} {
            set predicted [expr {$hold eq "inf" ? -1e9 : $start_hold + ($hold - $main_hold)}]
            set floor [hold_floor $start_hold 1]
            if {$predicted < $floor - $::reclaim::slack_epsilon} { lappend failures [list $scene hold $predicted $floor] }
        }
    }
    return $failures
}

proc ::reclaim::screen_all {} {
    set failing [dict create]
    dict for {pin now} [main_slacks] {
        set failures [screen_endpoint $pin $now]
        if {[llength $failures]} { dict set failing $pin $failures }
    }
    return $failing
}

# Instances on the worst path to an endpoint, and those that load a net of
# the path, since a lighter or heavier load moves a neighbour's timing too.
# With loads, the registers on the clock leaves of the path's launch and
# capture registers come too, because a swap among them moves the leaf's
# arrival.
proc ::reclaim::path_instances {pin_name check {with_loads 1}} {
    return [dict keys [path_roles $pin_name $check $with_loads]]
}

# {instance {role from_pin to_pin}}, with the role path, load or clock and,
# for a cell with an arc on the path, the arc's pin names. OpenSTA lists a
# path's pins from the endpoint back to the clock source.
proc ::reclaim::path_roles {pin_name check {with_loads 1}} {
    set delay [expr {$check eq "hold" ? "min" : "max"}]
    set found [dict create]
    set to [endpoint_object $pin_name]
    if {$to eq ""} { return {} }
    if {[catch {find_timing_paths -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1} ends]} {
        return {}
    }
    foreach end $ends {
        set pins [[$end path] pins]
        set previous ""
        foreach pin $pins {
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} { set previous ""; continue }
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst eq "NULL" || $db_inst eq ""} { set previous ""; continue }
            set name [$db_inst getName]
            if {$previous ne "" && [lindex $previous 0] eq $name} {
                dict set found $name [list path [get_full_name $pin] [lindex $previous 1]]
            } elseif {![dict exists $found $name] || [lindex [dict get $found $name] 0] ne "path"} {
                dict set found $name [list path]
            }
            set previous [list $name [get_full_name $pin]]
            if {!$with_loads} { continue }
            if {[is_register_master [[$db_inst getMaster] getName]]} {
                foreach leaf [clock_leaf_loads $pin] {
                    if {![dict exists $found $leaf] || [dict get $found $leaf] eq "load"} { dict set found $leaf [list clock] }
                }
            }
            foreach iterm [$db_inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
                foreach load [[$iterm getNet] getITerms] {
                    set load_name [[$load getInst] getName]
                    if {![dict exists $found $load_name]} { dict set found $load_name [list load] }
                }
            }
        }
    }
    return $found
}

# Registers that share a clock leaf net with the register of a pin: a swap
# among them changes the leaf's load and so the clock arrival at the pin.
proc ::reclaim::clock_leaf_loads {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} { return {} }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || $db_inst eq ""} { return {} }
    set found {}
    foreach net [clock_leaf_nets $db_inst] {
        foreach load [$net getITerms] { lappend found [[$load getInst] getName] }
    }
    return $found
}

proc ::reclaim::clock_leaf_nets {db_inst} {
    set nets {}
    foreach iterm [$db_inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set sta_pin [sta::find_pin [$iterm getName]]
        if {$sta_pin eq "" || $sta_pin eq "NULL" || ![sta::is_clock $sta_pin]} { continue }
        lappend nets [$iterm getNet]
    }
    return $nets
}

# Endpoints launched or captured by the registers on a register's clock
# leaf. They are kept per leaf net, since the Vt phase changes no net.
proc ::reclaim::leaf_endpoints {register_name} {
    variable leaf_cache
    if {![info exists leaf_cache]} { set leaf_cache [dict create] }
    set inst [[ord::get_db_block] findInst $register_name]
    if {$inst eq "NULL"} { error "reclaim: no instance $register_name" }
    set endpoints [dict create]
    foreach net [clock_leaf_nets $inst] {
        set key [$net getName]
        if {![dict exists $leaf_cache $key]} { dict set leaf_cache $key [net_leaf_endpoints $net] }
        foreach pin [dict get $leaf_cache $key] { dict set endpoints $pin 1 }
    }
    return [dict keys $endpoints]
}

proc ::reclaim::net_leaf_endpoints {net} {
    set captured [dict create]
    set outputs {}
    foreach load [$net getITerms] {
        set register [$load getInst]
        if {![is_register_master [[$register getMaster] getName]]} { continue }
        foreach iterm [$register getITerms] {
            if {[$iterm getNet] eq "NULL"} { continue }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "" || $pin eq "NULL"} { continue }
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin
            } elseif {[$iterm isInputSignal] && ![sta::is_clock $pin]} {
                dict set captured [get_full_name $pin] 1
            }
        }
    }
    variable endpoint_names
    if {![info exists endpoint_names]} {
        set endpoint_names [dict create]
        foreach pin [sta::endpoints] { dict set endpoint_names [get_full_name $pin] 1 }
    }
    set found [dict create]
    dict for {name -} $captured {
        if {[dict exists $endpoint_names $name]} { dict set found $name 1 }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            dict set found [get_full_name $pin] 1
        }
    }
    return [dict keys $found]
}

# An endpoint's smallest predicted margin over its floors, {margin scene
# check}, or empty when no scene times it.
proc ::reclaim::endpoint_margin {pin_name now} {
    variable start_main
    variable start_accept
    if {![dict exists $start_main $pin_name]} { return {} }
    lassign [dict get $start_main $pin_name] main_setup main_hold
    lassign $now setup hold
    set worst {}
    dict for {scene data} $start_accept {
        set points [dict get $data endpoints]
        if {![dict exists $points $pin_name]} { continue }
        lassign [dict get $points $pin_name] start_setup start_hold
        set wns [scene_wns_for_floor $scene [dict get $data summary]]
        set margins {}
        if {$start_setup ne "inf" && $main_setup ne "inf"} {
            set predicted [expr {$setup eq "inf" ? -1e9 : $start_setup + ($setup - $main_setup)}]
            lappend margins setup [expr {$predicted - [setup_floor $start_setup $wns 1 0]}]
        }
        if {$start_hold ne "inf" && $main_hold ne "inf"} {
            set predicted [expr {$hold eq "inf" ? -1e9 : $start_hold + ($hold - $main_hold)}]
            lappend margins hold [expr {$predicted - [hold_floor $start_hold 1]}]
        }
        foreach {check margin} $margins {
            if {![llength $worst] || $margin < [lindex $worst 0]} { set worst [list $margin $scene $check] }
        }
    }
    return $worst
}

# The worst margin on a register's leaf when it is under leaf_shift, or
# empty. Endpoints in skip, already failing before the edit, are left out.
proc ::reclaim::leaf_refusal {name now {skip {}}} {
    if {![is_register_master [[[[ord::get_db_block] findInst $name] getMaster] getName]]} { return {} }
    set worst {}
    foreach pin [leaf_endpoints $name] {
        if {[dict exists $skip $pin] || ![dict exists $now $pin]} { continue }
        set margin [endpoint_margin $pin [dict get $now $pin]]
        if {[llength $margin] && (![llength $worst] || [lindex $margin 0] < [lindex $worst 0])} { set worst $margin }
    }
    if {[llength $worst] && [lindex $worst 0] < [setting leaf_shift]} { return $worst }
    return {}
}

# A register swap moves its leaf's arrival by up to leaf_shift, which the
# main session cannot be trusted to see, so the batch's register swaps with
# an endpoint that close to its floor are undone. This runs once the path
# and cone undo have passed every endpoint, because before that the batch's
# other swaps take margins below zero that screening then gives back.
proc ::reclaim::refuse_leaf_swaps {batch} {
    variable swaps
    variable undone_screening
    set registers {}
    dict for {name entry} $swaps {
        if {[dict get $entry batch] eq $batch && [is_register_master [dict get $entry to]]} { lappend registers $name }
    }
    if {![llength $registers]} { return 0 }
    set now [main_slacks]
    set refused 0
    foreach name $registers {
        set worst [leaf_refusal $name $now]
        if {![llength $worst]} { continue }
        undo_swap $name leaf [format %.3f [lindex $worst 0]] [lindex $worst 1]
        incr undone_screening
        incr refused
    }
    if {$refused} { note "batch $batch: $refused of [llength $registers] register swaps refused by the leaf rule" }
    return $refused
}

proc ::reclaim::undo_swap {inst_name reason {figure ""} {scene ""}} {
    variable swaps
    variable rejected
    if {![dict exists $swaps $inst_name]} { return 0 }
    set entry [dict get $swaps $inst_name]
    if {[dict exists $entry earlier]} {
        swap_master $inst_name [dict get $entry earlier to]
        dict set swaps $inst_name [dict get $entry earlier]
    } else {
        swap_master $inst_name [dict get $entry from]
        dict unset swaps $inst_name
    }
    dict set rejected $inst_name [list $reason $figure $scene [dict get $entry to]]
    return 1
}

# A second step undoes to its first, so this takes two sweeps.
proc ::reclaim::undo_all_swaps {reason} {
    variable swaps
    while {[dict size $swaps]} {
        foreach name [dict keys $swaps] { undo_swap $name $reason }
    }
}

# The slack that each of the batch's swaps is estimated to cost the endpoint,
# largest first, so that the swap behind a miss goes before cheaper ones. A
# path cell costs its arc delay on the path times the share that its step
# added, a register on the leaves leaf_shift and a load nothing. For hold a
# slower path cell helps, so its figure counts the other way.
proc ::reclaim::largest_change_first {roles check batch} {
    return [lmap {name cost} [ranked_changes $roles $check $batch] {set name}]
}

# {name cost ...} in the order of largest_change_first
proc ::reclaim::ranked_changes {roles check batch} {
    variable swaps
    set ranked {}
    dict for {name role} $roles {
        if {![dict exists $swaps $name]} { continue }
        set entry [dict get $swaps $name]
        if {$batch ne "" && [dict get $entry batch] ne $batch} { continue }
        set cost 0.0
        if {[llength $role] == 3} {
            lassign $role - from_pin to_pin
            set back [expr {[dict exists $entry earlier] ? [dict get $entry earlier to] : [dict get $entry from]}]
            set added [expr {[arc_delay $from_pin $to_pin $check] * (1.0 - 1.0 / [step_ratio $name $back [dict get $entry to]])}]
            set cost [expr {$check eq "hold" ? -$added : $added}]
        } elseif {[lindex $role 0] ne "load"} {
            set cost [setting leaf_shift]
        }
        lappend ranked [list $name $cost [dict get $entry saving]]
    }
    set ranked [lsort -real -index 2 $ranked]
    return [concat {*}[lmap entry [lsort -real -decreasing -index 1 $ranked] {lrange $entry 0 1}]]
}

proc ::reclaim::arc_delay {from_pin to_pin check} {
    set delay 0.0
    set kind [expr {$check eq "hold" ? "min" : "max"}]
    foreach edge [join [get_timing_edges -from [sta::find_pin $from_pin] -to [sta::find_pin $to_pin]]] {
        foreach edge_kind {rise fall} {
            set value [get_property $edge delay_${kind}_$edge_kind]
            if {[string is double -strict $value] && abs($value) < 1e20} { set delay [expr {max($delay, $value)}] }
        }
    }
    return $delay
}

# The worst arc delay of the instance at master to over that at master from,
# measured once per master pair on the first instance that needs it.
proc ::reclaim::step_ratio {name from to} {
    variable step_ratios
    if {![info exists step_ratios]} { set step_ratios [dict create] }
    set key [list $from $to]
    if {[dict exists $step_ratios $key]} { return [dict get $step_ratios $key] }
    set current [[[[ord::get_db_block] findInst $name] getMaster] getName]
    swap_master $name $from
    set before [instance_delay $name]
    swap_master $name $to
    set after [instance_delay $name]
    if {$current ne $to} { swap_master $name $current }
    set ratio [expr {$before > 0.0 && $after > 0.0 ? $after / $before : 1.0}]
    dict set step_ratios $key $ratio
    return $ratio
}

proc ::reclaim::instance_delay {name} {
    set delay 0.0
    foreach edge [join [get_timing_edges -of_objects [sta::find_instance $name]]] {
        if {[get_property [get_property $edge to_pin] direction] ne "output"} { continue }
        foreach kind {max_rise max_fall} {
            set value [get_property $edge delay_$kind]
            if {[string is double -strict $value] && abs($value) < 1e20} { set delay [expr {max($delay, $value)}] }
        }
    }
    return $delay
}

# Undo the swaps around the failing path, largest estimated cost first,
# until the endpoint passes or nothing is left to undo. Each timing update
# costs seconds on a full block, so swaps whose estimated costs together
# still fall short of the miss are undone without a check between them.
proc ::reclaim::mend_endpoint {pin_name failures batch} {
    variable undone_screening
    lassign [lindex $failures 0] scene check predicted floor
    set owed [expr {$floor - $predicted}]
    set checked 1
    set grouping 1
    foreach {name cost} [ranked_changes [path_roles $pin_name $check] $check $batch] {
        undo_swap $name $check [format %.2f $predicted] $scene
        incr undone_screening
        if {$grouping && $cost > 0 && $owed - $cost > 0} {
            set owed [expr {$owed - $cost}]
            set checked 0
            continue
        }
        set grouping 0
        set failures [screen_endpoint $pin_name [pin_slacks $pin_name]]
        set checked 1
        if {![llength $failures]} { return 1 }
        lassign [lindex $failures 0] scene check predicted floor
    }
    if {!$checked && ![llength [screen_endpoint $pin_name [pin_slacks $pin_name]]]} { return 1 }
    return 0
}

# Undo the batch's swaps on the net of every pin whose violation is new or
# worse than before the batch.
proc ::reclaim::undo_electrical {before after batch} {
    variable swaps
    variable undone_screening
    foreach kind {slew capacitance} {
        dict for {pin_name slack} [dict get $after $kind] {
            if {[dict exists $before $kind $pin_name] && $slack >= [dict get $before $kind $pin_name] - 0.001} { continue }
            set net [pin_net $pin_name]
            if {$net eq ""} { continue }
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {[dict exists $swaps $name] && [dict get $swaps $name batch] eq $batch} {
                    undo_swap $name $kind [format %.2f $slack]
                    incr undone_screening
                }
            }
        }
    }
}

# The share of its worst arc delay that a step adds, (after / before) - 1,
# once per master pair on one sample instance. The samples of all pairs are
# swapped together, so that one timing update serves every pair, and each is
# read on its own arcs, which the other samples do not move.
proc ::reclaim::measure_step_shares {samples} {
    set before [dict create]
    dict for {key name} $samples {
        dict set before $key [instance_delay $name]
    }
    dict for {key name} $samples {
        swap_master $name [lindex $key 1]
    }
    set shares [dict create]
    dict for {key name} $samples {
        set was [dict get $before $key]
        set share [expr {$was > 0.0 ? [instance_delay $name] / $was - 1.0 : 0.0}]
        dict set shares $key [expr {max(0.0, $share)}]
    }
    dict for {key name} $samples {
        swap_master $name [lindex $key 0]
    }
    return $shares
}

# The setup slack that every instance must keep: the largest slow-corner WNS
# among the scenes plus the guard, since the main session sees only the worst
# slack over scenes.
proc ::reclaim::slack_floor {} {
    variable start_accept
    set floor 0.0
    dict for {scene data} $start_accept {
        set floor [expr {max($floor, [scene_wns_for_floor $scene [dict get $data summary]])}]
    }
    return [expr {$floor + [setting setup_guard]}]
}

# One step up per candidate and pass, costed on the instance itself: its
# present worst arc delay times the share that the step adds, which is
# measured once per master pair. A second step waits for the next pass,
# because its saving per ps is a tenth of a first step's and it would spend
# the path slack that the first steps of other cells need.
proc ::reclaim::vt_candidates {} {
    set block [ord::get_db_block]
    set floor [expr {[slack_floor] + [setting vt_min_slack]}]
    set found {}
    set samples [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[protection $name] ne ""} { continue }
        if {[dict exists $::reclaim::repair_cells $name]} { continue }

        # A leaf refusal depends on what else the batch swapped, so the
        # register is tried again in a later, smaller pass.
        if {[dict exists $::reclaim::rejected $name] && [lindex [dict get $::reclaim::rejected $name] 0] ni {batch leaf}} { continue }
        set master [[$inst getMaster] getName]
        set higher [higher_flavours $master]
        if {![llength $higher]} { continue }
        if {![setting swap_registers] && [is_register_master $master]} { continue }
        set target [lindex $higher 0]
        set pin [output_pin $inst]
        if {$pin eq ""} { continue }
        set slack [get_property $pin slack_max]
        if {abs($slack) > 1e20} { set slack 1e6 }
        if {$slack < $floor} { continue }
        set saving [expr {[master_leakage $master] - [master_leakage $target]}]
        if {$saving <= 0} { continue }
        set key [list $master $target]
        if {![dict exists $samples $key]} { dict set samples $key $name }
        lappend found [list $name $master $target $saving $slack]
    }
    set shares [measure_step_shares $samples]
    set derate [expr {1.0 + [setting derate]}]
    set candidates {}
    foreach entry $found {
        lassign $entry name master target saving slack
        set cost [expr {max(0.1, [instance_delay $name] * [dict get $shares [list $master $target]] * $derate)}]
        if {$slack < $floor + $cost} { continue }
        lappend candidates [list $name $master $target $saving [expr {$saving / $cost}]]
    }
    return [lsort -real -decreasing -index 4 $candidates]
}

# Screening failures that a batch made, {pin {{scene check predicted floor}
# ...}}. An endpoint already under its screening floor before the batch
# counts only where the batch made it worse, because no undo within the
# batch can lift it. On the full tile a downsize batch that followed the Vt
# acceptance's cone undo lost every downsize, most likely this way.
proc ::reclaim::batch_failures {baseline} {
    set failing [dict create]
    foreach failure [new_failures $baseline [screen_all]] {
        lassign $failure pin check scene predicted floor
        dict lappend failing $pin [list $scene $check $predicted $floor]
    }
    return $failing
}

proc ::reclaim::vt_batch {batch candidates} {
    variable swaps
    set baseline [screen_all]
    set before [electrical_slacks]
    foreach candidate $candidates {
        lassign $candidate name from to saving
        swap_master $name $to
        # A second step on an instance keeps its start master as from, so
        # that the change list replays on the start, and keeps the first step
        # as earlier, so that undoing the second leaves the first in place.
        set entry [dict create from $from to $to saving $saving batch $batch]
        if {[dict exists $swaps $name]} {
            set from [dict get $swaps $name from]
            set entry [dict create from $from to $to batch $batch \
                saving [expr {[master_leakage $from] - [master_leakage $to]}] earlier [dict get $swaps $name]]
        }
        dict set swaps $name $entry
    }

    # electrical checks first, since a slew miss also moves delays
    undo_electrical $before [electrical_slacks] $batch

    # path first, then the fan-in cones, then the leaf rule, then the whole
    # batch, so that a batch costs at most five screenings
    set failing [batch_failures $baseline]
    if {[dict size $failing]} {
        dict for {pin failures} $failing { mend_endpoint $pin $failures $batch }
        set failing [batch_failures $baseline]
    }
    if {[dict size $failing]} {
        dict for {pin failures} $failing {
            lassign [lindex $failures 0] scene check predicted
            foreach name [fanin_instances $pin] {
                if {[dict exists $swaps $name] && [dict get $swaps $name batch] eq $batch} {
                    undo_swap $name $check [format %.2f $predicted] $scene
                }
            }
        }
        set failing [batch_failures $baseline]
    }
    if {![dict size $failing] && [refuse_leaf_swaps $batch]} { set failing [batch_failures $baseline] }
    if {[dict size $failing]} {
        note "batch $batch: [dict size $failing] endpoints cannot be mended within the batch, undoing it"
        foreach name [dict keys $swaps] {
            if {[dict get $swaps $name batch] eq $batch} { undo_swap $name batch }
        }
    }
    set kept 0
    dict for {name entry} $swaps {
        if {[dict get $entry batch] eq $batch} { incr kept }
    }
    return $kept
}

# Screening's prediction (acceptance's start slack plus the main session's
# change) against what acceptance then measured, per scene and check. A
# negative error means acceptance read less slack than screening expected.
proc ::reclaim::screening_error {result} {
    variable start_main
    variable start_accept
    set now [main_slacks]
    dict for {scene data} $result {
        set start_points [dict get $start_accept $scene endpoints]
        foreach check {setup hold} index {0 1} {
            set changed 0
            set total 0.0
            set low 0.0
            set low_pin ""
            set high 0.0
            set over 0
            dict for {pin slacks} [dict get $data endpoints] {
                if {![dict exists $start_points $pin] || ![dict exists $start_main $pin] || ![dict exists $now $pin]} { continue }
                set measured [lindex $slacks $index]
                set start [lindex [dict get $start_points $pin] $index]
                set main_start [lindex [dict get $start_main $pin] $index]
                set main_now [lindex [dict get $now $pin] $index]
                if {"inf" in [list $measured $start $main_start $main_now]} { continue }
                if {abs($main_now - $main_start) < 0.01 && abs($measured - $start) < 0.01} { continue }
                incr changed
                set error [expr {$measured - ($start + $main_now - $main_start)}]
                set total [expr {$total + abs($error)}]
                if {abs($error) > 1.0} { incr over }
                if {$error < $low} { set low $error; set low_pin $pin }
                if {$error > $high} { set high $error }
            }
            set mean [expr {$changed ? $total / $changed : 0.0}]
            note [format "screening against acceptance, %s %s: %d changed endpoints, mean |error| %.3f ps, %d over 1 ps, range %.2f to %.2f ps%s" \
                $scene $check $changed $mean $over $low $high [expr {$low_pin eq "" ? "" : " (lowest at $low_pin)"}]]
        }
    }
}

# With a time budget, no batch starts once 80% of it has passed, so that
# acceptance and the outputs fit in the rest. A phase that must leave time
# to the phases after it gives its own share of the budget.
proc ::reclaim::budget_left {{share ""}} {
    variable deadline
    variable budget_start
    variable budget_ms
    if {![info exists deadline] || $deadline eq ""} { return 1 }
    set now [clock milliseconds]
    if {$share ne "" && $now >= $budget_start + $share * $budget_ms} { return 0 }
    return [expr {$now < $deadline}]
}

# 1 when a step of the given length, in ms, ends within the whole budget
proc ::reclaim::round_fits {milliseconds} {
    variable deadline
    variable budget_start
    variable budget_ms
    if {![info exists deadline] || $deadline eq ""} { return 1 }
    return [expr {[clock milliseconds] + $milliseconds < $budget_start + $budget_ms}]
}

proc ::reclaim::vt_phase {first_batch} {
    variable untried [dict create]
    variable batch_seconds
    set batch $first_batch
    set setting_size [expr {int([setting vt_batch_size])}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set candidates [vt_candidates]
        note "Vt pass $pass: [llength $candidates] candidates"
        if {![llength $candidates]} { break }
        set kept_in_pass 0
        set first_size [expr {$pass ? max(50, $setting_size / 4) : $setting_size}]
        set size $first_size
        set index 0
        while {$index < [llength $candidates]} {
            if {![budget_left [setting vt_budget_share]]} {
                foreach entry [lrange $candidates $index end] { dict set untried [lindex $entry 0] 1 }
                note "time budget of the Vt phase reached: [dict size $untried] candidates not tried"
                return $batch
            }
            set chunk [lrange $candidates $index [expr {$index + $size - 1}]]
            incr index [llength $chunk]
            set started [clock milliseconds]
            set kept [vt_batch $batch $chunk]
            dict set batch_seconds $batch [expr {([clock milliseconds] - $started) / 1000.0}]
            note "batch $batch: $kept of [llength $chunk] swaps kept"
            incr kept_in_pass $kept
            incr batch

            # Every batch costs a few timing updates of the whole block
            # whatever its size, so a batch that keeps nearly every swap
            # doubles the next one, and one that keeps under half returns to
            # the pass's first size.
            if {$kept >= 0.9 * [llength $chunk]} {
                set size [expr {min(2 * $size, 4 * $first_size)}]
            } elseif {$kept < 0.5 * [llength $chunk]} {
                set size $first_size
            }
        }
        if {!$kept_in_pass} { break }
    }
    return $batch
}

# every register swap, each back one step
proc ::reclaim::undo_register_swaps {} {
    variable swaps
    variable undone_acceptance
    set undone 0
    foreach name [dict keys $swaps] {
        if {![is_register_master [dict get $swaps $name to]]} { continue }
        if {[undo_swap $name acceptance]} {
            incr undone
            incr undone_acceptance
        }
    }
    return $undone
}

# Undo the swaps in the fan-in cones of failing endpoints, on the loads of
# those cones' nets, and on the clock leaves of the cones' registers and of
# the endpoint's own.
proc ::reclaim::undo_for_failures {failures} {
    variable swaps
    variable undone_acceptance
    set undone 0
    dict for {scene list} $failures {
        foreach failure $list {
            lassign $failure pin check slack floor
            if {$check eq "area"} { continue }
            set cone [fanin_instances $pin]
            foreach name $cone {
                if {[undo_swap $name acceptance [format %.2f $slack] $scene]} {
                    incr undone
                    incr undone_acceptance
                }
            }
        }
    }
    return $undone
}

# Endpoint names hold brackets, which get_pins would read as a pattern.
proc ::reclaim::endpoint_object {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin ne "" && $pin ne "NULL"} { return $pin }
    set ports [get_ports -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $ports] == 1} { return $ports }
    return ""
}

proc ::reclaim::fanin_instances {pin_name} {
    set pins [endpoint_object $pin_name]
    if {$pins eq ""} { return {} }
    set found [dict create]
    set block [ord::get_db_block]
    foreach inst [get_fanin -to $pins -flat -only_cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || $db_inst eq ""} { continue }
        dict set found [$db_inst getName] 1
        if {[is_register_master [[$db_inst getMaster] getName]]} {
            foreach net [clock_leaf_nets $db_inst] {
                foreach load [$net getITerms] { dict set found [[$load getInst] getName] 1 }
            }
        }
        foreach iterm [$db_inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
            foreach load [[$iterm getNet] getITerms] { dict set found [[$load getInst] getName] 1 }
        }
    }
    set own [pin_instance $pin_name]
    if {$own ne ""} {
        foreach net [clock_leaf_nets [$block findInst $own]] {
            foreach load [$net getITerms] { dict set found [[$load getInst] getName] 1 }
        }
    }
    return [dict keys $found]
}
