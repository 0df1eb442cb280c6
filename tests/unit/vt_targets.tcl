# Vt candidates, step costs and endpoint mending on the reduced start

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

proc output_slack {name} {
    set pin [::reclaim::output_pin [[ord::get_db_block] findInst $name]]
    if {$pin eq ""} { return "" }
    set slack [get_property $pin slack_max]
    return [expr {abs($slack) > 1e20 ? 1e6 : $slack}]
}

proc saving {from to} {
    return [expr {[::reclaim::master_leakage $from] - [::reclaim::master_leakage $to]}]
}

# The samples and shares that the package measures are recorded on their
# way out. A case can set zero_pair to read a share of 0 for that pair.
set zero_pair ""
rename ::reclaim::measure_step_shares ::reclaim::measure_step_shares_unspied
proc ::reclaim::measure_step_shares {samples} {
    incr ::spied_calls
    set shares [::reclaim::measure_step_shares_unspied $samples]
    if {$::zero_pair ne "" && [dict exists $shares $::zero_pair]} { dict set shares $::zero_pair 0.0 }
    set ::spied_samples $samples
    set ::spied_shares $shares
    return $shares
}

# candidates by instance
proc candidates {} {
    set ::spied_calls 0
    set ::spied_samples [dict create]
    set ::spied_shares [dict create]
    set found [dict create]
    foreach entry [::reclaim::vt_candidates] {
        dict set found [lindex $entry 0] $entry
    }
    if {$::spied_calls != 1} { ::unit::fail "vt_candidates measured shares $::spied_calls times, expected once" }
    return $found
}

proc cost_of {entry} {
    lassign $entry - - - saving ratio
    return [expr {$saving / $ratio}]
}

# The step's cost for the instance at its present master, from the share
# that the last call measured for its pair.
proc expected_cost {name pair} {
    if {![dict exists $::spied_shares $pair]} { error "no share measured for $pair" }
    set delay [::reclaim::instance_delay $name]
    return [expr {max(0.1, $delay * [dict get $::spied_shares $pair] * (1.0 + [::reclaim::setting derate]))}]
}

proc close_to {expected actual} {
    return [expr {abs($actual - $expected) <= 1e-6 * max(1.0, abs($expected))}]
}

# Instances that the candidate rules admit before the slack test, with
# their one-step pair.
proc eligible {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[::reclaim::protection $name] ne "" || [dict exists $::reclaim::repair_cells $name]} { continue }
        if {[dict exists $::reclaim::rejected $name] && [lindex [dict get $::reclaim::rejected $name] 0] ni {batch leaf}} { continue }
        set master [[$inst getMaster] getName]
        set higher [::reclaim::higher_flavours $master]
        if {![llength $higher] || [::reclaim::output_pin $inst] eq ""} { continue }
        if {[saving $master [lindex $higher 0]] <= 0} { continue }
        dict set found $name [list $master [lindex $higher 0]]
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

# Each scene starts from the main session's own slacks with the given setup
# WNS. The session's own WNS is negative, which leaves the Vt floor at the
# guard plus vt_min_slack.
proc start_with_wns {wns} {
    set start_accept [dict create]
    foreach scene {func_slow func_fast} {
        dict set start_accept $scene [dict create endpoints $::reclaim::start_main \
            summary [dict create setup_wns_ps $wns slew {} capacitance {}]]
    }
    set ::reclaim::start_accept $start_accept
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        set wns [read_start_session]
        set registers [dict create]
        foreach inst [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $inst] getName] 1 }
        start_with_wns $wns
        set floor [expr {[::reclaim::slack_floor] + [::reclaim::setting vt_min_slack]}]
        set start_masters [all_masters]
        set first [candidates]
        set first_samples $::spied_samples
        set first_shares $::spied_shares
        puts "[dict size $first] candidates, [dict size $first_shares] measured pairs, slack floor $floor ps"
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    start_with_wns $::wns
    set ::zero_pair ""
    set changed {}
    dict for {name master} [all_masters] {
        if {$master ne [dict get $::start_masters $name]} { lappend changed "$name is $master" }
    }
    if {[llength $changed]} { ::unit::fail "an earlier case left masters changed: [lrange $changed 0 4]" }
}

proc report {problems} {
    if {[llength $problems]} {
        ::unit::fail "[llength $problems] problems: [join [lrange $problems 0 4] {; }]"
    }
}

# one step

# Every candidate goes exactly one flavour up, although many SLVT cells
# could go to RVT.
::unit::test one_step_up {
    loaded
    set problems {}
    set below_two 0
    dict for {name entry} $::first {
        lassign $entry - from to
        set higher [::reclaim::higher_flavours $from]
        if {[llength $higher] == 2} { incr below_two }
        if {$to ne [lindex $higher 0] || [flavour_rank $to] != [flavour_rank $from] + 1} {
            lappend problems "$name goes from $from to $to"
        }
    }
    puts "candidates with two flavours above: $below_two"
    if {!$below_two} { lappend problems "no candidate has two flavours above it, so the case proves nothing" }
    report $problems
}

# shares

# One sample per pair, an instance of the pair's first master. Every sample
# is swapped up before any is read at its new master, and each share is its
# sample's worst arc delay after over before, less one, read with all the
# samples up.
::unit::test shares_measured_together {
    loaded
    set problems {}
    set pairs [dict create]
    dict for {name entry} $::first { dict set pairs [lrange $entry 1 2] 1 }
    foreach pair [dict keys $pairs] {
        if {![dict exists $::first_samples $pair]} { lappend problems "no sample for $pair" }
    }
    dict for {pair sample} $::first_samples {
        if {[master_of $sample] ne [lindex $pair 0]} { lappend problems "sample $sample of $pair is [master_of $sample]" }
    }

    set ::events {}
    rename ::reclaim::swap_master ::reclaim::swap_master_unspied
    rename ::reclaim::instance_delay ::reclaim::instance_delay_unspied
    proc ::reclaim::swap_master {name master} {
        lappend ::events [list swap $name]
        return [::reclaim::swap_master_unspied $name $master]
    }
    proc ::reclaim::instance_delay {name} {
        lappend ::events [list read $name [master_of $name]]
        return [::reclaim::instance_delay_unspied $name]
    }
    try {
        candidates
    } finally {
        rename ::reclaim::swap_master ""
        rename ::reclaim::instance_delay ""
        rename ::reclaim::swap_master_unspied ::reclaim::swap_master
        rename ::reclaim::instance_delay_unspied ::reclaim::instance_delay
    }

    # reads at the pair's second master, after the last swap up
    set samples [dict values $::spied_samples]
    set last_up -1
    set first_after -1
    set up 0
    foreach event $::events index [lsearch -all $::events *] {
        lassign $event kind name master
        if {$kind eq "swap" && $name in $samples && $up < [llength $samples]} {
            incr up
            set last_up $index
        }
        if {$kind eq "read" && $first_after < 0 && [dict exists $::spied_samples [list [dict get $::start_masters $name] $master]]} {
            set first_after $index
        }
    }
    if {$first_after < 0 || $first_after < $last_up} {
        lappend problems "a sample was read at its new master (event $first_after) before the last was swapped up (event $last_up)"
    }

    set low [dict create]
    set high [dict create]
    dict for {pair sample} $::spied_samples { dict set low $pair [::reclaim::instance_delay $sample] }
    dict for {pair sample} $::spied_samples { ::reclaim::swap_master $sample [lindex $pair 1] }
    dict for {pair sample} $::spied_samples { dict set high $pair [::reclaim::instance_delay $sample] }
    dict for {pair sample} $::spied_samples { ::reclaim::swap_master $sample [lindex $pair 0] }
    dict for {pair share} $::spied_shares {
        set was [dict get $low $pair]
        set now [dict get $high $pair]
        set expected [expr {$was > 0 ? max(0.0, $now / $was - 1.0) : 0.0}]
        if {![close_to $expected $share]} {
            lappend problems [format "%s: share %.6f, expected %.6f from %.3f to %.3f ps" $pair $share $expected $was $now]
        }
    }
    report $problems
}

# costs

# Every cost is the instance's own worst arc delay times its pair's share,
# derated. Two instances of one pair with different loads show it: their
# costs keep the ratio of their delays.
proc check_costs {found} {
    set problems {}
    dict for {name entry} $found {
        lassign $entry - from to saving ratio
        set cost [cost_of $entry]
        set expected [expected_cost $name [list $from $to]]
        if {![close_to $expected $cost]} {
            lappend problems [format "%s (%s): cost %.4f ps, expected %.4f ps" $name $from $cost $expected]
        }
        if {![close_to [saving $from $to] $saving]} { lappend problems "$name: saving $saving, expected [saving $from $to]" }
    }
    return $problems
}

::unit::test cost_follows_own_arc_delay {
    loaded
    set problems [check_costs $::first]

    set by_pair [dict create]
    dict for {name entry} $::first {
        if {[cost_of $entry] > 0.2} { dict lappend by_pair [lrange $entry 1 2] $name }
    }
    set example {}
    dict for {pair names} $by_pair {
        if {[llength $names] < 2} { continue }
        set delays [lsort -real -index 1 [lmap name $names {list $name [::reclaim::instance_delay $name]}]]
        lassign [lindex $delays 0] low low_delay
        lassign [lindex $delays end] high high_delay
        if {$high_delay >= 1.5 * $low_delay && ($example eq "" || [llength $names] > [lindex $example 0])} {
            set example [list [llength $names] $pair $low $low_delay $high $high_delay]
        }
    }
    if {$example eq ""} {
        lappend problems "no pair has two candidates whose delays differ by half"
    } else {
        lassign $example - pair low low_delay high high_delay
        set low_cost [cost_of [dict get $::first $low]]
        set high_cost [cost_of [dict get $::first $high]]
        puts [format "%s: %s %.3f ps costs %.3f ps, %s %.3f ps costs %.3f ps" $pair $low $low_delay $low_cost $high $high_delay $high_cost]
        if {![close_to [expr {$high_delay / $low_delay}] [expr {$high_cost / $low_cost}]]} {
            lappend problems [format "%s: cost ratio %.4f against delay ratio %.4f" $pair \
                [expr {$high_cost / $low_cost}] [expr {$high_delay / $low_delay}]]
        }
    }
    report $problems
}

::unit::test cost_follows_derate {
    loaded
    try {
        reclaim_set derate 0.2
        set found [candidates]
        set problems [check_costs $found]
    } finally {
        reclaim_set derate 0.05
    }
    set changed 0
    dict for {name entry} $found {
        if {[dict exists $::first $name] && [cost_of $entry] > 0.2 && ![close_to [cost_of [dict get $::first $name]] [cost_of $entry]]} {
            incr changed
        }
    }
    if {!$changed} { lappend problems "no cost moved with a derate of 0.2" }
    report $problems
}

# A share of zero leaves each candidate of the pair at the least cost.
::unit::test zero_share_costs_least {
    loaded
    set counts [dict create]
    dict for {name entry} $::first { dict incr counts [lrange $entry 1 2] }
    set pair [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set ::zero_pair $pair
    try {
        set found [candidates]
    } finally {
        set ::zero_pair ""
    }
    set problems {}
    set seen 0
    dict for {name entry} $found {
        if {[lrange $entry 1 2] ne $pair} { continue }
        incr seen
        if {![close_to 0.1 [cost_of $entry]]} { lappend problems "$name costs [cost_of $entry] ps with a share of 0" }
    }
    if {$seen != [dict get $counts $pair]} { lappend problems "$seen candidates of $pair, expected [dict get $counts $pair]" }
    report $problems
}

# slack against cost

# With the floor raised to the median candidate slack, every candidate's
# slack covers floor, vt_min_slack and cost, every instance whose slack
# covers them is a candidate, and the ranking follows saving per ps.
::unit::test slack_covers_cost {
    loaded
    set slacks [lsort -real [lmap name [dict keys $::first] {output_slack $name}]]
    set median [lindex $slacks [expr {[llength $slacks] / 2}]]
    set raised [expr {$median - [::reclaim::setting setup_guard] - [::reclaim::setting vt_min_slack]}]
    start_with_wns $raised
    set floor [expr {[::reclaim::slack_floor] + [::reclaim::setting vt_min_slack]}]
    set ordered [::reclaim::vt_candidates]
    set found [dict create]
    foreach entry $ordered { dict set found [lindex $entry 0] $entry }

    set problems {}
    set previous 1e30
    foreach entry $ordered {
        lassign $entry name - - - ratio
        if {$ratio > $previous + 1e-9} { lappend problems "$name ranked after a lower saving per ps" }
        set previous $ratio
    }
    set short 0
    dict for {name pair} [eligible] {
        set slack [output_slack $name]
        if {$slack < $floor} {
            if {[dict exists $found $name]} { lappend problems [format "%s: slack %.2f under the floor %.2f" $name $slack $floor] }
            continue
        }
        set cost [expected_cost $name $pair]
        set covered [expr {$slack >= $floor + $cost}]
        if {!$covered} { incr short }
        if {$covered != [dict exists $found $name]} {
            lappend problems [format "%s: slack %.2f against %.2f plus %.2f ps, candidate %d" $name $slack $floor $cost [dict exists $found $name]]
        }
    }
    puts [format "floor %.2f ps: %d candidates, %d instances over the floor but short of their cost" $floor [dict size $found] $short]
    if {!$short} { lappend problems "no instance is short of its cost, so the case proves nothing" }
    report $problems
}

# The share of each pair comes from one sample, and vt_min_slack is meant to
# cover its spread. Each candidate is swapped alone, and the derated delay
# that the step adds to its worst arc may exceed the cost by no more.
::unit::test min_slack_covers_share_spread {
    loaded
    set allowed [::reclaim::setting vt_min_slack]
    set derate [expr {1.0 + [::reclaim::setting derate]}]
    set over {}
    dict for {name entry} $::first {
        lassign $entry - from to
        set before [::reclaim::instance_delay $name]
        ::reclaim::swap_master $name $to
        set added [expr {([::reclaim::instance_delay $name] - $before) * $derate}]
        ::reclaim::swap_master $name $from
        set excess [expr {$added - [cost_of $entry]}]
        if {$excess > $allowed} { lappend over [list $name $from $to [cost_of $entry] $added $excess] }
    }
    set over [lsort -real -decreasing -index 5 $over]
    puts "[llength $over] of [dict size $::first] candidates add more than their cost plus $allowed ps"
    set pairs [dict create]
    foreach item $over { dict incr pairs [lrange $item 1 2] }
    dict for {pair count} $pairs { puts "  $count of $pair" }
    foreach item [lrange $over 0 4] {
        lassign $item name from to cost added excess
        puts [format "  %s %s to %s: cost %.2f ps, adds %.2f ps" $name $from $to $cost $added]
    }
    report [lmap item $over {
        lassign $item name from to cost added
        format "%s (%s to %s) costs %.2f ps but adds %.2f ps" $name $from $to $cost $added
    }]
}

# refusals

# Logic candidates of the lowest flavour with two flavours above and slack
# for four times their cost and 20 ps more, so that a first step leaves room
# for a second.
proc roomy_cells {count} {
    set found {}
    dict for {name entry} $::first {
        lassign $entry - from to
        if {[dict exists $::registers $name] || [flavour_rank $from] != 0 || [flavour_of $from 2] eq ""} { continue }
        if {[output_slack $name] < $::floor + 4.0 * [cost_of $entry] + 20.0} { continue }
        lappend found $name
        if {[llength $found] == $count} { return $found }
    }
    error "fewer than $count SLVT logic candidates have slack for four times their cost and 20 ps"
}

# A swap undone for a check takes the instance out of later passes. One
# undone with its batch is tried again at the same step.
::unit::test refused_not_candidate_again {
    loaded
    restore_all
    set cells [roomy_cells 6]
    set reasons {setup hold acceptance slew capacitance batch}
    set problems {}
    try {
        foreach name $cells reason $reasons {
            lassign [dict get $::first $name] - from to
            plant_swap $name $from $to 90
            ::reclaim::undo_swap $name $reason 0.50 func_slow
        }
        set found [candidates]
        foreach name $cells reason $reasons {
            lassign [dict get $::first $name] - from to
            if {[master_of $name] ne $from} { lappend problems "$name is [master_of $name] after its undo" }
            if {$reason eq "batch"} {
                if {![dict exists $found $name]} {
                    lappend problems "$name, undone with its batch, is no candidate"
                } elseif {[lindex [dict get $found $name] 2] ne $to} {
                    lappend problems "$name, undone with its batch, goes to [lindex [dict get $found $name] 2], expected $to"
                }
            } elseif {[dict exists $found $name]} {
                lappend problems "$name, refused for $reason, is a candidate again"
            }
        }
    } finally {
        restore_all
    }
    report $problems
}

# A first step that stays makes the instance a candidate for the next step,
# costed on its delay at the first step. When that second step is refused,
# the instance keeps its first step and is not tried again.
::unit::test second_step_in_later_pass {
    loaded
    restore_all
    lassign [roomy_cells 2] kept refused
    set problems {}
    try {
        foreach name [list $kept $refused] {
            lassign [dict get $::first $name] - from to
            plant_swap $name $from $to 89
        }
        set found [candidates]
        foreach name [list $kept $refused] {
            set middle [master_of $name]
            set top [flavour_of $middle 2]
            if {![dict exists $found $name]} {
                lappend problems "$name at $middle is no candidate for its second step"
                continue
            }
            lassign [dict get $found $name] - from to
            if {$from ne $middle || $to ne $top} { lappend problems "$name goes from $from to $to, expected $middle to $top" }
            set expected [expected_cost $name [list $middle $top]]
            if {![close_to $expected [cost_of [dict get $found $name]]]} {
                lappend problems [format "%s: second step costs %.4f ps, expected %.4f ps" $name [cost_of [dict get $found $name]] $expected]
            }
        }

        set middle [master_of $refused]
        plant_swap $refused $middle [flavour_of $middle 2] 90
        ::reclaim::undo_swap $refused setup 0.50 func_slow
        if {[master_of $refused] ne $middle} { lappend problems "$refused is [master_of $refused] after its second step was undone, expected $middle" }
        set found [candidates]
        if {[dict exists $found $refused]} { lappend problems "$refused, refused at its second step, is a candidate again" }
        if {![dict exists $found $kept]} { lappend problems "$kept is no longer a candidate" }
    } finally {
        restore_all
    }
    report $problems
}

# A register refused by the leaf rule is tried again at the same step.
::unit::test leaf_refusal_tried_again {
    loaded
    restore_all
    set name ""
    dict for {candidate entry} $::first {
        lassign $entry - from to
        if {[dict exists $::registers $candidate] && [output_slack $candidate] >= $::floor + 2.0 * [cost_of $entry]} {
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
