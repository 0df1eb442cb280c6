# Undo rules of the Vt phase on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]
source [file join $::unit::root tests unit lib stubs.tcl]

# One mode keeps the read short, and neither rule depends on the mode count.
slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

# The next flavour is found by ASAP7 names, which only the test relies on. A
# step of 1 is a higher Vt and -1 a lower one.
proc flavour_partner {master step} {
    if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} { return "" }
    set order {SL L R}
    set index [expr {[lsearch $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set name $base[lindex $order $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    return $name
}

# pin names to database terminals
proc db_iterm {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin in {"" NULL} || [$pin is_top_level_port]} { return NULL }
    set iterm [sta::sta_to_db_pin $pin]
    return [expr {$iterm eq "" ? "NULL" : $iterm}]
}

proc instance_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

proc net_loads {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend names [[$iterm getInst] getName] }
    }
    return $names
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# unprotected logic cells with a partner
proc swappable {name step} {
    if {[::reclaim::protection $name] ne "" || [dict exists $::registers $name]} { return "" }
    return [flavour_partner [master_of $name] $step]
}

proc pin_slack {iterm delay} {
    set slack [get_property [sta::find_pin [$iterm getName]] slack_$delay]
    return [expr {abs($slack) > 1e20 ? 1e6 : $slack}]
}

# wide setup and hold slack on every output
proc far_from_critical {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        if {[pin_slack $iterm max] < 100.0 || [pin_slack $iterm min] < 20.0} { return 0 }
    }
    return 1
}

# The worst setup path to an endpoint, with the launch clock leaf. Path
# objects do not outlive the next timing query, so each one's pins are taken
# at once.
proc worst_path {pin_name} {
    set worst {}
    foreach end [find_timing_paths -to [sta::find_pin $pin_name] -path_delay max \
            -group_path_count 1 -endpoint_path_count 1] {
        set slack [$end slack]
        set pins [[$end path] pins]
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $pins] }
    }
    if {![llength $worst]} { return {} }
    set cells [dict create]
    set nets [dict create]
    set launch_clock ""
    foreach pin [lindex $worst 1] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} { continue }
        if {[$pin is_top_level_port]} { continue }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm in {"" NULL} || [$iterm getNet] eq "NULL"} { continue }
        if {[sta::is_clock $pin]} {
            if {[dict exists $::registers [[$iterm getInst] getName]]} { set launch_clock [$iterm getNet] }
            continue
        }
        dict set cells [[$iterm getInst] getName] 1
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    return [dict create cells [dict keys $cells] nets [dict values $nets] launch_clock $launch_clock]
}

# fan-in cone back to registers, macros and ports
proc fanin_cone {pin_name} {
    set cells [dict create]
    set nets [dict create]
    set queue [list [[db_iterm $pin_name] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} { continue }
        dict set nets [$net getName] $net
        set driver [driver_of $net]
        if {$driver eq ""} { continue }
        set name [$driver getName]
        dict set cells $name 1
        if {[dict exists $::registers $name] || [[$driver getMaster] isBlock]} { continue }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    return [dict create cells $cells nets [dict values $nets]]
}

proc loads_of_nets {nets} {
    set found [dict create]
    foreach net $nets {
        foreach name [net_loads $net] { dict set found $name 1 }
    }
    return $found
}

# a cell clear of every given instance
proc unrelated_cell {avoid} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $avoid $name] || [$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
        set target [swappable $name 1]
        if {$target eq ""} { continue }
        set near 0
        foreach net [instance_nets $inst] {
            foreach other [concat [net_loads $net] [expr {[driver_of $net] eq "" ? {} : [[driver_of $net] getName]}]] {
                if {[dict exists $avoid $other]} { set near 1 }
            }
        }
        if {!$near && [far_from_critical $inst]} { return [list $name [master_of $name] $target] }
    }
    return {}
}

# path cells, a sibling load and a clock-leaf neighbour
proc screening_case {} {
    set endpoints {}
    dict for {pin slacks} $::reclaim::start_main {
        set setup [lindex $slacks 0]
        if {$setup eq "inf" || $setup < 0} { continue }
        set iterm [db_iterm $pin]
        if {$iterm eq "NULL" || ![dict exists $::registers [[$iterm getInst] getName]]} { continue }
        lappend endpoints [list $pin $setup]
    }
    foreach entry [lsort -real -index 1 $endpoints] {
        set pin [lindex $entry 0]
        set path [worst_path $pin]
        if {![dict size $path] || [dict get $path launch_clock] eq ""} { continue }
        set on_path [dict create]
        foreach name [dict get $path cells] { dict set on_path $name 1 }

        set path_swaps {}
        foreach name [dict get $path cells] {
            set target [swappable $name 1]
            if {$target ne ""} { lappend path_swaps [list $name [master_of $name] $target] }
        }
        if {[llength $path_swaps] < 2} { continue }
        set path_swaps [lrange $path_swaps 0 2]

        set sibling {}
        foreach net [dict get $path nets] {
            foreach name [net_loads $net] {
                if {[dict exists $on_path $name] || [llength $sibling]} { continue }
                foreach step {1 -1} {
                    set target [swappable $name $step]
                    if {$target ne "" && ![llength $sibling]} { set sibling [list $name [master_of $name] $target] }
                }
            }
        }
        if {![llength $sibling]} { continue }

        set neighbour {}
        foreach name [net_loads [dict get $path launch_clock]] {
            if {[dict exists $on_path $name] || ![dict exists $::registers $name] || [llength $neighbour]} { continue }
            if {[::reclaim::protection $name] ne ""} { continue }
            foreach step {1 -1} {
                set target [flavour_partner [master_of $name] $step]
                if {$target ne "" && ![llength $neighbour]} { set neighbour [list $name [master_of $name] $target] }
            }
        }
        if {![llength $neighbour]} { continue }

        set undo_set [loads_of_nets [concat [dict get $path nets] [list [dict get $path launch_clock]]]]
        foreach name [dict get $path cells] { dict set undo_set $name 1 }
        set outside [unrelated_cell $undo_set]
        if {![llength $outside]} { continue }
        return [dict create endpoint $pin path $path_swaps sibling $sibling neighbour $neighbour outside $outside]
    }
    error "no endpoint in the start has a worst path with two swappable cells, a sibling load and a clock-leaf neighbour"
}

# cone cells and a load outside the cone
proc acceptance_case {avoid_pin} {
    dict for {pin slacks} $::reclaim::start_main {
        if {$pin eq $avoid_pin} { continue }
        set iterm [db_iterm $pin]
        if {$iterm eq "NULL" || ![dict exists $::registers [[$iterm getInst] getName]]} { continue }
        set cone [fanin_cone $pin]
        set in_cone [dict get $cone cells]
        set cone_swaps {}
        foreach name [dict keys $in_cone] {
            set target [swappable $name 1]
            if {$target ne ""} { lappend cone_swaps [list $name [master_of $name] $target] }
            if {[llength $cone_swaps] == 2} { break }
        }
        if {[llength $cone_swaps] < 2} { continue }
        set loads [loads_of_nets [dict get $cone nets]]
        set load {}
        foreach name [dict keys $loads] {
            if {[dict exists $in_cone $name] || [llength $load]} { continue }
            set target [swappable $name 1]
            if {$target ne ""} { set load [list $name [master_of $name] $target] }
        }
        if {![llength $load]} { continue }
        set outside [unrelated_cell [dict merge $in_cone $loads]]
        if {![llength $outside]} { continue }
        return [dict create endpoint $pin cone $cone_swaps load $load outside $outside]
    }
    error "no endpoint in the start has a cone with two swappable cells and a swappable load outside it"
}

# swaps through the package's own bookkeeping
proc plant_swap {entry saving batch} {
    lassign $entry name from to
    ::reclaim::swap_master $name $to
    dict set ::reclaim::swaps $name [dict create from $from to $to saving $saving batch $batch]
}

proc check_undone {entries what} {
    set problems {}
    foreach entry $entries {
        lassign $entry name from to
        if {[dict exists $::reclaim::swaps $name]} { lappend problems "$what $name is still listed as swapped" }
        if {[master_of $name] ne $from} { lappend problems "$what $name is [master_of $name], expected $from" }
    }
    return $problems
}

proc check_kept {entries what} {
    set problems {}
    foreach entry $entries {
        lassign $entry name from to
        if {![dict exists $::reclaim::swaps $name]} { lappend problems "$what $name was undone" }
        if {[master_of $name] ne $to} { lappend problems "$what $name is [master_of $name], expected $to" }
    }
    return $problems
}

proc restore_all {} {
    ::reclaim::undo_all_swaps test
}

# setup slack of an endpoint with some cells swapped for a moment
proc slack_with {pin_name entries} {
    foreach entry $entries { ::reclaim::swap_master [lindex $entry 0] [lindex $entry 2] }
    set slack [lindex [::reclaim::pin_slacks $pin_name] 0]
    foreach entry $entries { ::reclaim::swap_master [lindex $entry 0] [lindex $entry 1] }
    return $slack
}

# The stopping case is one path swap that costs the endpoint slack and three
# up-swaps of sibling loads that give it slack back, since the higher flavour
# has the lighter input pin. Undoing the path swap alone mends the endpoint.
proc stopping_case {pin_name path_swaps} {
    set base [lindex [::reclaim::pin_slacks $pin_name] 0]
    set worst {}
    foreach entry $path_swaps {
        set loss [expr {$base - [slack_with $pin_name [list $entry]]}]
        if {![llength $worst] || $loss > [lindex $worst 1]} { set worst [list $entry $loss] }
    }
    lassign $worst hurting loss
    if {$loss < 1.0} { error "no path swap costs $pin_name 1 ps or more" }

    set path [worst_path $pin_name]
    set on_path [dict create]
    foreach name [dict get $path cells] { dict set on_path $name 1 }
    set helping {}
    foreach net [dict get $path nets] {
        foreach name [net_loads $net] {
            if {[llength $helping] == 3 || [dict exists $on_path $name]} { continue }
            if {[lsearch -exact -index 0 $helping $name] >= 0} { continue }
            set target [swappable $name 1]
            if {$target eq "" || ![far_from_critical [[ord::get_db_block] findInst $name]]} { continue }
            set entry [list $name [master_of $name] $target]
            if {[slack_with $pin_name [list $entry]] >= $base} { lappend helping $entry }
        }
    }
    if {[llength $helping] < 3} { error "fewer than three sibling loads of $pin_name give slack back when raised" }
    if {[slack_with $pin_name $helping] < $base} { error "the sibling swaps of $pin_name together cost it slack" }
    if {[slack_with $pin_name [concat [list $hurting] $helping]] > $base - 0.01} {
        error "the sibling swaps of $pin_name give back all that [lindex $hurting 0] costs"
    }
    return [dict create hurting $hurting helping $helping]
}

# An SLVT cell with LVT and RVT partners on the worst path to an endpoint, and
# a far cell for a second swap. Both stay clear of the cone of the endpoint
# given, whose floor is its start slack.
proc two_step_case {avoid_pin} {
    set avoid [dict create]
    foreach name [::reclaim::fanin_instances $avoid_pin] { dict set avoid $name 1 }
    set endpoints {}
    dict for {pin slacks} $::reclaim::start_main {
        set setup [lindex $slacks 0]
        if {$pin eq $avoid_pin || $setup eq "inf" || $setup < 100.0} { continue }
        set iterm [db_iterm $pin]
        if {$iterm eq "NULL" || ![dict exists $::registers [[$iterm getInst] getName]]} { continue }
        lappend endpoints [list $pin $setup]
    }
    foreach entry [lsort -real -index 1 $endpoints] {
        set pin [lindex $entry 0]
        set path [worst_path $pin]
        if {![dict size $path]} { continue }
        foreach name [dict get $path cells] {
            if {[dict exists $avoid $name] || ![string match *_SL [master_of $name]]} { continue }
            set first [swappable $name 1]
            if {$first eq ""} { continue }
            set second [flavour_partner $first 1]
            if {$second eq "" || ![far_from_critical [[ord::get_db_block] findInst $name]]} { continue }
            set other [unrelated_cell [dict merge $avoid [dict create $name 1]]]
            if {![llength $other]} { continue }
            return [dict create name $name start [master_of $name] first $first second $second \
                endpoint $pin other $other]
        }
    }
    error "no endpoint with 100 ps of setup slack has an SLVT cell with LVT and RVT partners on its worst path"
}

proc two_step {} {
    if {![info exists ::two_step]} {
        set ::two_step [two_step_case [dict get $::screening endpoint]]
        puts "two-step case: $::two_step"
    }
    return $::two_step
}

proc step_candidate {name from to} {
    set saving [expr {[::reclaim::master_leakage $from] - [::reclaim::master_leakage $to]}]
    return [list $name $from $to $saving 1.0]
}

# one step in a batch of its own, which screening must keep
proc kept_step {name from to batch} {
    ::reclaim::vt_batch $batch [list [step_candidate $name $from $to]]
    if {![dict exists $::reclaim::swaps $name] || [master_of $name] ne $to} {
        ::unit::fail "batch $batch did not keep $name at $to, it is [master_of $name]"
    }
}

proc check_entry {name from to batch} {
    if {![dict exists $::reclaim::swaps $name]} { return [list "$name is no longer listed as swapped"] }
    set problems {}
    set entry [dict get $::reclaim::swaps $name]
    foreach key {from to batch} {
        if {[dict get $entry $key] ne [set $key]} {
            lappend problems "$name lists $key [dict get $entry $key], expected [set $key]"
        }
    }
    return $problems
}

proc undo_reason {name} {
    if {![dict exists $::reclaim::rejected $name]} { return none }
    return [lindex [dict get $::reclaim::rejected $name] 0]
}

# back to the start masters, however many steps are listed
proc restore_start {starts} {
    foreach {name master} $starts {
        dict unset ::reclaim::swaps $name
        dict unset ::reclaim::rejected $name
        if {[master_of $name] ne $master} { ::reclaim::swap_master $name $master }
    }
}

set setup_error ""
set screening ""
set acceptance ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        set wns [read_start_session]
        set registers [dict create]
        foreach inst [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $inst] getName] 1 }

        # start acceptance
        # Each scene starts from the main session's slacks, except that the
        # chosen endpoint is put 3 ps above zero in func_slow. Its floor there
        # is its start slack, so any loss on it is a failure.
        set summary [dict create setup_wns_ps $wns slew {} capacitance {}]
        set ::reclaim::start_accept [dict create]
        foreach scene {func_slow func_fast} {
            dict set ::reclaim::start_accept $scene [dict create endpoints $::reclaim::start_main summary $summary]
        }
        set screening [screening_case]
        puts "screening case: $screening"
        set endpoint [dict get $screening endpoint]
        dict set ::reclaim::start_accept func_slow endpoints $endpoint \
            [lreplace [dict get $::reclaim::start_main $endpoint] 0 0 3.0]
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
}

# screening

# The search reaches the path cells, the sibling load and the clock-leaf
# neighbour, and undoes them largest estimated loss first until the endpoint
# passes. The outside swap stays.
::unit::test screening_undoes_path_and_its_loads {
    loaded
    set batch 1
    set candidates {}
    set saving 10.0
    foreach entry [dict get $screening path] {
        lassign $entry name from to
        lappend candidates [list $name $from $to $saving]
        set saving [expr {$saving + 1.0}]
    }
    foreach {key saving} {sibling 1.0 neighbour 1.5 outside 0.1} {
        lassign [dict get $screening $key] name from to
        lappend candidates [list $name $from $to $saving]
    }
    set endpoint [dict get $screening endpoint]
    foreach candidate $candidates {
        lassign $candidate name from to saving
        plant_swap [list $name $from $to] $saving $batch
    }
    set failures [::reclaim::screen_endpoint $endpoint [::reclaim::pin_slacks $endpoint]]
    set roles [::reclaim::path_roles $endpoint setup]
    set order [::reclaim::largest_change_first $roles setup $batch]
    restore_all
    ::reclaim::vt_batch $batch $candidates

    set problems {}
    if {![llength $failures]} { lappend problems "the batch did not fail the endpoint" }
    foreach key {sibling neighbour} {
        set name [lindex [dict get $screening $key] 0]
        if {$name ni $order} { lappend problems "$key $name is not in the search" }
    }
    foreach entry [dict get $screening path] {
        if {[lindex $entry 0] ni $order} { lappend problems "path cell [lindex $entry 0] is not in the search" }
    }
    if {[lindex [dict get $screening outside] 0] in $order} { lappend problems "the outside cell is in the search" }

    # What the endpoint's search undid is the head of the ranking. A register
    # that the leaf rule refused first is no part of it.
    set ranked {}
    set undone {}
    foreach name $order {
        if {[undo_reason $name] eq "leaf"} { continue }
        lappend ranked $name
        if {![dict exists $::reclaim::swaps $name]} { lappend undone $name }
    }
    if {$undone ne [lrange $ranked 0 [expr {[llength $undone] - 1}]]} {
        lappend problems "undone $undone is not the head of the ranking $ranked"
    }
    if {![llength $undone]} { lappend problems "nothing was undone" }
    if {[llength [::reclaim::screen_endpoint $endpoint [::reclaim::pin_slacks $endpoint]]]} {
        lappend problems "the endpoint still fails"
    }
    lappend problems {*}[check_kept [list [dict get $screening outside]] "outside cell"]
    restore_all
    if {[llength $problems]} {
        ::unit::fail "endpoint $endpoint: [join $problems {; }]"
    }
}

# A path cell's estimated loss is its arc delay times the share that its
# step added, so a path cell goes before a load, and for hold after it.
::unit::test ranking_puts_path_cells_first {
    loaded
    set batch 4
    set endpoint [dict get $screening endpoint]
    foreach entry [dict get $screening path] { plant_swap $entry 10.0 $batch }
    plant_swap [dict get $screening sibling] 0.1 $batch
    set roles [::reclaim::path_roles $endpoint setup]
    set setup_order [::reclaim::largest_change_first $roles setup $batch]
    set hold_order [::reclaim::largest_change_first $roles hold $batch]
    restore_all
    set sibling [lindex [dict get $screening sibling] 0]
    set problems {}
    foreach entry [dict get $screening path] {
        set name [lindex $entry 0]
        if {[llength [dict get $roles $name]] != 3} { continue }
        if {[lsearch $setup_order $name] > [lsearch $setup_order $sibling]} {
            lappend problems "setup: path cell $name after the sibling load in $setup_order"
        }
        if {[lsearch $hold_order $name] < [lsearch $hold_order $sibling]} {
            lappend problems "hold: path cell $name before the sibling load in $hold_order"
        }
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

# Undoing stops once the endpoint passes, so the dearer sibling swaps stay.
# The endpoint's start slack is set so that the batch misses the floor by
# 0.1 ps at most. A larger miss can exceed the path swap's estimated loss,
# which leaves out the slew its step adds downstream, and the next swap is
# then undone before the first check, as the grouping rule allows.
::unit::test screening_stops_once_passing {
    loaded
    restore_all
    set endpoint [dict get $screening endpoint]
    set case [stopping_case $endpoint [dict get $screening path]]
    puts "stopping case: $case"
    lassign [dict get $case hurting] name from to
    set candidates [list [list $name $from $to 1.0]]
    set saving 2.0
    foreach entry [dict get $case helping] {
        lassign $entry name from to
        lappend candidates [list $name $from $to $saving]
        set saving [expr {$saving + 1.0}]
    }

    set change [expr {[slack_with $endpoint [concat [list [dict get $case hurting]] [dict get $case helping]]]
        - [lindex [dict get $::reclaim::start_main $endpoint] 0]}]
    set wns [dict get $::reclaim::start_accept func_slow summary setup_wns_ps]
    set start [expr {max($wns, 0.0) + [::reclaim::setting setup_guard] - 0.1 - $change}]
    set saved [dict get $::reclaim::start_accept func_slow endpoints $endpoint]
    try {
        dict set ::reclaim::start_accept func_slow endpoints $endpoint [lreplace $saved 0 0 $start]
        ::reclaim::vt_batch 3 $candidates
        set problems [check_undone [list [dict get $case hurting]] "path cell"]
        lappend problems {*}[check_kept [dict get $case helping] "sibling load"]
        set failures [::reclaim::screen_endpoint $endpoint [::reclaim::pin_slacks $endpoint]]
        if {[llength $failures]} { lappend problems "the endpoint still fails: $failures" }
    } finally {
        dict set ::reclaim::start_accept func_slow endpoints $endpoint $saved
        restore_all
    }
    if {[llength $problems]} { ::unit::fail "endpoint $endpoint: [join $problems {; }]" }
}

# acceptance

::unit::test acceptance_undoes_cone_and_its_loads {
    loaded
    restore_all
    set acceptance [acceptance_case [dict get $screening endpoint]]
    set endpoint [dict get $acceptance endpoint]
    puts "acceptance case: $acceptance"
    set batch 2
    foreach entry [dict get $acceptance cone] { plant_swap $entry 10.0 $batch }
    plant_swap [dict get $acceptance load] 5.0 $batch
    plant_swap [dict get $acceptance outside] 1.0 $batch

    # failures as judge returns them for a setup loss at the endpoint
    set summary [dict create setup_wns_ps 10.0 area_um2 1000.0 slew {} capacitance {}]
    set start [dict create func_slow [dict create endpoints [dict create $endpoint {40.0 20.0}] summary $summary]]
    set result [dict create func_slow [dict create endpoints [dict create $endpoint {2.0 20.0}] summary $summary]]
    set failures [::reclaim::judge $start $result 0]
    if {![dict exists $failures func_slow]} { ::unit::fail "judge found no failure: $failures" }

    ::reclaim::undo_for_failures $failures

    set problems [check_undone [dict get $acceptance cone] "cone cell"]
    lappend problems {*}[check_undone [list [dict get $acceptance load]] "load of a cone net"]
    lappend problems {*}[check_kept [list [dict get $acceptance outside]] "outside cell"]
    restore_all
    if {[llength $problems]} { ::unit::fail "endpoint $endpoint: [join $problems {; }]" }
}

# second steps

::unit::test second_step_undo_keeps_first {
    loaded
    restore_all
    set case [two_step]
    dict with case {}
    set saved_main [dict get $::reclaim::start_main $endpoint]
    set saved_accept [dict get $::reclaim::start_accept func_slow endpoints $endpoint]
    try {
        kept_step $name $start $first 4

        # Screening of the next batch counts from here, and any setup loss
        # at the endpoint fails, so the second step has to be undone.
        dict set ::reclaim::start_main $endpoint [::reclaim::pin_slacks $endpoint]
        dict set ::reclaim::start_accept func_slow endpoints $endpoint [lreplace $saved_accept 0 0 3.0]
        ::reclaim::vt_batch 5 [list [step_candidate $name $first $second]]

        set problems {}
        if {[undo_reason $name] ne "setup"} { lappend problems "$name was not undone by screening" }
        if {[master_of $name] ne $first} { lappend problems "$name is [master_of $name], expected $first" }
        lappend problems {*}[check_entry $name $start $first 4]
    } finally {
        dict set ::reclaim::start_main $endpoint $saved_main
        dict set ::reclaim::start_accept func_slow endpoints $endpoint $saved_accept
        restore_start [list $name $start]
    }
    if {[llength $problems]} { ::unit::fail "endpoint $endpoint: [join $problems {; }]" }
}

::unit::test whole_batch_undo_keeps_earlier_batches {
    loaded
    restore_all
    set case [two_step]
    dict with case {}
    lassign $other other_name other_start other_target
    set endpoint [dict get $screening endpoint]
    set saved_main [dict get $::reclaim::start_main $endpoint]
    try {
        kept_step $name $start $first 6

        # The screening endpoint now reads -1 ps, under any floor of a start
        # slack of 3 ps, whatever the batch does. Neither swap is in its cone,
        # so the batch cannot be mended and is undone whole. The batch's own
        # baseline is made clean, so that the miss counts as the batch's.
        dict set ::reclaim::start_main $endpoint [lreplace $saved_main 0 0 [expr {[lindex $saved_main 0] + 4.0}]]
        set ::baseline_taken 0
        with_procs {
            ::reclaim::screen_all {} {
                if {!$::baseline_taken} { set ::baseline_taken 1; return {} }
                return [::reclaim::saved_screen_all]
            }
        } {
            ::reclaim::vt_batch 7 [list [step_candidate $name $first $second] \
                [step_candidate $other_name $other_start $other_target]]
        }

        set problems {}
        foreach cell [list $name $other_name] {
            if {[undo_reason $cell] ne "batch"} { lappend problems "$cell was not undone with the batch" }
        }
        if {[master_of $name] ne $first} { lappend problems "$name is [master_of $name], expected $first" }
        lappend problems {*}[check_entry $name $start $first 6]
        lappend problems {*}[check_undone [list $other] "cell of the later batch"]
    } finally {
        dict set ::reclaim::start_main $endpoint $saved_main
        restore_start [list $name $start $other_name $other_start]
    }
    if {[llength $problems]} { ::unit::fail [join $problems {; }] }
}

# The same endpoint under its floor before the batch, which the batch does
# not move, leaves the batch as it is.
::unit::test earlier_miss_keeps_batch {
    loaded
    restore_all
    set case [two_step]
    dict with case {}
    lassign $other other_name other_start other_target
    set endpoint [dict get $screening endpoint]
    set saved_main [dict get $::reclaim::start_main $endpoint]
    try {
        kept_step $name $start $first 10
        dict set ::reclaim::start_main $endpoint [lreplace $saved_main 0 0 [expr {[lindex $saved_main 0] + 4.0}]]
        ::reclaim::vt_batch 11 [list [step_candidate $other_name $other_start $other_target]]
        set problems {}
        if {[undo_reason $other_name] ne "none"} { lappend problems "$other_name was undone ([undo_reason $other_name])" }
        if {[master_of $other_name] ne $other_target} { lappend problems "$other_name is [master_of $other_name], expected $other_target" }
    } finally {
        dict set ::reclaim::start_main $endpoint $saved_main
        restore_start [list $name $start $other_name $other_start]
    }
    if {[llength $problems]} { ::unit::fail [join $problems {; }] }
}

::unit::test full_undo_reaches_start {
    loaded
    restore_all
    set case [two_step]
    dict with case {}
    try {
        kept_step $name $start $first 8
        kept_step $name $first $second 9
        ::reclaim::undo_all_swaps acceptance

        set problems {}
        if {[dict size $::reclaim::swaps]} { lappend problems "still listed: [dict keys $::reclaim::swaps]" }
        if {[master_of $name] ne $start} { lappend problems "$name is [master_of $name], expected $start" }
    } finally {
        restore_start [list $name $start]
    }
    if {[llength $problems]} { ::unit::fail [join $problems {; }] }
}

::unit::finish
