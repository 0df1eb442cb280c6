# Driver sizes of a slew repair, probed before screening, on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]
source [file join $::unit::root tests unit lib repair_rows.tcl]

# The slew violations are made up in the start acceptance. Each size moves
# the main session's slew slack at the pins, and the acceptance figures are
# set so that about half the larger sizes clear them.
slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

set slow_scene func_slow
set fast_scene func_fast

proc pin_name {iterm} {
    return [get_full_name [sta::find_pin [$iterm getName]]]
}

proc slew_slack {pin} {
    return [dict get [::reclaim::scene_electrical_slacks slew [list $pin]] $pin $::slow_scene]
}

proc slew_slacks {pins} {
    set found [::reclaim::scene_electrical_slacks slew $pins]
    return [lmap pin $pins {dict get $found $pin $::slow_scene}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc net_has_violation {net} {
    set violators [::reclaim::electrical_slacks]
    foreach iterm [$net getITerms] {
        set pin [pin_name $iterm]
        foreach kind {slew capacitance} {
            if {[dict exists $violators $kind $pin]} { return 1 }
        }
    }
    return 0
}

# A depth that falls in a gap of 0.2 ps or more between the given figures,
# near the middle, so that rounding cannot move a size across it, or empty.
proc depth_in_gap {figures} {
    set sorted [lsort -real -decreasing $figures]
    set middle [expr {[llength $sorted] / 2}]
    foreach index [list $middle [expr {$middle - 1}] [expr {$middle + 1}]] {
        if {$index < 1 || $index + 1 >= [llength $sorted]} { continue }
        set high [lindex $sorted $index]
        set low [lindex $sorted [expr {$index + 1}]]
        if {$high - $low >= 0.2 && $low > 0} { return [expr {($high + $low) / 2.0}] }
    }
    return ""
}

# A single-input logic driver with four or more larger sizes, three loads or
# more, 50 ps of setup slack on its pins and no violation on its input net.
# The case's pin is the load with the least slew slack and its second pin
# the next. The threshold falls in a gap between the pin's gains, and the
# net's threshold in a gap between the worse of the two pins' gains when the
# second pin's violation is 1 ps deeper.
proc pick_case {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![plain_cell $name]} { continue }
        set master [[$inst getMaster] getName]
        if {![::reclaim::is_buffer_master $master] && ![string match INV* $master]} { continue }
        set larger [::reclaim::larger_sizes $master]
        if {[llength $larger] < 4} { continue }
        set output [::reclaim::output_pin $inst]
        if {$output eq ""} { continue }
        set net [sta::sta_to_db_net [$output net]]
        if {[::reclaim::net_is_protected [$net getName]]} { continue }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [pin_name $iterm] }
        }
        if {[llength $loads] < 3 || [worst_setup $inst] < 50.0} { continue }
        set upstream [input_net $inst]
        if {$upstream eq "" || [::reclaim::net_is_protected [$upstream getName]] || [net_has_violation $upstream]} { continue }

        set ranked [lsort -real -index 1 [lmap load $loads slack [slew_slacks $loads] {list $load $slack}]]
        lassign [lindex $ranked 0] pin base
        lassign [lindex $ranked 1] second second_base
        set gains {}
        set second_gains {}
        foreach size $larger {
            ::reclaim::swap_master $name $size
            lassign [slew_slacks [list $pin $second]] now second_now
            lappend gains [expr {$now - $base}]
            lappend second_gains [expr {$second_now - $second_base}]
        }
        ::reclaim::swap_master $name $master
        set threshold [depth_in_gap $gains]
        set net_threshold [depth_in_gap [lmap gain $gains other $second_gains {expr {min($gain, $other - 1.0)}}]]
        if {$threshold ne "" && $net_threshold ne ""} {
            return [dict create driver $name master $master net [$net getName] pin $pin base $base \
                second $second second_base $second_base sizes $larger gains $gains second_gains $second_gains \
                threshold $threshold net_threshold $net_threshold]
        }
    }
    error "no logic driver with four larger sizes has a gap of 0.2 ps between the slew gains of its sizes, alone and with a second pin"
}

# The probe figure of each size: the pin's predicted slack, or with a
# second violation the worse of the two.
proc net_figures {depth {second_depth ""}} {
    dict with ::case {}
    set figures [dict create]
    foreach size $sizes gain $gains other $second_gains {
        set figure [expr {$gain - $depth}]
        if {$second_depth ne ""} { set figure [expr {min($figure, $other - $second_depth)}] }
        dict set figures $size $figure
    }
    return $figures
}

# sizes that clear, smallest first, then the rest by the figure they reach
proc expected_order {{depth ""} {figures ""}} {
    dict with ::case {}
    if {$depth ne ""} { set threshold $depth }
    if {$figures eq ""} {
        foreach size $sizes gain $gains { dict set figures $size [expr {$gain - $threshold}] }
    }
    set clearing {}
    set short {}
    dict for {size figure} $figures {
        if {$figure >= 0} {
            lappend clearing [list $size [area_um2 $size]]
        } else {
            lappend short [list $size $figure]
        }
    }
    return [concat [lmap item [lsort -real -index 1 $clearing] {lindex $item 0}] \
        [lmap item [lsort -real -decreasing -index 1 $short] {lindex $item 0}]]
}

# Downsizes of plain cells off the driver's nets that free at least the
# given area.
proc case_freeing_edits {area} {
    dict with ::case {}
    set block [ord::get_db_block]
    set avoid [dict create]
    foreach net [list [$block findNet $net] [input_net [$block findInst $driver]]] {
        foreach iterm [$net getITerms] { dict set avoid [[$iterm getInst] getName] 1 }
    }
    return [freeing_edits $area $avoid]
}

proc target_key {} { return [list slew [dict get $::case pin]] }
proc second_key {} { return [list slew [dict get $::case second]] }

# The made-up violations, at acceptance and in the main session's
# bookkeeping: the case's pin, and with second_depth the second pin too.
proc plant {{depth ""} {second_depth ""}} {
    dict with ::case {}
    if {$depth eq ""} { set depth $threshold }
    set ::reclaim::electrical_targets [dict create]
    set ::reclaim::repair_outcomes [dict create]
    set ::reclaim::repair_tries [dict create]
    set targets [dict create]
    set entries [list [target_key] $depth $base]
    if {$second_depth ne ""} { lappend entries [second_key] $second_depth $second_base }
    foreach {key violation main} $entries {
        dict set targets $key [made_up_violation $key $net $driver [expr {-$violation}] $main $::slow_scene]
    }
    return $targets
}

proc tries {{key ""}} {
    if {$key eq ""} { set key [target_key] }
    if {![dict exists $::reclaim::repair_tries $key]} { return {} }
    return [dict get $::reclaim::repair_tries $key]
}

# Each larger size probed once under the row's own violation, named in the
# try's edit, with the figure the given dict holds for it.
proc check_probes {figures} {
    dict with ::case {}
    set problems {}
    set named {}
    foreach try [tries] {
        lassign $try edit object figure outcome
        if {$outcome ne "probed"} { continue }
        lassign $edit kind size
        if {$kind ne "probe" || [llength $edit] != 2 || $object ne $driver} {
            lappend problems "try '$try' is not a probe of $driver that names a size"
            continue
        }
        lappend named $size
        if {![dict exists $figures $size]} {
            lappend problems "probe of $size, which is no larger size of $master"
        } elseif {abs($figure - [dict get $figures $size]) > 0.011} {
            lappend problems [format "probe of %s reads %s, expected %.2f" $size $figure [dict get $figures $size]]
        }
    }
    if {[lsort $named] ne [lsort $sizes]} { lappend problems "probed '$named', expected each of '$sizes' once" }
    return $problems
}

# screened sizes, in order
rename ::reclaim::screen_upsize ::reclaim::screen_upsize_unspied
proc ::reclaim::screen_upsize {inst_name to_master batch} {
    lappend ::screened $to_master
    return [::reclaim::screen_upsize_unspied $inst_name $to_master $batch]
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        ::reclaim::read_inputs [::unit::start_file 6_final.odb] [::unit::scratch read]
        ::reclaim::find_protected
        reclaim_set threads 2
        read_registers
        set ::reclaim::start_main [::reclaim::main_slacks]
        set case [pick_case]
        puts "probe case: $case"
        puts "expected screening order: [expected_order]"

        # Setup WNS is set to 0 at an endpoint off the driver's fan-out and
        # fan-in, so that every other setup floor is 1 ps.
        set near [dict create]
        set driver_pin [::reclaim::output_pin [[ord::get_db_block] findInst [dict get $case driver]]]
        foreach pin [get_fanout -from $driver_pin -endpoints_only -flat] { dict set near [get_full_name $pin] 1 }
        foreach pin [get_fanout -from [get_fanin -to $driver_pin -startpoints_only -flat] -endpoints_only -flat] {
            dict set near [get_full_name $pin] 1
        }
        set critical ""
        dict for {pin slacks} $::reclaim::start_main {
            if {![dict exists $near $pin] && [lindex $slacks 0] ne "inf"} { set critical $pin; break }
        }
        if {$critical eq ""} { error "every endpoint is near the driver" }
        set ::reclaim::start_accept [made_up_start [list $slow_scene $fast_scene] [list [list $slow_scene $critical 0 0.0]]]
        set start_masters [all_masters]
    } message]} {
        set setup_error $message
    }
}

proc loaded {} { start_loaded }

proc report {problems} {
    if {[llength $problems]} { ::unit::fail "[llength $problems] problems: [join [lrange $problems 0 5] {; }]" }
}

# Each larger size is probed once, with the predicted slack at that size as
# its figure, and the driver keeps its master.
::unit::test probes_every_larger_size {
    loaded
    dict with case {}
    set targets [plant]
    set edits [::reclaim::upsize_candidates $pin slew]
    set group [list [target_key] [lindex [dict get $targets [target_key]] 0]]
    set order [::reclaim::probe_sizes [target_key] $group $edits 0.0]
    set changed [changed_masters $start_masters]

    set problems {}
    if {[llength $changed]} { lappend problems "probing left [join [lrange $changed 0 4] {, }]" }
    set listed [lmap edit $edits {lindex $edit 3}]
    if {[lsort $listed] ne [lsort $sizes]} { lappend problems "the row lists '$listed', expected every larger size '$sizes'" }
    if {[llength [tries]] != [llength $sizes]} { lappend problems "[llength [tries]] tries for [llength $sizes] sizes" }
    lappend problems {*}[check_probes [net_figures $threshold]]
    set screened [lmap edit $order {lindex $edit 3}]
    if {$screened ne [expected_order]} { lappend problems "probe order '$screened', expected '[expected_order]'" }
    report $problems
}

# net grouping

# With two violations on the driver's net, each size is probed on the worse
# of the two, whichever pin that is, and the row's own violation records
# the probes.
::unit::test probe_reads_worst_of_net {
    loaded
    dict with case {}
    set problems {}
    foreach {depth second_depth} [list $net_threshold [expr {$net_threshold + 1.0}] \
            [expr {$net_threshold + 1.0}] $net_threshold] {
        set targets [plant $depth $second_depth]
        set group [dict get [::reclaim::targets_by_net $targets] $net]
        set expected [dict map {key target} $targets {lindex $target 0}]
        if {[lsort -stride 2 $group] ne [lsort -stride 2 $expected]} {
            lappend problems "the net's group is '$group', expected both violations with their start figures"
        }
        set edits [::reclaim::upsize_candidates $pin slew]
        set order [::reclaim::probe_sizes [target_key] $group $edits 0.0]
        set figures [net_figures $depth $second_depth]
        set deeper [expr {$second_depth > $depth ? "second pin" : "case pin"}]
        foreach problem [check_probes $figures] { lappend problems "$deeper 1 ps deeper: $problem" }
        if {[llength [tries [second_key]]]} { lappend problems "the second violation has tries of its own: [tries [second_key]]" }
        set screened [lmap edit $order {lindex $edit 3}]
        if {$screened ne [expected_order "" $figures]} {
            lappend problems "probe order '$screened', expected '[expected_order "" $figures]'"
        }
    }
    set changed [changed_masters $start_masters]
    if {[llength $changed]} { lappend problems "probing left [join [lrange $changed 0 4] {, }]" }
    report $problems
}

# The first row keeps a size that clears both pins, and the second row finds
# the driver repaired and records it as shared, with no probe or screening
# of its own.
::unit::test second_row_of_net_shared {
    loaded
    dict with case {}
    set depth $net_threshold
    set second_depth [expr {$net_threshold + 1.0}]
    set targets [plant $depth $second_depth]
    set figures [net_figures $depth $second_depth]
    set growth [tcl::mathfunc::max {*}[lmap size $sizes {expr {[area_um2 $size] - [area_um2 $master]}}]]
    set routine [case_freeing_edits $growth]
    set ::screened {}
    set edits [::reclaim::repair_violations 44 $routine $targets]
    set changed [changed_masters $start_masters]
    puts "screened: $::screened"
    puts "first row: [tries]"
    puts "second row: [tries [second_key]]"

    set problems {}
    if {[llength $changed]} { lappend problems "the repair left [join [lrange $changed 0 4] {, }]" }
    set expected [expected_order "" $figures]
    if {$::screened ne [lrange $expected 0 [expr {[llength $::screened] - 1}]]} {
        lappend problems "screened '$::screened', not the head of '$expected'"
    }
    set kept [lsearch -all -inline -index 3 [tries] kept]
    set kept_size [lindex $::screened end]
    if {[llength $kept] != 1 || [lindex $kept 0 0] ne "upsize"} {
        lappend problems "the first row kept '$kept', expected one upsize"
    } elseif {[dict get $figures $kept_size] < 0} {
        lappend problems [format "the kept size %s leaves the net at %.2f ps" $kept_size [dict get $figures $kept_size]]
    }
    if {[list resize $driver $master $kept_size] ni $edits} { lappend problems "the round's edits '$edits' lack $driver to $kept_size" }
    set second [tries [second_key]]
    set outcomes [lsort -unique [lmap try $second {lindex $try 3}]]
    if {$outcomes ne "shared" || [lsearch -exact -index 1 $second $driver] < 0} {
        lappend problems "the second row holds '$second', expected the driver recorded as shared and nothing else"
    }
    report $problems
}

# With no area freed every size is refused for area, so the whole row is
# screened, in the probe order, after the probes.
::unit::test row_screened_in_probe_order {
    loaded
    dict with case {}
    set targets [plant]
    set ::screened {}
    ::reclaim::repair_violations 41 {} $targets
    set changed [changed_masters $start_masters]

    set problems {}
    if {[llength $changed]} { lappend problems "the repair left [join [lrange $changed 0 4] {, }]" }
    if {$::screened ne [expected_order]} { lappend problems "screened '$::screened', expected '[expected_order]'" }
    set outcomes [lmap try [tries] {lindex $try 3}]
    set probes [llength $sizes]
    if {[lrange $outcomes 0 [expr {$probes - 1}]] ne [lrepeat $probes probed]} {
        lappend problems "the row does not open with $probes probes: $outcomes"
    }
    foreach try [lrange [tries] $probes end] size [expected_order] {
        lassign $try edit object figure outcome
        if {$edit eq "promote"} { continue }
        set growth [expr {[area_um2 $size] - [area_um2 $master]}]
        if {$outcome ne "area" || abs($figure - $growth) > 1e-3} {
            lappend problems "try '$try' for $size is not refused for its $growth um2"
        }
    }
    report $problems
}

# With area freed by the round, the first size that passes screening is
# the row's last resize.
::unit::test first_kept_ends_row {
    loaded
    dict with case {}
    set targets [plant]
    set growth [tcl::mathfunc::max {*}[lmap size $sizes {expr {[area_um2 $size] - [area_um2 $master]}}]]
    set routine [case_freeing_edits $growth]
    set ::screened {}
    set edits [::reclaim::repair_violations 42 $routine $targets]
    set changed [changed_masters $start_masters]
    puts "screened: $::screened"
    puts "tries: [tries]"

    set problems {}
    if {[llength $changed]} { lappend problems "the repair left [join [lrange $changed 0 4] {, }]" }
    set resizes [lsearch -all -inline -index 0 [lrange [tries] [llength $sizes] end] upsize]
    set kept [lsearch -all -index 3 $resizes kept]
    if {![llength $kept]} {
        lappend problems "no size was kept: $resizes"
    } elseif {[lindex $kept 0] != [llength $resizes] - 1} {
        lappend problems "screening went on after a kept size: $resizes"
    }
    set first [lindex $::screened [expr {[llength $::screened] - 1}]]
    if {$::screened ne [lrange [expected_order] 0 [expr {[llength $::screened] - 1}]]} {
        lappend problems "screened '$::screened', not the head of '[expected_order]'"
    }
    if {[list resize $driver $master $first] ni $edits} { lappend problems "the round's edits '$edits' lack $driver to $first" }
    set figure [lindex $resizes end 2]
    if {[llength $kept] && $figure < 0} { lappend problems "the kept size leaves the figure at $figure" }
    report $problems
}

# For a violation 5 ps deeper than any size reaches, the best size passes
# screening and ends the row without clearing it, and promotion follows.
::unit::test kept_size_ends_row_short_of_clearing {
    loaded
    dict with case {}
    set depth [expr {[tcl::mathfunc::max {*}$gains] + 5.0}]
    set targets [plant $depth]
    set growth [tcl::mathfunc::max {*}[lmap size $sizes {expr {[area_um2 $size] - [area_um2 $master]}}]]
    set routine [case_freeing_edits $growth]
    set ::screened {}
    ::reclaim::repair_violations 43 $routine $targets
    set changed [changed_masters $start_masters]
    puts "screened: $::screened"
    puts "tries: [tries]"

    set problems {}
    if {[llength $changed]} { lappend problems "the repair left [join [lrange $changed 0 4] {, }]" }
    set rest [lrange [tries] [llength $sizes] end]
    set resizes [lsearch -all -inline -index 0 $rest upsize]
    set kept [lsearch -all -index 3 $resizes kept]
    if {![llength $kept]} {
        lappend problems "no size was kept: $resizes"
    } elseif {[lindex $kept 0] != [llength $resizes] - 1} {
        lappend problems "screening went on after a kept size: $resizes"
    }
    if {$::screened ne [lrange [expected_order $depth] 0 [expr {[llength $::screened] - 1}]]} {
        lappend problems "screened '$::screened', not the head of '[expected_order $depth]'"
    }
    if {[lindex $rest end 0] ne "promote" || [lindex $rest end 3] ne "kept"} {
        lappend problems "the row does not end with a kept promotion: $rest"
    }
    report $problems
}

::unit::finish
