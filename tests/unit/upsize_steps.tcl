# Repair upsizes tried again with Vt steps down on the paths they broke

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]
source [file join $::unit::root tests unit lib net_signatures.tcl]
source [file join $::unit::root tests unit lib round_edits.tcl]
source [file join $::unit::root tests unit lib repair_rows.tcl]
source [file join $::unit::root tests unit lib stubs.tcl]
package require json

# One mode keeps the read short.
slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

set slow_scene func_slow
set fast_scene func_fast

# timing reads

proc setup_of {slacks pin} { return [lindex [dict get $slacks $pin] 0] }
proc hold_of {slacks pin} { return [lindex [dict get $slacks $pin] 1] }

proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [get_full_name [sta::find_pin [$iterm getName]]] }
    }
    return $pins
}

proc slow_slews {pins} {
    set found [::reclaim::scene_electrical_slacks slew $pins]
    return [lmap pin $pins {dict get $found $pin $::slow_scene}]
}

# Instances with a pin on the worst setup path to an endpoint. The pins are
# read before any instance, because a later query can free the path.
proc path_cells {pin} {
    set pins {}
    foreach end [find_timing_paths -to [sta::find_pin $pin] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        lappend pins {*}[[$end path] pins]
    }
    set cells {}
    foreach path_pin $pins {
        set inst [$path_pin instance]
        if {$inst eq "" || $inst eq "NULL"} { continue }
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "" || $db_inst eq "NULL"} { continue }
        if {[$db_inst getName] ni $cells} { lappend cells [$db_inst getName] }
    }
    return $cells
}

# Cells that can take one step down, {name master lower added_pw}, least
# leakage added first, as mending ranks the cells that this run did not raise.
proc step_choices {cells skip} {
    set choices {}
    foreach name $cells {
        if {$name in $skip || [::reclaim::protection $name] ne ""} { continue }
        set master [master_of $name]
        set lower [lindex [::reclaim::lower_flavours $master] 0]
        if {$lower eq ""} { continue }
        set added [expr {[::reclaim::liberty_leakage $lower] - [::reclaim::liberty_leakage $master]}]
        lappend choices [list $name $master $lower $added]
    }
    return [lsort -real -index 3 $choices]
}

# Same size and the same pin shapes
proc one_footprint {first second} {
    set shapes {}
    foreach name [list $first $second] {
        set master [[ord::get_db] findMaster $name]
        set pins {}
        foreach mterm [$master getMTerms] {
            set boxes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
            lappend pins [list [$mterm getName] [lsort $boxes]]
        }
        lappend shapes [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
    }
    return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

# Every instance on a net of the fan-in cone of an endpoint
proc cone_neighbours {pin} {
    set found [dict create]
    foreach inst [get_fanin -to [sta::find_pin $pin] -flat -only_cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "" || $db_inst eq "NULL"} { continue }
        dict set found [$db_inst getName] 1
        foreach net [signal_nets $db_inst] {
            foreach iterm [$net getITerms] { dict set found [[$iterm getInst] getName] 1 }
        }
    }
    return $found
}

# the case

# A plain buffer or inverter whose smallest larger size gains 0.2 ps of slew
# or more at a load, and breaks no slew or capacitance limit, but costs an
# endpoint fed through its input net between 0.02 and 1.5 ps of setup. The
# cheapest step on that endpoint's worst path, which must be the only one
# that cheap, breaks no limit either. For kind wins it wins back the loss
# with 0.05 ps to spare and lowers the hold of another endpoint by 0.05 ps
# or more. For kind short it falls 0.05 ps or more short of the loss.
proc pick_case {limit kind {skip ""}} {
    set tried 0
    foreach inst [[ord::get_db_block] getInsts] {
        set driver [$inst getName]
        if {$driver eq $skip || ![plain_cell $driver]} { continue }
        set master [[$inst getMaster] getName]
        if {![::reclaim::is_buffer_master $master] && ![::reclaim::is_inverter_master $master]} { continue }
        set size [lindex [::reclaim::larger_sizes $master] 0]
        set net [output_net $inst]
        set input [input_net $inst]
        if {$size eq "" || $net eq "" || $input eq ""} { continue }
        if {[::reclaim::net_is_protected [$net getName]] || [::reclaim::net_is_protected [$input getName]]} { continue }
        set loads [load_pins $net]
        if {![llength $loads] || [llength [load_pins $input]] < 2 || [llength [$net getBTerms]]} { continue }
        if {[incr tried] > $limit} { break }
        set found [driver_case $kind $driver $master $size [$net getName] $loads]
        if {[dict size $found]} {
            dict set found input [$input getName]
            return $found
        }
    }
    error "none of $tried drivers breaks setup by a fraction of a ps with the cheapest Vt step as kind $kind asks"
}

proc driver_case {kind driver master size net loads} {
    set electrical [::reclaim::electrical_slacks]
    set before [slow_slews $loads]
    ::reclaim::swap_master $driver $size
    try {
        if {[llength [::reclaim::electrical_damage $electrical [::reclaim::electrical_slacks]]]} { return {} }
        lassign [lindex [lsort -real -index 1 [lmap pin $loads slack $before {list $pin $slack}]] 0] pin base
        set gain [expr {[lindex [slow_slews [list $pin]] 0] - $base}]
        if {$gain < 0.2} { return {} }

        set sized [::reclaim::main_slacks]
        set endpoint ""
        set loss 0.0
        dict for {end slacks} $sized {
            set start [setup_of $::reclaim::start_main $end]
            set now [lindex $slacks 0]
            if {"inf" in [list $start $now] || [::reclaim::pin_instance $end] eq ""} { continue }
            if {$start - $now > max($loss, 0.02) && $start - $now < 1.5} {
                set endpoint $end
                set loss [expr {$start - $now}]
            }
        }
        if {$endpoint eq ""} { return {} }
        set choices [step_choices [path_cells $endpoint] [list $driver]]
        if {[llength $choices] < 2 || [lindex $choices 0 3] > [lindex $choices 1 3] - 1e-6} { return {} }
        lassign [lindex $choices 0] cell cell_master lower
        ::reclaim::swap_master $cell $lower
        try {
            set stepped [::reclaim::main_slacks]
            set won [expr {[setup_of $stepped $endpoint] - [setup_of $sized $endpoint]}]
            if {$kind eq "wins" ? $won < $loss + 0.05 : $won > $loss - 0.05} { return {} }
            if {[llength [::reclaim::electrical_damage $electrical [::reclaim::electrical_slacks]]]} { return {} }
            set trap [hold_trap $sized $stepped $endpoint]
            if {$kind eq "wins" && ![llength $trap]} { return {} }
        } finally {
            ::reclaim::swap_master $cell $cell_master
        }
        lassign $trap hold_pin hold_start
        return [dict create driver $driver master $master size $size net $net pin $pin base $base gain $gain \
            endpoint $endpoint loss $loss cell $cell cell_master $cell_master lower $lower won $won \
            hold_pin $hold_pin hold_start $hold_start]
    } finally {
        ::reclaim::swap_master $driver $master
    }
}

# The endpoint whose hold the step lowers most, by 0.05 ps or more, and the
# start hold slack that puts it as far above its floor (the hold guard)
# with the size applied as under it with the step too, {pin start}.
proc hold_trap {sized stepped skip} {
    set guard [::reclaim::setting hold_guard]
    set ranked {}
    dict for {pin slacks} $stepped {
        set now [lindex $slacks 1]
        set was [hold_of $sized $pin]
        if {$pin eq $skip || "inf" in [list $now $was [hold_of $::reclaim::start_main $pin]]} { continue }
        if {$was - $now >= 0.05} { lappend ranked [list $pin [expr {$was - $now}]] }
    }
    foreach item [lsort -real -decreasing -index 1 $ranked] {
        set pin [lindex $item 0]
        set start [expr {$guard + [hold_of $::reclaim::start_main $pin] - ([hold_of $sized $pin] + [hold_of $stepped $pin]) / 2.0}]
        if {$start >= $guard + 0.01} { return [list $pin $start] }
    }
    return {}
}

# The start acceptance gives the endpoint 10 ps of setup at the slow corner,
# the scene's WNS, so that its floor is its own start slack and any loss
# breaks it. Every other endpoint has 500 ps. With the hold trap, the hold
# endpoint starts at the fast corner just above its floor.
proc case_start {trapped} {
    dict with ::case {}
    set entries [list [list $::slow_scene $endpoint 0 10.0]]
    if {$trapped} { lappend entries [list $::fast_scene $hold_pin 1 $hold_start] }
    return [made_up_start [list $::slow_scene $::fast_scene] $entries]
}

proc target_key {} { return [list slew [dict get $::case pin]] }

# The slew violation is half the size's gain deep, so the size clears it.
proc case_targets {} {
    dict with ::case {}
    set ::reclaim::electrical_targets [dict create]
    set ::reclaim::repair_outcomes [dict create]
    set ::reclaim::repair_tries [dict create]
    return [dict create [target_key] [made_up_violation [target_key] $net $driver [expr {-$gain / 2.0}] $base $::slow_scene]]
}

proc size_edit {} {
    dict with ::case {}
    return [list resize $driver $master $size]
}

# Resizes of cells other than the driver and the routine downsizes
proc step_edits {edits} {
    set skip [concat [dict get $::case driver] [lmap edit $::routine {lindex $edit 1}]]
    return [lmap edit $edits {expr {[lindex $edit 0] eq "resize" && [lindex $edit 1] ni $skip ? $edit : [continue]}}]
}

# The case's row through repair_violations, with every master swap recorded
# as {instance master}. Returns edits, tries, round (the repair round's
# entries), swaps, changed (masters that differ afterwards) and moved
# (endpoints whose slacks differ afterwards).
proc run_row {trapped} {
    set ::reclaim::start_accept [case_start $trapped]
    set ::reclaim::swaps [dict create]
    set targets [case_targets]
    set before [::reclaim::main_slacks]
    set ::recorded {}
    with_procs {
        ::reclaim::swap_master {inst_name master_name} {
            lappend ::recorded [list $inst_name $master_name]
            ::reclaim::saved_swap_master $inst_name $master_name
        }
    } {
        set edits [::reclaim::repair_violations 51 $::routine $targets]
    }
    set moved {}
    dict for {pin slacks} [::reclaim::main_slacks] {
        foreach now $slacks was [dict get $before $pin] {
            if {$now ne $was && ("inf" in [list $now $was] || abs($now - $was) > 1e-6)} { lappend moved $pin }
        }
    }
    set tries [expr {[dict exists $::reclaim::repair_tries [target_key]] ? [dict get $::reclaim::repair_tries [target_key]] : {}}]
    puts "edits: $edits"
    puts "tries: $tries"
    puts "step swaps: [step_swaps [dict create swaps $::recorded]]"
    return [dict create edits $edits tries $tries round $::reclaim::repair_round swaps $::recorded \
        changed [changed_masters $::start_masters] moved [lsort -unique $moved]]
}

# The row of size_kept_with_steps, run once for the cases that build on it
proc stepped_row {} {
    if {![info exists ::stepped]} { set ::stepped [run_row 0] }
    return $::stepped
}

# Swaps of cells other than the driver and the routine downsizes
proc step_swaps {row} {
    set skip [concat [dict get $::case driver] [lmap edit $::routine {lindex $edit 1}]]
    return [lmap swap [dict get $row swaps] {expr {[lindex $swap 0] in $skip ? [continue] : $swap}}]
}

proc kept_resizes {tries} {
    return [lmap try $tries {expr {[lindex $try 3] eq "kept" && [lindex $try 0 0] in {upsize step} ? $try : [continue]}}]
}

proc report {problems} {
    if {[llength $problems]} { ::unit::fail "[llength $problems] problems: [join [lrange $problems 0 5] {; }]" }
}

# Downsizes that pay for the case's size, off the driver's nets and off
# every net of the endpoints' cones, so that the endpoints keep their slack.
proc case_routine {found} {
    set avoid [cone_neighbours [dict get $found endpoint]]
    if {[dict get $found hold_pin] ne ""} { set avoid [dict merge $avoid [cone_neighbours [dict get $found hold_pin]]] }
    set block [ord::get_db_block]
    foreach name {net input} {
        foreach iterm [[$block findNet [dict get $found $name]] getITerms] { dict set avoid [[$iterm getInst] getName] 1 }
    }
    return [freeing_edits [expr {[area_um2 [dict get $found size]] - [area_um2 [dict get $found master]]}] $avoid]
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        read_start_session
        read_registers
        set case [pick_case 300 wins]
        puts "case: $case"
        set routine [case_routine $case]
        puts "routine: $routine"
        set short [pick_case 300 short [dict get $case driver]]
        puts "short case: $short"
        set short_routine [case_routine $short]
        puts "short routine: $short_routine"
        set start_masters [all_masters]
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    start_loaded
    set ::reclaim::settings $::reclaim::defaults
    reclaim_set threads 2
}

# The size breaks setup at the endpoint, and is kept with steps down on the
# endpoint's worst path, the cheapest first, until the endpoint meets its
# floor again. Both are recorded under the row's tries, and the main
# session is left as it was.
::unit::test size_kept_with_steps {
    loaded
    dict with case {}
    set row [stepped_row]
    set edits [dict get $row edits]
    set tries [dict get $row tries]
    set steps [step_edits $edits]
    set problems {}
    if {[size_edit] ni $edits} { lappend problems "the repair edits '$edits' lack [size_edit]" }
    if {![llength $steps]} { lappend problems "no step in the repair edits '$edits'" }
    foreach step $steps {
        lassign $step - name from to
        if {$from ne [dict get $start_masters $name]} { lappend problems "step $step does not start from the master of $name" }
        if {![one_footprint $from $to]} { lappend problems "step $step changes the footprint" }
        if {$to ni [::reclaim::lower_flavours $from]} { lappend problems "step $step is no step down in Vt" }
    }

    # tries of the row
    set failed [lsearch -inline -exact -index 1 [lsearch -all -inline -index 3 $tries setup] $driver]
    set failed_at [lsearch -exact $tries $failed]
    set kept_at -1
    for {set index 0} {$index < [llength $tries]} {incr index} {
        lassign [lindex $tries $index] edit object figure outcome
        if {$edit eq [list upsize $size] && $object eq $driver && $outcome eq "kept"} { set kept_at $index }
    }
    if {$failed eq "" || [lindex $failed 0 0] ne "upsize"} { lappend problems "no try of $driver failed on setup: $tries" }
    if {$kept_at < 0} {
        lappend problems "no kept try names {upsize $size}: $tries"
    } else {
        set figure [lindex $tries $kept_at 2]
        if {![string is double -strict $figure] || $figure < 0} { lappend problems "the kept size has figure '$figure', expected the cleared slack" }
        if {$failed ne "" && $kept_at < $failed_at} { lappend problems "the kept size comes before its failed try" }
    }
    set step_tries [lsearch -all -inline -index 0 -glob $tries {step *}]
    if {[llength $step_tries] != [llength $steps]} { lappend problems "[llength $step_tries] step tries for [llength $steps] steps" }
    foreach step $steps {
        lassign $step - name from to
        set try [lsearch -inline -exact -index 1 $step_tries $name]
        if {[lindex $try 0] ne [list step $to] || [lindex $try 3] ne "kept"} { lappend problems "step $step is tried as '$try'" }
    }

    # Each step lies on the endpoint's worst path while the endpoint is
    # still under its floor, and the first is the cheapest there.
    set applied {}
    try {
        foreach edit [concat $routine [list [size_edit]]] {
            ::reclaim::swap_master [lindex $edit 1] [lindex $edit 3]
            lappend applied $edit
        }
        set main [setup_of $::reclaim::start_main $endpoint]
        set cheapest [lindex [step_choices [path_cells $endpoint] [concat $driver [lmap edit $routine {lindex $edit 1}]]] 0]
        if {[llength $steps]} {
            lassign [lindex $steps 0] - name from to
            set added [expr {[::reclaim::liberty_leakage $to] - [::reclaim::liberty_leakage $from]}]
            if {abs($added - [lindex $cheapest 3]) > 1e-6} {
                lappend problems "the first step $name adds $added pW, the cheapest on the path ([lindex $cheapest 0]) [lindex $cheapest 3] pW"
            }
        }
        foreach step $steps {
            lassign $step - name from to
            set now [lindex [::reclaim::pin_slacks $endpoint] 0]
            if {$now >= $main - 1e-6} { lappend problems "step $name taken with $endpoint at its floor ($now against $main)" }
            if {$name ni [path_cells $endpoint]} { lappend problems "step $name is off the worst path of $endpoint" }
            ::reclaim::swap_master $name $to
            lappend applied $step
        }
        set now [lindex [::reclaim::pin_slacks $endpoint] 0]
        if {$now < $main - 1e-6} { lappend problems "$endpoint ends at $now, under its floor at $main" }
    } finally {
        foreach edit [lreverse $applied] { ::reclaim::swap_master [lindex $edit 1] [lindex $edit 2] }
    }

    if {[llength [dict get $row changed]]} { lappend problems "the repair left [lrange [dict get $row changed] 0 4]" }
    if {[llength [dict get $row moved]]} { lappend problems "the repair left [llength [dict get $row moved]] endpoints moved" }
    report $problems
}

# no step wins the loss back

# The size is given back, no step stays, no size or step try is kept, and
# the main session is left as it was. A promotion may follow in the row.
proc given_back {row} {
    set problems {}
    set edits [dict get $row edits]
    if {[lsearch -exact -index 1 $edits [dict get $::case driver]] >= 0} { lappend problems "the repair edits '$edits' size the driver" }
    if {[llength [step_edits $edits]]} { lappend problems "steps left in the repair edits: [step_edits $edits]" }
    set kept [kept_resizes [dict get $row tries]]
    if {[llength $kept]} { lappend problems "kept tries: $kept" }
    set failed [lsearch -all -inline -index 3 [dict get $row tries] setup]
    if {[lsearch -exact -index 1 $failed [dict get $::case driver]] < 0} { lappend problems "no try of the driver failed on setup" }
    if {[llength [dict get $row changed]]} { lappend problems "the repair left [lrange [dict get $row changed] 0 4]" }
    if {[llength [dict get $row moved]]} { lappend problems "the repair left [llength [dict get $row moved]] endpoints moved" }
    return $problems
}

# Every cell on the endpoint's worst path is at its lowest usable flavour,
# because the flavours below are dont-use.
::unit::test size_given_back_at_lowest_flavour {
    loaded
    dict with case {}
    ::reclaim::swap_master $driver $size
    try {
        set cells [path_cells $endpoint]
    } finally {
        ::reclaim::swap_master $driver $master
    }
    set banned {}
    foreach name $cells { lappend banned {*}[::reclaim::lower_flavours [master_of $name]] }
    if {$size in $banned} { ::unit::fail "the size $size is a lower flavour of a path cell" }
    set dont_use $::reclaim::dont_use
    set ::reclaim::dont_use [concat $dont_use $banned]
    try {
        set row [run_row 0]
    } finally {
        set ::reclaim::dont_use $dont_use
    }
    set problems [given_back $row]
    if {[llength [step_swaps $row]]} { lappend problems "cells swapped with no flavour below: [step_swaps $row]" }
    report $problems
}

# With mend_limit 1 the one step tried, the cheapest, opens a hold miss
# and is taken back, so the size goes back with nothing applied.
::unit::test size_given_back_at_mend_limit {
    loaded
    dict with case {}
    reclaim_set mend_limit 1
    set row [run_row 1]
    set problems [given_back $row]
    set expected [list [list $cell $lower] [list $cell $cell_master]]
    if {[step_swaps $row] ne $expected} { lappend problems "step swaps '[step_swaps $row]', expected '$expected'" }
    report $problems
}

# In the second case the cheapest step falls short of the loss, so with
# mend_limit 1 the size goes back with that step, which was applied.
::unit::test size_given_back_with_step_short {
    loaded
    set kept [list $case $routine]
    set case $short
    set routine $short_routine
    try {
        reclaim_set mend_limit 1
        set row [run_row 0]
        set problems [given_back $row]
        dict with case {}
        set expected [list [list $cell $lower] [list $cell $cell_master]]
        if {[step_swaps $row] ne $expected} { lappend problems "step swaps '[step_swaps $row]', expected '$expected'" }
    } finally {
        lassign $kept case routine
    }
    report $problems
}

# The cheapest step opens a hold miss at the trapped endpoint. It is taken
# back before any other swap, never tried again, and the repair goes on
# with another cell of the path.
::unit::test hold_breaking_step_passed_over {
    loaded
    dict with case {}
    set row [run_row 1]
    set swaps [step_swaps $row]
    set problems {}
    set at [lsearch -exact $swaps [list $cell $lower]]
    if {$at < 0} {
        lappend problems "the cheapest step $cell to $lower was never tried: $swaps"
    } else {
        if {[lindex $swaps [expr {$at + 1}]] ne [list $cell $cell_master]} {
            lappend problems "the swap after $cell to $lower is '[lindex $swaps [expr {$at + 1}]]', not its way back"
        }
        set later [lrange $swaps [expr {$at + 2}] end]
        if {[lsearch -exact -index 0 $later $cell] >= 0} { lappend problems "$cell swapped again: $later" }
        set others [lmap swap $later {expr {[lindex $swap 1] in [::reclaim::lower_flavours [dict get $start_masters [lindex $swap 0]]] ? $swap : [continue]}}]
        if {![llength $others]} { lappend problems "no other step was tried after $cell: $later" }
    }
    if {[lsearch -exact -index 1 [dict get $row edits] $cell] >= 0} { lappend problems "$cell is among the repair edits" }
    if {[lsearch -exact -index 1 [dict get $row tries] $cell] >= 0} { lappend problems "$cell has a try" }
    if {[llength [dict get $row changed]]} { lappend problems "the repair left [lrange [dict get $row changed] 0 4]" }
    report $problems
}

# the size and its steps leave a round together

# The round of size_kept_with_steps with its tries, and every edit of the round
proc stepped_round {} {
    set row [stepped_row]
    if {![llength [step_edits [dict get $row edits]]]} { ::unit::fail "the repair kept no step to drop" }
    set ::reclaim::repair_round [dict get $row round]
    set ::reclaim::repair_tries [dict create [target_key] [dict get $row tries]]
    return [concat $::routine [dict get $row edits]]
}

proc without {edits gone} {
    return [lmap edit $edits {expr {$edit in $gone ? [continue] : $edit}}]
}

::unit::test whole_repairs_keep_size_with_steps {
    loaded
    set all [stepped_round]
    set problems {}
    set got [::reclaim::whole_repairs $all]
    if {$got ne $all} { lappend problems "the whole round came back as '$got'" }
    set got [::reclaim::whole_repairs [without $all [list [size_edit]]]]
    if {$got ne $routine} { lappend problems "without the size: '$got', expected the downsizes '$routine'" }
    foreach step [step_edits $all] {
        set got [::reclaim::whole_repairs [without $all [list $step]]]
        if {$got ne $routine} { lappend problems "without $step: '$got', expected the downsizes '$routine'" }
    }
    report $problems
}

::unit::test area_balance_drops_steps_with_size {
    loaded
    set all [stepped_round]
    set problems {}
    set got [::reclaim::balance_area $all]
    if {$got ne $all} { lappend problems "the paid round came back as '$got'" }

    # no downsize pays for the size
    set got [::reclaim::balance_area [without $all $routine]]
    if {[llength $got]} { lappend problems "with nothing freed, '$got' stays" }
    set outcome [lindex [lsearch -inline -exact -index 0 [dict get $::reclaim::repair_tries [target_key]] [list upsize [dict get $case size]]] 3]
    if {$outcome ne "area"} { lappend problems "the dropped size's try is '$outcome', not area" }

    stepped_round
    foreach step [step_edits $all] {
        set got [::reclaim::balance_area [without $all [list $step]]]
        if {$got ne $routine} { lappend problems "without $step: '$got', expected the downsizes '$routine'" }
    }
    report $problems
}

# Routes of route_round with no router: route N stops at the pins of the
# edits in entry N of stopped and finds the markers in entry N of markers.
set round_stubs {
    ::reclaim::held_nets {freed} { return {} }
    ::reclaim::reroute_child {base edits work tag {held ""}} {
        lappend ::routes [list $base $edits]
        return $work/$tag.odb
    }
    ::reclaim::reroute_result {work tag} {
        set index [expr {[llength $::routes] - 1}]
        return [dict create held 0 held_moved {} protected_compared 0 protected_changed {} \
            dropped [lindex $::stopped $index] fillers_back 0]
    }
    ::reclaim::read_markers {db_path work tag} {
        return [lindex $::markers [expr {[llength $::routes] - 1}]]
    }
}

proc routed {edits stopped markers} {
    set ::routes {}
    set ::stopped $stopped
    set ::markers $markers
    with_procs $::round_stubs {
        set routed [::reclaim::route_round base.odb $edits [::unit::scratch route] round {}]
    }
    return $routed
}

# A new marker on the driver's output net blames the size, and the next
# pass takes back the size and its steps.
::unit::test marker_pass_drops_steps_with_size {
    loaded
    set all [stepped_round]
    set marker [list {Metal Spacing} M2 "(1.0000, 1.0000) - (1.0500, 1.0500)" [list [dict get $case net]]]
    set routed [routed $all {} [list [list $marker] {}]]
    set problems {}
    if {[dict get $routed edits] ne $routine} { lappend problems "the round keeps '[dict get $routed edits]', expected the downsizes" }
    set gone [concat [list [size_edit]] [step_edits $all]]
    if {[lsort [dict get $routed dropped]] ne [lsort $gone]} { lappend problems "dropped '[dict get $routed dropped]', expected '$gone'" }
    set back [lsort [lmap edit $gone {lassign $edit kind name from to; list $kind $name $to $from}]]
    if {[llength $::routes] != 2 || [lsort [lindex $::routes 1 1]] ne $back} {
        lappend problems "the second route takes '[lindex $::routes 1 1]', expected '$back'"
    }
    report $problems
}

# The router stops at a pin beside the sized driver and takes the size back,
# so its steps leave the round as well.
::unit::test pin_stop_drops_steps_with_size {
    loaded
    set all [stepped_round]
    set routed [routed $all [list [list [size_edit]]] [list {}]]
    if {[dict get $routed edits] ne $routine} {
        ::unit::fail "after the router took back [size_edit], the round keeps '[dict get $routed edits]', expected the downsizes '$routine'"
    }
}

# steps in the round

::unit::test step_frees_no_net {
    loaded
    set all [stepped_round]
    set problems {}
    foreach step [step_edits $all] {
        set freed [::reclaim::freed_nets [list $step]]
        if {[dict size $freed]} { lappend problems "$step frees [dict keys $freed]" }
    }
    set freed [dict keys [::reclaim::freed_nets [list [size_edit]]]]
    foreach name [list [dict get $case net] [dict get $case input]] {
        if {$name ni $freed} { lappend problems "the size frees '$freed', not $name" }
    }
    report $problems
}

::unit::test step_kind {
    loaded
    set all [stepped_round]
    set problems {}
    foreach step [step_edits $all] {
        if {[::reclaim::resize_kind $step] ne "step"} { lappend problems "$step is a [::reclaim::resize_kind $step]" }
    }
    if {[::reclaim::resize_kind [size_edit]] ne "upsize"} { lappend problems "the size is a [::reclaim::resize_kind [size_edit]]" }
    foreach edit $routine {
        if {[::reclaim::resize_kind $edit] ne "downsize"} { lappend problems "$edit is a [::reclaim::resize_kind $edit]" }
    }
    report $problems
}

# A marker on the stepped cell, on no net or on the cell's own output net,
# blames no step, while a resize of the same cell there is blamed.
::unit::test marker_never_blames_step {
    loaded
    set step [lindex [step_edits [stepped_round]] 0]
    set inst [[ord::get_db_block] findInst [lindex $step 1]]
    lassign [::reclaim::inst_box $inst] x0 y0 x1 y1
    set box [list $x0 $y0 [expr {$x0 + [::reclaim::site_width] / 5}] [expr {$y0 + [::reclaim::site_width] / 5}]]
    set resize [resize_edit $inst]
    if {![llength $resize]} { set resize [list resize [$inst getName] [lindex $step 2] [lindex [::reclaim::larger_sizes [lindex $step 2]] 0]] }
    set problems {}
    foreach nets [list {} [list [[output_net $inst] getName]]] {
        set marker [checker_marker $box $nets]
        set blamed [::reclaim::marker_edits $marker [::reclaim::freed_nets [list $step]] [list $step]]
        if {[llength $blamed]} { lappend problems "a marker on nets '$nets' at [$inst getName] blames '$blamed'" }
        set blamed [::reclaim::marker_edits $marker [::reclaim::freed_nets [list $resize]] [list $resize]]
        if {$blamed ne [list $resize]} { lappend problems "a marker on nets '$nets' at [$inst getName] blames '$blamed', not $resize" }
    }
    report $problems
}

# The round's child gets each step as a swap and every other edit as it is.
::unit::test child_gets_step_as_swap {
    loaded
    set all [stepped_round]
    set work [::unit::scratch child]
    with_procs {
        ::reclaim::run_children {script jobs threads {timeout ""}} {}
        ::reclaim::note_steps {tag steps} {}
    } {
        ::reclaim::reroute_child base.odb $all $work round [list [dict get $case net]]
    }
    set path [file join $work round.reroute.job]
    if {![file exists $path]} { ::unit::fail "the round wrote no job file" }
    set job [lindex [::unit::read_text $path] 2]
    set steps [step_edits $all]
    set expected [lmap edit $all {expr {$edit in $steps ? [lreplace $edit 0 0 swap] : $edit}}]
    ::unit::equal $expected [dict get $job edits] "edits of the job"
}

# A round of the cheapest step alone, routed by the child on four threads.
# The checkpoint has the step's master, and every wire of the cell's nets
# is as it was.
::unit::test child_swaps_step_and_keeps_wires {
    loaded
    dict with case {}
    set work [::unit::scratch reroute]
    set base [file join $work base.odb]
    file copy [::unit::start_file 6_final.odb] $base
    reclaim_set threads 4
    reclaim_set reroute_timeout 540
    set started [clock seconds]
    set checkpoint [::reclaim::reroute_child $base [list [list resize $cell $cell_master $lower]] $work round \
        [dict keys $::reclaim::protected_nets]]
    set child [::reclaim::reroute_result $work round]
    puts "round: [expr {[clock seconds] - $started}] s, child result $child"
    if {![file exists $checkpoint]} { ::unit::fail "the round wrote no checkpoint" }

    set script [file join $work master.tcl]
    ::unit::write_text $script [join [list [list read_db $checkpoint] [list set name $cell] \
        {puts "master [[[[ord::get_db_block] findInst $name] getMaster] getName]"}] "\n"]
    set output [exec openroad -no_init -no_splash -exit $script 2>@1]
    if {![regexp -line {^master (\S+)$} $output -> now]} { ::unit::fail "no master of $cell on the checkpoint" }
    ::unit::equal $lower $now "master of $cell on the checkpoint"

    set before [signatures_of $base $work base]
    set after [signatures_of $checkpoint $work checkpoint]
    set nets [lmap net [signal_nets [[ord::get_db_block] findInst $cell]] {$net getName}]
    set moved [moved_nets $before $after $nets]
    puts "[llength [moved_nets $before $after [dict keys $before]]] of [dict size $before] nets moved in all"
    if {[llength $moved]} { ::unit::fail "the step moved the wires of [join $moved {, }]" }
}

# replay

proc replay {args} {
    namespace eval ::reclaim::replay $args
}

proc replay_state {no_edits} {
    set ::reclaim::replay::no_edits $no_edits
    set ::reclaim::replay::skipped_masters [dict create]
    set ::reclaim::replay::batch_edits {}
    if {$::reclaim::replay::expected eq ""} { replay reclaim_fingerprint [::reclaim::fingerprint] }
}

# Without edits a step adds nothing to route, and a later line that expects
# the stepped master passes, while a size still routes its nets again. The
# footprint batch is left open, because its end would route the round.
::unit::test no_edit_replay_skips_step {
    loaded
    dict with case {}
    replay_state 1
    replay reclaim_batch 7 footprint
    replay reclaim_resize $cell $cell_master $lower
    ::unit::equal {} $::reclaim::replay::batch_edits "edits after the step"
    ::unit::equal $cell_master [master_of $cell] "master after the step"
    replay reclaim_resize $driver $master $size
    ::unit::equal [list [list resize $driver $master $master]] $::reclaim::replay::batch_edits "edits after the size"
    replay reclaim_batch 8 vt
    replay reclaim_swap $cell $lower $cell_master
    ::unit::equal $cell_master [master_of $cell] "master after a later swap"
}

::unit::test replay_resizes_step {
    loaded
    dict with case {}
    replay_state 0
    replay reclaim_batch 7 footprint
    replay reclaim_resize $cell $cell_master $lower
    ::unit::equal [list [list resize $cell $cell_master $lower]] $::reclaim::replay::batch_edits "edits after the step"
}

# summary

# A step down costs leakage, so its saving is negative.
proc step_saving_uw {steps} {
    set saved 0.0
    foreach step $steps {
        lassign $step - name from to
        set saved [expr {$saved + ([::reclaim::liberty_leakage $from] - [::reclaim::liberty_leakage $to]) * 1e-6}]
    }
    return $saved
}

::unit::test kind_savings_counts_steps {
    loaded
    set all [stepped_round]
    set steps [step_edits $all]
    set kept $::reclaim::footprint_edits
    set swaps $::reclaim::swaps
    set ::reclaim::footprint_edits $all
    set ::reclaim::swaps [dict create]
    try {
        set saved [::reclaim::kind_savings]
        set counts [lmap kind {step upsize downsize} {::reclaim::footprint_count $kind}]
    } finally {
        set ::reclaim::footprint_edits $kept
        set ::reclaim::swaps $swaps
    }
    set expected [step_saving_uw $steps]
    ::unit::true {$expected < 0} "the steps save $expected uW"
    ::unit::near $expected [dict get $saved repair_steps] 1e-12 "repair_steps saving"
    ::unit::near [step_saving_uw [list [size_edit]]] [dict get $saved upsizes] 1e-12 "upsizes saving"
    ::unit::near [step_saving_uw $routine] [dict get $saved downsizes] 1e-12 "downsizes saving"
    ::unit::equal [list [llength $steps] 1 [llength $routine]] $counts "steps, upsizes and downsizes counted"
}

# A run whose every step but the footprint phase is a stub, and whose
# round keeps the case's edits, writes the steps into summary.json.
set run_stubs {
    ::reclaim::read_inputs {db_path work} {}
    ::reclaim::check_start_spefs {db_path work} {}
    ::reclaim::fingerprint {} { return 0 }
    ::reclaim::find_protected {} {}
    ::reclaim::accept_scenes {db_path spefs work_dir tag} { return $::summary_start }
    ::reclaim::mend_start_violations {batch} { return 0 }
    ::reclaim::vt_phase {first_batch} { return $first_batch }
    ::reclaim::write_db {path} { ::unit::write_text $path "" }
    ::reclaim::screening_error {result} {}
    ::reclaim::judge {start result rerouted} { return {} }
    ::reclaim::footprint_phase {first_batch work base current} {
        set ::reclaim::footprint_edits $::summary_edits
        return [list $base $current [list [list $first_batch footprint [llength $::summary_edits] 1 1.0]]]
    }
    ::reclaim::run_children {script jobs threads {timeout ""}} {}
    ::reclaim::write_reasons {path} { set ::reclaim::buffers_not_considered 0 }
}

::unit::test summary_counts_steps {
    loaded
    set all [stepped_round]
    set steps [step_edits $all]
    set ::summary_edits $all
    set ::summary_start [case_start 0]
    foreach scene [dict keys $::summary_start] {
        dict set ::summary_start $scene summary leakage_logic_uw 1.0
        dict set ::summary_start $scene summary leakage_physical_uw 1.0
    }
    set saved [dict create]
    foreach name {start_accept start_main footprint_edits swaps change_batches rounds} {
        dict set saved $name [set ::reclaim::$name]
    }
    set had_electrical [info exists ::reclaim::start_electrical]
    set out [::unit::scratch summary]
    try {
        set ::reclaim::footprint_edits {}
        set ::reclaim::swaps [dict create]
        set ::reclaim::rounds {}
        with_procs $::run_stubs {
            ::reclaim::run_body [::unit::start_file 6_final.odb] $out [::unit::scratch summary_work]
        }
    } finally {
        dict for {name value} $saved { set ::reclaim::$name $value }
        if {!$had_electrical} { unset -nocomplain ::reclaim::start_electrical }
    }
    set path [file join $out summary.json]
    if {![file exists $path]} { ::unit::fail "the run wrote no summary.json" }
    set summary [json::json2dict [::unit::read_text $path]]
    set problems {}
    foreach {key count} [list repair_steps [llength $steps] upsizes 1 downsizes [llength $routine]] {
        if {![dict exists $summary edits $key] || [dict get $summary edits $key] ne $count} {
            lappend problems "edits.$key is '[expr {[dict exists $summary edits $key] ? [dict get $summary edits $key] : {missing}}]', expected $count"
        }
    }
    set expected [step_saving_uw $steps]
    if {![dict exists $summary leakage_saved_uw repair_steps]} {
        lappend problems "leakage_saved_uw has no repair_steps"
    } elseif {abs([dict get $summary leakage_saved_uw repair_steps] - $expected) > 1e-6} {
        lappend problems "leakage_saved_uw.repair_steps is [dict get $summary leakage_saved_uw repair_steps], expected $expected"
    }
    report $problems
}

::unit::finish
