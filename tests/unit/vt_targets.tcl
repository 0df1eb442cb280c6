# Vt targets, refused flavours and endpoint mending on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

# One mode keeps the read short, and no rule here depends on the mode count.
slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

# The flavour of an ASAP7 master is read from its name, which only the test
# relies on, as 0 for SLVT, 1 for LVT and 2 for RVT.
proc flavour_rank {master} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { return -1 }
    return [lsearch {SL L R} $flavour]
}

proc flavour_of {master rank} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_[lindex {SL L R} $rank] name
    if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    return $name
}

proc master_of {name} {
    return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

proc output_slack {name} {
    set pin [::reclaim::output_pin [[ord::get_db_block] findInst $name]]
    if {$pin eq ""} { return "" }
    set slack [get_property $pin slack_max]
    return [expr {abs($slack) > 1e20 ? 1e6 : $slack}]
}

proc saving {from to} {
    return [expr {[::reclaim::master_leakage $from] - [::reclaim::master_leakage $to]}]
}

# The costs that the package measures are recorded on their way out, so
# that each target can be checked against the cost it was chosen by.
rename ::reclaim::measure_step_costs ::reclaim::measure_step_costs_unspied
proc ::reclaim::measure_step_costs {samples} {
    set costs [::reclaim::measure_step_costs_unspied $samples]
    set ::spied_samples [dict merge $::spied_samples $samples]
    set ::spied_costs [dict merge $::spied_costs $costs]
    return $costs
}

# candidates by instance, with the costs of every measurement that the call
# makes (one per step count)
proc candidates {} {
    set ::spied_samples [dict create]
    set ::spied_costs [dict create]
    set found [dict create]
    foreach entry [::reclaim::vt_candidates] {
        dict set found [lindex $entry 0] $entry
    }
    return $found
}

# swaps through the package's own bookkeeping
proc plant_swap {name from to batch} {
    ::reclaim::swap_master $name $to
    set entry [dict create from $from to $to saving [saving $from $to] batch $batch]
    if {[dict exists $::reclaim::swaps $name]} {
        dict set entry from [dict get $::reclaim::swaps $name from]
        dict set entry earlier [dict get $::reclaim::swaps $name]
    }
    dict set ::reclaim::swaps $name $entry
}

proc restore_all {} {
    ::reclaim::undo_all_swaps test
    set ::reclaim::rejected [dict create]
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        ::reclaim::read_inputs [::unit::start_file 6_final.odb] [::unit::scratch read]
        ::reclaim::find_protected
        reclaim_set threads 2
        set registers [dict create]
        foreach inst [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $inst] getName] 1 }

        # Each scene starts from the main session's own slacks, with the
        # session's WNS, so every floor is min(s, 1 ps).
        set ::reclaim::start_main [::reclaim::main_slacks]
        set wns 1e9
        dict for {pin slacks} $::reclaim::start_main {
            if {[lindex $slacks 0] ne "inf"} { set wns [expr {min($wns, [lindex $slacks 0])}] }
        }
        set start_accept [dict create]
        foreach scene {func_slow func_fast} {
            dict set start_accept $scene [dict create endpoints $::reclaim::start_main \
                summary [dict create setup_wns_ps $wns slew {} capacitance {}]]
        }
        set ::reclaim::start_accept $start_accept
        set floor [expr {[::reclaim::slack_floor] + [::reclaim::setting vt_min_slack]}]
        set first [candidates]
        set first_costs $::spied_costs
        puts "[dict size $first] candidates, [dict size $first_costs] measured pairs, slack floor $floor ps"
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    set ::reclaim::start_accept $::start_accept
}

proc report {problems} {
    if {[llength $problems]} {
        ::unit::fail "[llength $problems] problems: [join [lrange $problems 0 4] {; }]"
    }
}

# targets

# Every candidate's slack covers the cost of its target with vt_min_slack to
# spare, and covers no higher flavour's cost. The saving per ps ranks them,
# and each cost comes from an instance of the pair's first master.
::unit::test target_is_highest_covered {
    loaded
    set problems {}
    dict for {pair sample} $::spied_samples {
        if {[master_of $sample] ne [lindex $pair 0]} { lappend problems "sample $sample of $pair is [master_of $sample]" }
    }
    set previous 1e30
    set unmeasured 0
    foreach entry [::reclaim::vt_candidates] {
        lassign $entry name from to saving ratio
        if {$ratio > $previous + 1e-9} { lappend problems "$name ranked after a lower saving per ps" }
        set previous $ratio
        set slack [output_slack $name]
        if {![dict exists $::spied_costs [list $from $to]]} {
            lappend problems "$name: no measured cost for $from to $to"
            continue
        }
        set cost [dict get $::spied_costs [list $from $to]]
        if {$slack < $floor + $cost} {
            lappend problems [format "%s: slack %.2f does not cover %s at %.2f" $name $slack $to [expr {$floor + $cost}]]
        }
        if {abs($saving - [saving $from $to]) > 1e-6 || abs($ratio - $saving / $cost) > 1e-6} {
            lappend problems "$name: saving $saving and ratio $ratio do not follow from $from to $to at $cost ps"
        }
        set higher [::reclaim::higher_flavours $from]
        foreach above [lrange $higher [expr {[lsearch -exact $higher $to] + 1}] end] {
            if {![dict exists $::spied_costs [list $from $above]]} { incr unmeasured }
            if {![dict exists $::spied_costs [list $from $above]] || [saving $from $above] <= 0} { continue }
            if {$slack >= $floor + [dict get $::spied_costs [list $from $above]]} {
                lappend problems [format "%s: slack %.2f covers %s at %.2f, but the target is %s" $name $slack \
                    $above [expr {$floor + [dict get $::spied_costs [list $from $above]]}] $to]
            }
        }
    }
    puts "flavours above a target with no measured cost: $unmeasured"
    report $problems
}

# A cell whose slack covers some higher flavour is a candidate, even where
# it does not cover the highest.
::unit::test covered_cells_are_candidates {
    loaded
    set chosen [candidates]
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $chosen $name] || [::reclaim::protection $name] ne ""} { continue }
        if {[dict exists $::reclaim::repair_cells $name]} { continue }
        set master [[$inst getMaster] getName]
        set slack [output_slack $name]
        if {$slack eq ""} { continue }
        foreach above [::reclaim::higher_flavours $master] {
            if {![dict exists $::spied_costs [list $master $above]] || [saving $master $above] <= 0} { continue }
            if {$slack >= $floor + [dict get $::spied_costs [list $master $above]]} {
                lappend problems [format "%s (%s) covers %s with %.2f ps but is no candidate" $name $master $above $slack]
                break
            }
        }
    }
    report $problems
}

# An SLVT cell with ample slack goes to RVT in one batch.
::unit::test ample_slack_takes_two_steps {
    loaded
    set two 0
    dict for {name entry} [candidates] {
        lassign $entry - from to
        if {[flavour_rank $from] == 0 && [flavour_rank $to] == 2} { incr two }
    }
    puts "SLVT to RVT candidates: $two"
    ::unit::true {$two > 0} "no SLVT cell is targeted at RVT"
}

# refused flavours

# SLVT cells targeted at RVT, register or not as asked, whose slack covers
# twice the cost of either step as first measured. The costs are measured
# again on other samples once a refusal changes the candidates.
proc two_step_cells {register count} {
    set found {}
    dict for {name entry} $::first {
        lassign $entry - from to
        if {[flavour_rank $from] != 0 || [flavour_rank $to] != 2} { continue }
        if {[dict exists $::registers $name] != $register} { continue }
        set pairs [list [list $from [flavour_of $from 1]] [list $from $to]]
        if {![dict exists $::first_costs [lindex $pairs 0]]} { continue }
        set largest [tcl::mathfunc::max {*}[lmap pair $pairs {dict get $::first_costs $pair}]]
        if {[output_slack $name] < $::floor + 2.0 * $largest} { continue }
        lappend found $name
        if {[llength $found] == $count} { return $found }
    }
    error "fewer than $count [expr {$register ? "registers" : "logic cells"}] in SLVT targeted at RVT with slack for twice the cost of either step"
}

# Four logic cells are refused once each. a is refused at RVT for setup, b
# at LVT by acceptance, c at RVT for hold after a first step to LVT that
# stays, and d at RVT by the leaf rule, which sets no bound.
::unit::test refused_flavour_bounds_target {
    loaded
    restore_all
    lassign [two_step_cells 0 4] a b c d
    try {
        foreach name [list $a $b $c $d] { set start($name) [master_of $name] }
        plant_swap $a $start($a) [flavour_of $start($a) 2] 90
        ::reclaim::undo_swap $a setup 1.00 func_slow
        plant_swap $b $start($b) [flavour_of $start($b) 1] 90
        ::reclaim::undo_swap $b acceptance -0.50 func_slow
        plant_swap $c $start($c) [flavour_of $start($c) 1] 89
        plant_swap $c [flavour_of $start($c) 1] [flavour_of $start($c) 2] 90
        ::reclaim::undo_swap $c hold 2.50 func_fast
        plant_swap $d $start($d) [flavour_of $start($d) 2] 90
        ::reclaim::undo_swap $d leaf 0.05 func_slow

        set chosen [candidates]
        set problems {}
        foreach {name expected} [list $a [flavour_of $start($a) 1] $b "" $c "" $d [flavour_of $start($d) 2]] {
            set target [expr {[dict exists $chosen $name] ? [lindex [dict get $chosen $name] 2] : ""}]
            if {$target ne $expected} {
                lappend problems "$name ([master_of $name], refused [lindex [dict get $::reclaim::rejected $name] 0]\
                    at [lindex [dict get $::reclaim::rejected $name] 3]) targeted '$target', expected '$expected'"
            }
        }
        if {[master_of $c] ne [flavour_of $start($c) 1]} {
            lappend problems "$c is [master_of $c] after its second step was undone, expected its first step"
        }
    } finally {
        restore_all
    }
    report $problems
}

# A register refused by the leaf rule is tried again at the same target.
::unit::test leaf_refusal_tried_again {
    loaded
    restore_all
    set name ""
    dict for {candidate entry} $::first {
        lassign $entry - from to
        if {![dict exists $::registers $candidate]} { continue }
        if {[output_slack $candidate] >= $::floor + 2.0 * [dict get $::first_costs [list $from $to]]} {
            set name $candidate
            break
        }
    }
    if {$name eq ""} { ::unit::fail "no register candidate has slack for twice the cost of its step" }
    puts "leaf case: $name from $from to $to"
    try {
        plant_swap $name $from $to 90
        ::reclaim::undo_swap $name leaf 0.05 func_slow
        set chosen [candidates]
    } finally {
        restore_all
    }
    if {![dict exists $chosen $name]} { ::unit::fail "register $name is no candidate after a leaf refusal at $to" }
    ::unit::equal $to [lindex [dict get $chosen $name] 2] "target of register $name"
}

# mending

proc path_cells {pin_name} {
    set names {}
    foreach end [find_timing_paths -to [sta::find_pin $pin_name] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port] || [sta::is_clock $pin]} { continue }
            set inst [$pin instance]
            if {$inst in {"" NULL}} { continue }
            set name [[sta::sta_to_db_inst $inst] getName]
            if {$name ni $names} { lappend names $name }
        }
    }
    return $names
}

proc plain_cell {name} {
    return [expr {[::reclaim::protection $name] eq "" && ![dict exists $::registers $name]}]
}

# A register endpoint between 30 and 300 ps of setup slack with three or
# more path cells that can step up, and a far cell off its cone.
proc mending_case {} {
    set endpoints {}
    dict for {pin slacks} $::reclaim::start_main {
        set setup [lindex $slacks 0]
        if {$setup eq "inf" || $setup < 30.0 || $setup > 300.0} { continue }
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin in {"" NULL} || [$sta_pin is_top_level_port]} { continue }
        if {![dict exists $::registers [[sta::sta_to_db_inst [$sta_pin instance]] getName]]} { continue }
        lappend endpoints [list $pin $setup]
    }
    foreach entry [lsort -real -index 1 $endpoints] {
        set pin [lindex $entry 0]
        set steps {}
        foreach name [path_cells $pin] {
            set master [master_of $name]
            set rank [flavour_rank $master]
            if {![plain_cell $name] || $rank < 0 || $rank == 2} { continue }
            set higher [flavour_of $master [expr {$rank + 1}]]
            if {$higher ne ""} { lappend steps [list $name $master $higher] }
        }
        if {[llength $steps] >= 3} {
            set cone [::reclaim::fanin_instances $pin]
            dict for {name entry} $::first {
                if {$name in $cone || ![plain_cell $name]} { continue }
                lassign $entry - from to
                return [dict create endpoint $pin steps [lrange $steps 0 4] outside [list $name $from $to]]
            }
        }
    }
    error "no register endpoint with 30 to 300 ps of setup slack has three path cells that can step up"
}

# The path swaps cost the endpoint more than the case allows, so that the
# miss is the largest estimate and half the next. The events show whether
# the endpoint was checked before the estimates covered the miss, and after
# each undo from then on.
::unit::test mending_leaves_endpoint_passing {
    loaded
    restore_all
    set case [mending_case]
    puts "mending case: $case"
    set endpoint [dict get $case endpoint]
    set saved_main $::reclaim::start_main
    set base [::reclaim::pin_slacks $endpoint]
    set problems {}
    try {
        foreach step [dict get $case steps] { plant_swap {*}$step 95 }
        plant_swap {*}[dict get $case outside] 95
        set loss [expr {[lindex $base 0] - [lindex [::reclaim::pin_slacks $endpoint] 0]}]
        set ranked [::reclaim::ranked_changes [::reclaim::path_roles $endpoint setup] setup 95]
        set costs [dict values $ranked]
        set miss [expr {[lindex $costs 0] + 0.5 * [lindex $costs 1]}]
        set allowed [expr {$loss - $miss}]
        puts [format "loss %.3f ps, estimates %s, miss %.3f ps" $loss $ranked $miss]
        if {$allowed < 0} { error "the path swaps cost $endpoint only $loss ps" }

        # The endpoint's floor is 3 ps, with 3 ps plus the allowance at the
        # start, and hold far from its floor.
        dict set ::reclaim::start_main $endpoint $base
        set ::reclaim::start_accept [dict create func_slow [dict create \
            endpoints [dict create $endpoint [list [expr {3.0 + $allowed}] 100.0]] \
            summary [dict create setup_wns_ps 2.0]]]
        set failures [::reclaim::screen_endpoint $endpoint [::reclaim::pin_slacks $endpoint]]
        if {![llength $failures]} { error "the path swaps do not fail $endpoint" }

        set ::events {}
        rename ::reclaim::undo_swap ::reclaim::undo_swap_unspied
        rename ::reclaim::pin_slacks ::reclaim::pin_slacks_unspied
        proc ::reclaim::undo_swap {args} {
            lappend ::events [list undo [lindex $args 0]]
            return [::reclaim::undo_swap_unspied {*}$args]
        }
        proc ::reclaim::pin_slacks {pin_name} {
            lappend ::events check
            return [::reclaim::pin_slacks_unspied $pin_name]
        }
        try {
            set mended [::reclaim::mend_endpoint $endpoint $failures 95]
        } finally {
            rename ::reclaim::undo_swap ""
            rename ::reclaim::pin_slacks ""
            rename ::reclaim::undo_swap_unspied ::reclaim::undo_swap
            rename ::reclaim::pin_slacks_unspied ::reclaim::pin_slacks
        }
        puts "events: $::events"

        set left [::reclaim::screen_endpoint $endpoint [::reclaim::pin_slacks $endpoint]]
        if {!$mended || [llength $left]} { lappend problems "mend_endpoint returned $mended and left '$left'" }

        set undone {}
        foreach event $::events {
            if {[lindex $event 0] eq "undo"} { lappend undone [lindex $event 1] }
        }
        set names [dict keys $ranked]
        if {$undone ne [lrange $names 0 [expr {[llength $undone] - 1}]]} {
            lappend problems "undone '$undone' is not the head of the ranking '$names'"
        }
        if {[lindex [dict get $case outside] 0] in $undone} { lappend problems "the outside cell was undone" }

        # the two largest estimates cover the miss, the largest alone does not
        set first_check [lsearch -exact $::events check]
        if {$first_check != 2} {
            lappend problems "the first check came after $first_check undos, expected 2"
        }
        set rest [lrange $::events $first_check end]
        set pairs [lmap {check undo} [lrange $rest 0 end-1] {expr {$check eq "check" && [lindex $undo 0] eq "undo"}}]
        if {0 in $pairs || [lindex $rest end] ne "check"} {
            lappend problems "after the first check the endpoint was not checked after each undo: $rest"
        }
    } finally {
        set ::reclaim::start_main $saved_main
        restore_all
    }
    report $problems
}

::unit::finish
