# repair edits of the reroute round for start violations the Vt phase left

namespace eval ::reclaim {
    variable area_ledger [dict create freed 0.0 added 0.0]
    variable repair_tries [dict create]
    variable repair_round {}
}

proc ::reclaim::master_area_um2 {name} {
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [expr {[master_area $name] / ($scale * $scale)}]
}

# Area that an edit adds, in um2; negative when it frees area.
proc ::reclaim::edit_area {edit} {
    switch [lindex $edit 0] {
        resize {
            lassign $edit - name from to
            return [expr {[master_area_um2 $to] - [master_area_um2 $from]}]
        }
        remove_buffer { return [expr {-[master_area_um2 [lindex $edit 2]]}] }
        default { return 0.0 }
    }
}

# A resize within one footprint is a Vt step.
proc ::reclaim::resize_kind {edit} {
    if {[same_footprint [lindex $edit 2] [lindex $edit 3]]} { return step }
    return [expr {[edit_area $edit] > 0 ? "upsize" : "downsize"}]
}

proc ::reclaim::larger_sizes {master} { return [other_sizes $master larger] }

proc ::reclaim::next_larger {name} {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set larger [larger_sizes $master]
    if {![llength $larger]} { return {} }
    return [list resize $name $master [lindex $larger 0]]
}

# Upsizes that the repair table allows for a violation at a pin, as
# {resize INST FROM TO}: every larger size of the net's driver for slew and
# capacitance, smallest first, and the next size of each load on the early
# path's last net for hold, the endpoint's own register last.
proc ::reclaim::upsize_candidates {pin_name kind} {
    set net [pin_net $pin_name]
    if {$net eq "" || [net_is_protected [$net getName]]} { return {} }
    if {$kind ne "hold"} {
        set driver [net_driver $net]
        if {$driver eq "" || [protection $driver] ne ""} { return {} }
        set master [[[[ord::get_db_block] findInst $driver] getMaster] getName]
        return [lmap size [larger_sizes $master] {list resize $driver $master $size}]
    }
    set own [pin_instance $pin_name]
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set name [[$iterm getInst] getName]
        if {$name ne $own && $name ni $names} { lappend names $name }
    }
    if {$own ne ""} { lappend names $own }
    set edits {}
    foreach name $names {
        if {[protection $name] ne ""} { continue }
        set edit [next_larger $name]
        if {[llength $edit]} { lappend edits $edit }
    }
    return $edits
}

# The driver sizes of a slew or capacitance repair, probed before any is
# screened, because a full screening costs several timing updates of the
# block. The figure of a size is the worst predicted slack over every open
# violation on the driver's net, so that one size serves all its pins. Sizes
# that clear the net come first, smallest first, then the rest by the figure
# they reach. Each probe is recorded as a try under the row's own violation.
proc ::reclaim::probe_sizes {key group edits aim} {
    set clearing {}
    set short {}
    foreach edit $edits {
        lassign $edit - name from to
        swap_master $name $to
        set figure ""
        foreach {other start} $group {
            if {[catch {repair_figure $other $start} value]} { continue }
            if {$figure eq "" || $value < $figure} { set figure $value }
        }
        swap_master $name $from
        if {$figure eq ""} { continue }
        record_try $key [list probe $to] $name [format %.2f $figure] probed
        if {$figure >= $aim} {
            lappend clearing $edit
        } else {
            lappend short [list $edit $figure]
        }
    }
    return [concat $clearing [lmap item [lsort -real -decreasing -index 1 $short] {lindex $item 0}]]
}

# {net {key start ...}} for the slew and capacitance targets
proc ::reclaim::targets_by_net {targets} {
    set found [dict create]
    dict for {key target} $targets {
        lassign $key kind pin
        if {$kind eq "hold"} { continue }
        set net [pin_net $pin]
        if {$net eq ""} { continue }
        dict lappend found [$net getName] $key [lindex $target 0]
    }
    return $found
}

# Screens one resize in the main session like a downsize, and leaves it
# applied when it passes. Returns {outcome figure}: kept, area (the figure
# is the area the ledger lacks, in um2), or the check that it breaks with
# its slack where known. A larger master draws on the round's area ledger,
# and a smaller one, such as a hold repair's downsize, adds to it.
proc ::reclaim::screen_upsize {inst_name to_master batch} {
    variable area_ledger
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "reclaim: no instance $inst_name" }
    set from [[$inst getMaster] getName]
    set growth [expr {[master_area_um2 $to_master] - [master_area_um2 $from]}]
    set short [expr {[dict get $area_ledger added] + $growth - [dict get $area_ledger freed]}]
    if {$growth > 0 && $short > 1e-9} { return [list area [format %.4f $short]] }

    set baseline [screen_all]
    set before [start_bounded [electrical_slacks]]
    swap_master $inst_name $to_master
    lassign [resize_verdict $inst_name $baseline $before] verdict figure
    if {$verdict ne ""} {
        swap_master $inst_name $from
        return [list $verdict [expr {$figure eq "" ? "" : [format %.2f $figure]}]]
    }
    book_area $growth
    return [list kept ""]
}

proc ::reclaim::book_area {growth} {
    variable area_ledger
    if {$growth > 0} {
        dict set area_ledger added [expr {[dict get $area_ledger added] + $growth}]
    } else {
        dict set area_ledger freed [expr {[dict get $area_ledger freed] - $growth}]
    }
}

# The check that the main session's present state breaks against the
# screening baseline and the electrical slacks before a resize of inst_name,
# {check figure}, or empty when it passes.
proc ::reclaim::resize_verdict {inst_name baseline before} {
    set damage [electrical_damage $before [electrical_slacks]]
    if {[llength $damage]} { return [list [lindex $damage 0] [lindex $damage 2]] }
    set failing [screen_all]
    set verdict [new_screen_failure $baseline $failing]
    if {$verdict ne ""} { return [list $verdict [worst_failure $failing $verdict]] }
    set leaf [leaf_refusal $inst_name [main_slacks] $baseline]
    if {[llength $leaf]} { return [list [lindex $leaf 2] [lindex $leaf 0]] }
    return {}
}

# A driver upsize that breaks setup through the heavier load on its own input
# net is tried once more with Vt steps down on the broken paths, because a
# few steps cost far less leakage than an open violation (at full size the
# reset net's inverter broke one path by 0.94 ps). A size that breaks hold
# itself gets no steps, since a faster path cannot mend hold. The loss of
# one net is often shared by hundreds of endpoints, so each step takes the
# cell that lies on most of the broken paths. A step that opens a hold miss
# is taken back at once. The upsize and its steps are kept or given back
# together. Returns the cells edited, or empty.
proc ::reclaim::try_resize_with_steps {key start edit batch skip} {
    variable repair_round
    lassign $edit - name from to
    set block [ord::get_db_block]
    set margin $::reclaim::screen_margin
    set ::reclaim::screen_margin 0.0
    set steps {}
    try {
        set before [repair_figure $key $start]
        set baseline [screen_all]
        set electrical [start_bounded [electrical_slacks]]
        set passed [dict create $name 1]
        foreach cell [concat $skip [dict keys $::reclaim::repair_cells]] { dict set passed $cell 1 }

        swap_master $name $to
        set failing [new_failures $baseline [screen_all]]
        set verdict [expr {"hold" in [lmap failure $failing {lindex $failure 1}] ? "hold" : ""}]
        set tried 0
        while {$verdict eq "" && $tried < [setting mend_limit] && [budget_left [setting screen_budget_share]]} {
            set cell [shared_step_cell $failing $passed]
            if {$cell eq ""} { break }
            dict set passed $cell 1
            incr tried
            set master [[[$block findInst $cell] getMaster] getName]
            set lower [lindex [lower_flavours $master] 0]
            swap_master $cell $lower
            set now [new_failures $baseline [screen_all]]
            if {"hold" in [lmap failure $now {lindex $failure 1}]} {
                swap_master $cell $master
                continue
            }
            lappend steps [list resize $cell $master $lower]
            set failing $now
            if {![llength $failing]} { break }
        }
        if {$verdict eq ""} { lassign [resize_verdict $name $baseline $electrical] verdict figure }
        set gained [repair_figure $key $start]
        if {$verdict eq "" && $gained <= $before + 0.001} { set verdict no_gain }
    } finally {
        set ::reclaim::screen_margin $margin
    }
    if {$verdict ne ""} {
        foreach step [lreverse $steps] { swap_master [lindex $step 1] [lindex $step 2] }
        swap_master $name $from
        note "  repair upsize of $name to $to with [llength $steps] Vt steps for [lindex $key 0] at [lindex $key 1]: $verdict"
        return {}
    }
    book_area [expr {[master_area_um2 $to] - [master_area_um2 $from]}]
    set index [record_try $key [list upsize $to] $name [format %.2f $gained] kept]
    lappend repair_round [dict create edit $edit key $key index $index gain [expr {$gained - $before}]]
    foreach step $steps {
        set index [record_try $key [list step [lindex $step 3]] [lindex $step 1] "" kept]
        lappend repair_round [dict create edit $step key $key index $index gain 0.0 serves $edit]
    }
    note "  repair upsize of $name to $to with [llength $steps] Vt steps for [lindex $key 0] at [lindex $key 1]: kept [format %.2f $gained]"
    return [concat $name [lmap step $steps {lindex $step 1}]]
}

# The step cell for the setup failures of a size: among the steppable cells
# on the worst paths of its 20 worst endpoints, the one on most of them, and
# of those the first in the worst endpoint's mending order. Registers are
# left out, because their leaf shift is not screened here.
proc ::reclaim::shared_step_cell {failing passed} {
    set ranked [lsort -real -decreasing -index 0 [lmap failure $failing {
        lassign $failure pin check scene predicted floor
        expr {$check eq "setup" ? [list [expr {$floor - $predicted}] $pin] : [continue]}
    }]]
    set counts [dict create]
    set order {}
    set seen [dict create]
    foreach item $ranked {
        set pin [lindex $item 1]
        if {[dict exists $seen $pin]} { continue }
        dict set seen $pin 1
        if {[dict size $seen] > 20} { break }
        foreach cell [setup_mend_cells $pin $passed] {
            if {[is_register_master [[[[ord::get_db_block] findInst $cell] getMaster] getName]]} { continue }
            if {![dict exists $counts $cell]} { lappend order $cell }
            dict incr counts $cell
        }
    }
    set best ""
    foreach cell $order {
        if {$best eq "" || [dict get $counts $cell] > [dict get $counts $best]} { set best $cell }
    }
    return $best
}

# A violation still open may go back as far as its start figure, as the
# round's judge allows, so that a driver upsize behind a net that the Vt
# phase only partly mended is not refused for a few hundredths of a ps on
# that net (the buffer behind the reset net at full size, 0.05 ps).
proc ::reclaim::start_bounded {slacks} {
    variable start_electrical
    if {![info exists start_electrical]} { return $slacks }
    foreach kind {slew capacitance} {
        dict for {pin slack} [dict get $slacks $kind] {
            if {$slack < 0 && [dict exists $start_electrical $kind $pin]} {
                dict set slacks $kind $pin [expr {min($slack, [dict get $start_electrical $kind $pin])}]
            }
        }
    }
    return $slacks
}

proc ::reclaim::worst_failure {failing check} {
    set worst ""
    dict for {pin failures} $failing {
        foreach failure $failures {
            lassign $failure scene kind predicted
            if {$kind eq $check && ($worst eq "" || $predicted < $worst)} { set worst $predicted }
        }
    }
    return $worst
}

# Start violations that the Vt acceptance still shows, {kind pin} ->
# {start scene}, with the worst start slack over the scenes. Hold rows come
# first, then slew and capacitance rows with their nets upstream first.
proc ::reclaim::repair_targets {current} {
    variable start_accept
    set targets [dict create]
    foreach entry [open_start_violations $start_accept $current] {
        lassign $entry scene kind pin start
        set key [list $kind $pin]
        if {![dict exists $targets $key] || $start < [lindex [dict get $targets $key] 0]} {
            dict set targets $key [list $start $scene]
        }
    }
    set depths [target_net_depths [dict keys $targets]]
    set ordered [dict create]
    foreach key [lsort -command [list compare_target_depth $depths] [dict keys $targets]] {
        dict set ordered $key [dict get $targets $key]
    }
    return $ordered
}

# A driver's upsize loads its input net. When that net has violations of its
# own, a size screened before the net's own repair fails on it, as a buffer
# behind the reset net's inverter did. Each target net's depth is the length
# of the chain of target nets that feed its driver.
proc ::reclaim::target_net_depths {keys} {
    set drivers [dict create]
    foreach key $keys {
        lassign $key kind pin
        if {$kind eq "hold"} { continue }
        set net [pin_net $pin]
        if {$net eq ""} { continue }
        dict set drivers [$net getName] [net_driver $net]
    }
    set depths [dict create]
    foreach name [dict keys $drivers] { net_depth $name $drivers depths {} }
    return $depths
}

proc ::reclaim::net_depth {name drivers depths_name path} {
    upvar 1 $depths_name depths
    if {[dict exists $depths $name]} { return [dict get $depths $name] }
    set depth 0
    set driver [dict get $drivers $name]
    set inst [expr {$driver eq "" ? "NULL" : [[ord::get_db_block] findInst $driver]}]
    if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] || $net eq "NULL"} { continue }
            set input [$net getName]
            if {![dict exists $drivers $input] || $input in $path || $input eq $name} { continue }
            set depth [expr {max($depth, 1 + [net_depth $input $drivers depths [concat $path $name]])}]
        }
    }
    dict set depths $name $depth
    return $depth
}

proc ::reclaim::compare_target_depth {depths first second} {
    return [expr {[target_depth $depths $first] - [target_depth $depths $second]}]
}

proc ::reclaim::target_depth {depths key} {
    lassign $key kind pin
    if {$kind eq "hold"} { return -1 }
    set net [pin_net $pin]
    if {$net eq "" || ![dict exists $depths [$net getName]]} { return 0 }
    return [dict get $depths [$net getName]]
}

# Nets that the round's routine downsizes leave alone, so that no two edits
# share a net: every net of a cell that a repair may edit.
proc ::reclaim::repair_reserved_nets {targets} {
    set block [ord::get_db_block]
    set names [dict create]
    set nets [dict create]
    dict for {key target} $targets {
        lassign $key kind pin
        set net [pin_net $pin]
        if {$net ne ""} { dict set nets [$net getName] 1 }
        foreach edit [upsize_candidates $pin $kind] { dict set names [lindex $edit 1] 1 }
        if {$kind eq "hold"} {
            foreach name [early_path_cells $pin] { dict set names $name 1 }
        }
    }
    foreach name [dict keys $names] {
        foreach net [instance_nets [$block findInst $name]] { dict set nets $net 1 }
    }
    return [dict keys $nets]
}

# The figure of a target as acceptance would read it: hold from the start's
# worst slack plus the main session's change, slew and capacitance through
# the per-scene prediction of the start repair.
proc ::reclaim::repair_figure {key start} {
    variable start_main
    lassign $key kind pin
    if {$kind ne "hold"} { return [worst_predicted [predicted_electrical [list $key]] $key] }
    set main [lindex [dict get $start_main $pin] 1]
    set now [lindex [pin_slacks $pin] 1]
    if {"inf" in [list $main $now]} { error "reclaim: hold at $pin has no slack in the main session" }
    return [expr {$start + $now - $main}]
}

proc ::reclaim::record_try {key edit object figure outcome} {
    variable repair_tries
    dict lappend repair_tries $key [list $edit $object $figure $outcome]
    return [expr {[llength [dict get $repair_tries $key]] - 1}]
}

# One screened resize for a target. A resize that passes but does not move
# the target's figure is undone.
proc ::reclaim::try_resize {key start edit label batch} {
    variable repair_round
    variable area_ledger
    lassign $edit - name from to
    set before [repair_figure $key $start]
    set ledger $area_ledger

    # A slew or capacitance upsize speeds its own net, and its violation is
    # often on a near-critical path, so it takes no screening margin.
    set margin $::reclaim::screen_margin
    if {[lindex $key 0] ne "hold"} { set ::reclaim::screen_margin 0.0 }
    try {
        lassign [screen_upsize $name $to $batch] outcome figure
    } finally {
        set ::reclaim::screen_margin $margin
    }
    if {$outcome eq "kept"} {
        set figure [repair_figure $key $start]
        if {$figure <= $before + 0.001} {
            swap_master $name $from
            set area_ledger $ledger
            set outcome no_gain
        }
        set figure [format %.2f $figure]
    }
    set index [record_try $key $label $name $figure $outcome]
    if {$outcome eq "kept"} {
        lappend repair_round [dict create edit $edit key $key index $index gain [expr {$figure - $before}]]
    }
    note "  repair $label of $name to $to for [lindex $key 0] at [lindex $key 1]: $outcome $figure"
    return [expr {$outcome eq "kept"}]
}

# The repair edits of a round for every target, tried in the order of the
# repair table with the routine edits applied, and recorded under the
# target's tries. Every edit of a row is tried unless the target is
# predicted clear before. The main session is left as it was.
proc ::reclaim::repair_violations {batch routine targets} {
    variable area_ledger [dict create freed 0.0 added 0.0]
    variable repair_tries [dict create]
    variable repair_round {}
    foreach edit $routine {
        set area [edit_area $edit]
        if {$area < 0} { dict set area_ledger freed [expr {[dict get $area_ledger freed] - $area}] }
    }
    if {![dict size $targets]} { return {} }
    note [format "footprint batch %d: repairing %d start violations with %.4f um2 freed" \
        $batch [dict size $targets] [dict get $area_ledger freed]]
    apply_edits $routine do
    set routine_names [lmap edit $routine {lindex $edit 1}]
    set promotions {}

    # A cell or net that an earlier violation's repair edited is not edited
    # twice, as when several pins of one net fail.
    set repaired {}
    set net_targets [targets_by_net $targets]
    set sized_nets [dict create]
    dict for {key target} $targets {
        lassign $key kind pin
        lassign $target start scene

        # Each row can cost a dozen screenings of the block, so the rows stop
        # with removal screening, and what is left is listed with the budget.
        if {![budget_left [setting screen_budget_share]]} {
            record_try $key none $pin "" budget
            continue
        }

        # The Vt phase found the pin, its net or its cells on the clock
        # network or otherwise protected, and no other edit may touch them.
        set reason [dict get $::reclaim::repair_outcomes $key reason]
        if {$reason in {clock protected}} {
            record_try $key none $pin "" $reason
            continue
        }
        if {[catch {repair_figure $key $start} figure]} {
            record_try $key check $pin "" unchecked
            note "  repair of $kind at $pin: $figure"
            continue
        }
        set ledger $area_ledger
        set row_start [llength $repair_round]
        if {$kind eq "hold"} {
            set aim [setting hold_guard]
            foreach name [early_path_cells $pin] {
                if {$figure >= $aim} { break }
                if {$name in $routine_names || [protection $name] ne ""} { continue }
                if {$name in $repaired} {
                    record_try $key downsize $name "" shared
                    continue
                }
                set smaller [smaller_sizes [[[[ord::get_db_block] findInst $name] getMaster] getName]]
                if {![llength $smaller]} { continue }
                set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
                if {[try_resize $key $start [list resize $name $master [lindex $smaller 0]] downsize $batch]} {
                    lappend repaired $name
                }
                set figure [repair_figure $key $start]
            }
        } else {
            set aim 0.0
        }
        # A slew or capacitance row tries sizes of one driver for every
        # violation of its net, so its first kept size ends it and the later
        # rows of the net share its outcome.
        set edits [upsize_candidates $pin $kind]
        if {$kind ne "hold" && ![llength $edits]} {
            set driver [expr {[pin_net $pin] eq "" ? "" : [net_driver [pin_net $pin]]}]
            if {$driver ne "" && [protection $driver] eq ""} { record_try $key upsize $driver "" largest }
        }
        set net_name [expr {$kind eq "hold" || ![llength $edits] ? "" : [[pin_net $pin] getName]}]
        if {$net_name ne "" && [dict exists $sized_nets $net_name]} {
            record_try $key upsize [lindex $edits 0 1] "" shared
            set edits {}
        } elseif {$net_name ne "" && $figure < $aim
                && [lindex $edits 0 1] ni $repaired && [lindex $edits 0 1] ni $routine_names} {
            set edits [probe_sizes $key [dict get $net_targets $net_name] $edits $aim]
            dict set sized_nets $net_name 1
        }
        set broke_area ""
        set stepped 0
        foreach edit $edits {
            if {[lindex $edit 1] in $repaired} {
                record_try $key upsize [lindex $edit 1] "" shared
                if {$kind ne "hold"} { break }
                continue
            }
            if {$figure >= $aim} { break }
            if {[lindex $edit 1] in $routine_names} { continue }

            # A size that broke setup or hold elsewhere loaded the driver's
            # input net too much, and a larger size loads it more.
            if {$kind ne "hold" && $broke_area ne "" && [master_area_um2 [lindex $edit 3]] > $broke_area} {
                record_try $key [list upsize [lindex $edit 3]] [lindex $edit 1] "" larger
                continue
            }
            if {[try_resize $key $start $edit upsize $batch]} {
                lappend repaired [lindex $edit 1]
                set figure [repair_figure $key $start]
                if {$kind ne "hold"} { break }
                continue
            }
            set outcome [lindex [dict get $::reclaim::repair_tries $key] end 3]
            # one size a row takes steps, the first that broke setup
            if {$kind ne "hold" && $outcome eq "setup" && !$stepped} {
                set stepped 1
                set cells [try_resize_with_steps $key $start $edit $batch [concat $routine_names $repaired]]
                if {[llength $cells]} {
                    lappend repaired {*}$cells
                    set figure [repair_figure $key $start]
                    break
                }
            }
            if {$kind ne "hold" && $outcome in {setup hold}} {
                set area [master_area_um2 [lindex $edit 3]]
                if {$broke_area eq "" || $area < $broke_area} { set broke_area $area }
            }
            set figure [repair_figure $key $start]
        }

        # The router decides what a promotion gains, so it is not screened.
        set net [expr {$kind eq "hold" ? "" : [pin_net $pin]}]
        if {$net ne "" && [$net getName] in $promotions} {
            record_try $key promote [$net getName] "" shared
        } elseif {$kind ne "hold" && $figure < 0} {
            if {$net eq "" || [net_is_protected [$net getName]] || [$net getWire] eq "NULL"} {
                record_try $key promote [expr {$net eq "" ? "" : [$net getName]}] "" protected
            } else {
                lassign [promotion_layers] low high
                set edit [list promote [$net getName] $low $high]
                set index [record_try $key promote [$net getName] "" kept]
                lappend repair_round [dict create edit $edit key $key index $index gain 0.0]
                lappend promotions [$net getName]
            }
        }

        # A row that leaves the violation open, with no promotion to decide
        # it, gives its resizes back, since they would cost area and leakage
        # for nothing.
        set row [lrange $repair_round $row_start end]
        if {$figure < 0 && [llength $row] && "promote" ni [lmap entry $row {lindex [dict get $entry edit] 0}]} {
            foreach entry [lreverse $row] {
                lassign [dict get $entry edit] - name from
                swap_master $name $from
                set_try_outcome $entry short
                set repaired [lsearch -all -inline -not -exact $repaired $name]
            }
            set repair_round [lrange $repair_round 0 [expr {$row_start - 1}]]
            set area_ledger $ledger
            note [format "  repair of %s at %s left it at %.2f; %d resizes given back" $kind $pin $figure [llength $row]]
        }
    }

    # back to the state before the round, which applies its edits itself
    set edits [lmap entry $repair_round {dict get $entry edit}]
    apply_edits [lreverse $edits] undo
    apply_edits $routine undo
    return $edits
}

# Nets that the round's repair edits free from the held set.
proc ::reclaim::repair_freed_nets {} {
    variable repair_round
    set block [ord::get_db_block]
    set nets [dict create]
    foreach entry $repair_round {
        lassign [dict get $entry edit] kind name
        if {$kind eq "promote"} {
            dict set nets $name 1
        } else {
            foreach net [instance_nets [$block findInst $name]] { dict set nets $net 1 }
        }
    }
    return [dict keys $nets]
}

proc ::reclaim::set_try_outcome {entry outcome {figure ""}} {
    variable repair_tries
    set key [dict get $entry key]
    set tries [dict get $repair_tries $key]
    lset tries [dict get $entry index] 3 $outcome
    if {$figure ne ""} { lset tries [dict get $entry index] 2 $figure }
    dict set repair_tries $key $tries
}

# When a revert or a marker pass drops edits that freed area, the upsizes that gained least
# go until the kept edits free at least what the kept upsizes add.
proc ::reclaim::balance_area {edits} {
    variable repair_round
    set edits [whole_repairs $edits]
    set added 0.0
    set freed 0.0
    foreach edit $edits {
        set area [edit_area $edit]
        if {$area > 0} { set added [expr {$added + $area}] } else { set freed [expr {$freed - $area}] }
    }
    if {$added <= $freed + 1e-9} { return $edits }
    set ranked {}
    foreach entry $repair_round {
        if {[dict get $entry edit] in $edits && [edit_area [dict get $entry edit]] > 0} {
            lappend ranked [list $entry [dict get $entry gain]]
        }
    }
    set dropped {}
    foreach item [lsort -real -index 1 $ranked] {
        if {$added <= $freed + 1e-9} { break }
        set entry [lindex $item 0]
        set_try_outcome $entry area [format %.5f [expr {$added - $freed}]]
        set added [expr {$added - [edit_area [dict get $entry edit]]}]
        lappend dropped [dict get $entry edit]
    }
    note "area: [llength $dropped] upsizes dropped to keep the area within what the kept edits free"
    set kept {}
    foreach edit $edits {
        if {$edit ni $dropped} { lappend kept $edit }
    }
    return [whole_repairs $kept]
}

# An upsize and the Vt steps that serve it leave a round together.
proc ::reclaim::whole_repairs {edits} {
    variable repair_round
    set missing [dict create]
    foreach entry $repair_round {
        if {![dict exists $entry serves]} { continue }
        set served [dict get $entry serves]
        if {[dict get $entry edit] ni $edits || $served ni $edits} { dict set missing $served 1 }
    }
    if {![dict size $missing]} { return $edits }
    set gone [dict keys $missing]
    foreach entry $repair_round {
        if {[dict exists $entry serves] && [dict get $entry serves] in [dict keys $missing]} {
            lappend gone [dict get $entry edit]
        }
    }
    return [lmap edit $edits {expr {$edit in $gone ? [continue] : $edit}}]
}

# Tries whose edit did not stay in the round's kept edits were dropped by
# acceptance, unless the area balance took them first.
proc ::reclaim::settle_repair_tries {kept} {
    variable repair_round
    variable repair_tries
    foreach entry $repair_round {
        set key [dict get $entry key]
        set outcome [lindex [dict get $repair_tries $key] [dict get $entry index] 3]
        if {$outcome eq "kept" && [dict get $entry edit] ni $kept} { set_try_outcome $entry acceptance }
    }
}

# Fast-corner Liberty leakage of a master, in pW. A master without a figure
# stops the comparison, because it would read as free.
proc ::reclaim::liberty_leakage {master} {
    variable leakage_pw
    if {![dict exists $leakage_pw $master]} { error "reclaim: no Liberty leakage for $master" }
    return [dict get $leakage_pw $master]
}

# Leakage an edit saves, in pW.
proc ::reclaim::edit_saving {edit} {
    switch [lindex $edit 0] {
        resize - swap {
            lassign $edit - name from to
            return [expr {[liberty_leakage $from] - [liberty_leakage $to]}]
        }
        remove_buffer { return [liberty_leakage [lindex $edit 2]] }
        promote - reroute { return 0.0 }
        default { error "reclaim: no leakage rule for edit [lindex $edit 0]" }
    }
}

# Leakage in pW that a round's mending steps {instance before after} add
# and that its edits save, as {added saved}. Repair edits are left out of
# the saving, because they are made for the bars and not for leakage, and
# their cost would otherwise count against the mend.
proc ::reclaim::mending_balance {edits mends} {
    variable repair_round
    set repairs [lmap entry $repair_round {dict get $entry edit}]
    set saved 0.0
    foreach edit $edits {
        if {$edit in $repairs} { continue }
        set saved [expr {$saved + [edit_saving $edit]}]
    }
    set added 0.0
    foreach step $mends {
        lassign $step name before after
        set added [expr {$added + [liberty_leakage $after] - [liberty_leakage $before]}]
    }
    return [list $added $saved]
}

# 1 when the mending costs less leakage than the edits save
proc ::reclaim::mending_pays {edits mends} {
    lassign [mending_balance $edits $mends] added saved
    return [expr {$added < $saved ? 1 : 0}]
}
