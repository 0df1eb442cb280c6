# Mending a failed reroute round by Vt steps, on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

# One mode keeps the read and the start acceptance short.
slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

# The cases are built on registers that keep their Vt, so that a step on a
# register reads as a fault.
reclaim_set swap_registers 0

proc ordinary {name} {
    return [expr {[::reclaim::protection $name] eq "" && ![dict exists $::registers $name]}]
}

proc next_flavour {master direction} {
    set list [expr {$direction eq "down" ? [::reclaim::lower_flavours $master] : [::reclaim::higher_flavours $master]}]
    return [lindex $list 0]
}

proc leakage_change {name direction} {
    set master [master_of $name]
    return [expr {[::reclaim::master_leakage [next_flavour $master $direction]] - [::reclaim::master_leakage $master]}]
}

proc scene_of_role {role} {
    foreach scene [::reclaim::scene_names] {
        lassign [::reclaim::scene_parts $scene] mode corner
        if {[dict get $::reclaim::corners $corner role] eq $role} { return $scene }
    }
    error "no $role scene"
}

# Cells that drive a pin of the worst path, launching register included.
# Path objects do not outlive the next timing query, so the pins are read
# first.
proc path_cells {pin_name delay} {
    set pins {}
    foreach end [find_timing_paths -to [::reclaim::endpoint_object $pin_name] -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1] {
        lappend pins {*}[[$end path] pins]
    }
    set names {}
    foreach pin $pins {
        if {[$pin is_top_level_port] || [sta::is_clock $pin] || ![$pin is_driver]} { continue }
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {$name ni $names} { lappend names $name }
    }
    return $names
}

proc steppable {names direction} {
    return [lmap name $names {
        if {![ordinary $name] || [next_flavour [master_of $name] $direction] eq ""} { continue }
        set name
    }]
}

# slack an endpoint would show at acceptance now, per scene
proc accept_slack {pin_name scene index} {
    set start [lindex [dict get $::reclaim::start_accept $scene endpoints $pin_name] $index]
    set main_start [lindex [dict get $::reclaim::start_main $pin_name] $index]
    set main_now [lindex [::reclaim::pin_slacks $pin_name] $index]
    return [expr {$start + $main_now - $main_start}]
}

proc slack_with_steps {pin_name index names direction} {
    set masters [lmap name $names {master_of $name}]
    foreach name $names master $masters { ::reclaim::swap_master $name [next_flavour $master $direction] }
    set slack [lindex [::reclaim::pin_slacks $pin_name] $index]
    foreach name $names master $masters { ::reclaim::swap_master $name $master }
    return $slack
}

proc passes_screening {name direction} {
    set master [master_of $name]
    set before [dict keys [::reclaim::screen_all]]
    ::reclaim::swap_master $name [next_flavour $master $direction]
    set after [dict keys [::reclaim::screen_all]]
    ::reclaim::swap_master $name $master
    return [expr {![llength [lmap pin $after {if {$pin in $before} continue; set pin}]]}]
}

# slew slack of a pin in one scene, from its net's report
proc slew_slack {pin_name scene} {
    set pin [sta::find_pin $pin_name]
    utl::redirectStringBegin
    report_check_types -max_slew -scenes $scene -net [$pin net] -max_count 100000
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> name limit slew slack]
                && $name eq $pin_name} {
            return $slack
        }
    }
    error "no slew check at $pin_name in $scene"
}

proc register_endpoints {} {
    set found {}
    dict for {pin slacks} $::reclaim::start_main {
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin in {"" NULL} || [$sta_pin is_top_level_port]} { continue }
        if {![dict exists $::registers [[sta::sta_to_db_inst [$sta_pin instance]] getName]]} { continue }
        lappend found $pin
    }
    return $found
}

# The setup case is a register endpoint with 40 to 150 ps of slack whose
# worst path has four or more cells that can step down, together worth 10 ps
# or more, and two cells at a middle flavour that can be raised first. The
# cheapest step down must pass screening, so that it is the first step kept.
proc find_setup_case {} {
    set scene [scene_of_role slow]
    set ranked {}
    foreach pin [register_endpoints] {
        set setup [lindex [dict get $::reclaim::start_main $pin] 0]
        if {$setup eq "inf" || $setup < 40.0 || $setup > 150.0} { continue }
        lappend ranked [list $pin $setup]
    }
    foreach entry [lsort -real -index 1 $ranked] {
        lassign $entry pin setup
        set cells [steppable [path_cells $pin max] down]
        if {[llength $cells] < 4} { continue }
        set gain [expr {[slack_with_steps $pin 0 $cells down] - $setup}]
        if {$gain < 10.0} { continue }

        set middle {}
        foreach name $cells {
            if {[next_flavour [master_of $name] up] eq ""} { continue }
            set saving [expr {-[leakage_change $name up]}]
            if {[lsearch -real -index 1 $middle $saving] < 0} { lappend middle [list $name $saving] }
        }
        if {[llength $middle] < 2} { continue }
        set raised [lmap item [lrange [lsort -real -index 1 $middle] 0 1] {lindex $item 0}]

        set cheapest [tcl::mathfunc::min {*}[lmap name $cells {leakage_change $name down}]]
        set first [lmap name $cells {
            if {[leakage_change $name down] > $cheapest + 1e-9} { continue }
            set name
        }]
        if {![passes_screening [lindex $first 0] down]} { continue }
        return [dict create endpoint $pin scene $scene cells $cells first $first raised $raised gain $gain]
    }
    error "no register endpoint with 40 to 150 ps of setup slack has a worst path to mend"
}

# The hold case is a register endpoint whose early path has two or more
# cells that can be raised one step for 4 ps or more of hold in all. An early
# path whose launching register could be raised too is preferred, because
# that register must keep its Vt.
proc find_hold_case {} {
    set scene [scene_of_role fast]
    set cases {}
    foreach pin [register_endpoints] {
        lassign [dict get $::reclaim::start_main $pin] setup hold
        if {$setup eq "inf" || $hold eq "inf" || $setup < 40.0 || $hold < 0.0} { continue }
        set names [path_cells $pin min]
        set cells [steppable $names up]
        if {[llength $cells] < 2} { continue }
        set gain [expr {[slack_with_steps $pin 1 $cells up] - $hold}]
        if {$gain < [::reclaim::setting hold_guard] + 1.0} { continue }
        set registers [lmap name $names {
            if {![dict exists $::registers $name] || [::reclaim::protection $name] ne ""} { continue }
            if {[next_flavour [master_of $name] up] eq ""} { continue }
            set name
        }]
        lappend cases [dict create endpoint $pin scene $scene cells $cells gain $gain registers $registers]
    }
    if {![llength $cases]} {
        error "no register endpoint has an early path that one step per cell moves by the hold guard plus 1 ps"
    }
    set ranked [lsort -command {apply {{a b} {
        set order [expr {([llength [dict get $b registers]] > 0) - ([llength [dict get $a registers]] > 0)}]
        if {$order} { return $order }
        return [expr {[dict get $b gain] > [dict get $a gain] ? 1 : -1}]
    }}} $cases]
    return [lindex $ranked 0]
}

# pins over their max slew or capacitance, {scene kind pin} -> slack
proc electrical_violators {} {
    set found [dict create]
    foreach kind {slew capacitance} {
        set pins [dict create]
        foreach scene [::reclaim::scene_names] {
            utl::redirectStringBegin
            report_check_types -max_$kind -scenes $scene -violators
            set text [utl::redirectStringEnd]
            foreach line [split $text "\n"] {
                if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
                    dict set found [list $scene $kind $pin] $slack
                    dict set pins $pin 1
                }
            }
        }
        set count [expr {$kind eq "slew" ? [sta::max_slew_violation_count] : [sta::max_capacitance_violation_count]}]
        if {[dict size $pins] != $count} {
            error "the max $kind reports name [dict size $pins] violating pins, the timer counts $count"
        }
    }
    return $found
}

# violations that a step of name to master opens or worsens, in any scene
proc worsened_violations {name master} {
    set before [electrical_violators]
    set from [master_of $name]
    ::reclaim::swap_master $name $master
    set after [electrical_violators]
    ::reclaim::swap_master $name $from
    set worse {}
    dict for {key slack} $after {
        if {![dict exists $before $key] || $slack < [dict get $before $key] - 1e-6} { lappend worse $key }
    }
    return $worse
}

# The slew case is the pin with the highest slow-corner slew whose net's
# driver gains 1 ps or more there from one step down, a step that screening
# keeps. The step must also leave every slew and capacitance violation of the
# start as it was or better, because mending refuses a step that takes one
# past its start figure. A buffer fed by a violating reset net fails this,
# since the lower flavour's larger input pin slows the reset net further.
proc find_slew_case {} {
    set scene [scene_of_role slow]
    utl::redirectStringBegin
    report_check_types -max_slew -scenes $scene -max_count 400
    set text [utl::redirectStringEnd]
    set tried [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> pin limit slew slack]} {
            continue
        }
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin in {"" NULL} || [$sta_pin is_top_level_port] || [sta::is_clock $sta_pin]} { continue }
        set net [sta::sta_to_db_net [$sta_pin net]]
        set driver [::reclaim::net_driver $net]
        if {$driver eq "" || [dict exists $tried $driver] || ![ordinary $driver]} { continue }
        dict set tried $driver 1
        set master [master_of $driver]
        set lower [next_flavour $master down]
        if {$lower eq ""} { continue }
        ::reclaim::swap_master $driver $lower
        set after [slew_slack $pin $scene]
        ::reclaim::swap_master $driver $master
        set gain [expr {$after - $slack}]
        if {$gain < 1.0 || ![passes_screening $driver down]} { continue }
        set worse [worsened_violations $driver $lower]
        if {[llength $worse]} {
            puts "slew case: $driver to $lower passed over, it worsens [llength $worse] violations, first [lindex $worse 0]"
            continue
        }
        set output ""
        foreach iterm [[[ord::get_db_block] findInst $driver] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} { set output [get_full_name [sta::find_pin [$iterm getName]]] }
        }
        return [dict create pin $pin scene $scene driver $driver master $master lower $lower gain $gain output $output]
    }
    error "no data net in the start has a driver whose one step down gains 1 ps of slew and worsens no other violation"
}

# The missing case is a register endpoint whose data net is driven by a cell
# that screening lets step down, so that a mend taking the failure for a
# setup or slew miss would show a step.
proc find_missing_case {} {
    foreach pin [lsort [register_endpoints]] {
        set net [::reclaim::pin_net $pin]
        if {$net eq ""} { continue }
        set driver [::reclaim::net_driver $net]
        if {$driver eq "" || ![ordinary $driver] || [next_flavour [master_of $driver] down] eq ""} { continue }
        if {[lindex [dict get $::reclaim::start_main $pin] 0] eq "inf" || ![passes_screening $driver down]} { continue }
        return [dict create endpoint $pin driver $driver scene [scene_of_role slow]]
    }
    error "no register endpoint has a data net driver that can step down"
}

# Back to the start masters and bookkeeping between cases.
proc restore_start {} {
    dict for {name master} [all_masters] {
        set start [dict get $::start_masters $name]
        if {$master ne $start} { ::reclaim::swap_master $name $start }
    }
    set ::reclaim::swaps $::start_swaps
    set ::reclaim::rejected $::start_rejected
}

# Raises the two middle-flavour cells through the package's bookkeeping, as
# an earlier Vt batch would have.
proc plant_raises {names batch} {
    foreach name $names {
        set from [master_of $name]
        set to [next_flavour $from up]
        ::reclaim::swap_master $name $to
        dict set ::reclaim::swaps $name [dict create from $from to $to batch $batch \
            saving [expr {[::reclaim::master_leakage $from] - [::reclaim::master_leakage $to]}]]
    }
}

proc setup_failures {shortfall} {
    set pin [dict get $::setup_case endpoint]
    set scene [dict get $::setup_case scene]
    set slack [accept_slack $pin $scene 0]
    return [dict create $scene [list [list $pin setup $slack [expr {$slack + $shortfall}]]]]
}

proc hold_failures {shortfall} {
    set pin [dict get $::hold_case endpoint]
    set scene [dict get $::hold_case scene]
    set slack [accept_slack $pin $scene 1]
    return [dict create $scene [list [list $pin hold $slack [expr {$slack + $shortfall}]]]]
}

# Each step is one flavour in the given direction from the master the
# instance had, on a cell of the endpoint's fan-in that may be stepped, and
# the last step of each instance is left applied. No other master moves.
proc check_steps {steps direction endpoint before edited} {
    set problems {}
    set now [dict create]
    set fanin [::reclaim::fanin_instances $endpoint]
    foreach step $steps {
        if {[llength $step] != 3} {
            lappend problems "step '$step' is not {instance before after}"
            continue
        }
        lassign $step name from to
        set was [expr {[dict exists $now $name] ? [dict get $now $name] : [dict get $before $name]}]
        if {$from ne $was} { lappend problems "$name steps from $from, but was $was" }
        if {$to ne [next_flavour $from $direction]} {
            lappend problems "$name steps $from to $to, not one flavour $direction ([next_flavour $from $direction])"
        }
        set more [expr {[::reclaim::master_leakage $to] > [::reclaim::master_leakage $from]}]
        if {$more != ($direction eq "down")} { lappend problems "$name $from to $to moves leakage the wrong way" }
        if {$name ni $fanin} { lappend problems "$name is not in the fan-in of $endpoint" }
        if {[dict exists $::registers $name]} { lappend problems "$name is a register" }
        if {[::reclaim::protection $name] ne ""} { lappend problems "$name is protected ([::reclaim::protection $name])" }
        if {$name in $edited} { lappend problems "$name was edited by the round" }
        dict set now $name $to
    }
    dict for {name master} [all_masters] {
        set expected [expr {[dict exists $now $name] ? [dict get $now $name] : [dict get $before $name]}]
        if {$master ne $expected} { lappend problems "$name is $master, expected $expected" }
    }
    return $problems
}

# Key order is no part of a swap entry.
proc same_dict {a b} {
    if {[catch {dict size $a} size] || [catch {dict size $b} other]} { return [expr {$a eq $b}] }
    if {$size != $other} { return 0 }
    dict for {key value} $a {
        if {![dict exists $b $key] || [dict get $b $key] ne $value} { return 0 }
    }
    return 1
}

proc new_failures {before} {
    return [lmap pin [dict keys [::reclaim::screen_all]] {if {$pin in $before} continue; set pin}]
}

proc report {problems} {
    if {[llength $problems]} {
        ::unit::fail "[llength $problems] problems: [join [lrange $problems 0 5] {; }]"
    }
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        set work [::unit::scratch read]
        ::reclaim::read_inputs [::unit::start_file 6_final.odb] $work
        ::reclaim::find_protected
        reclaim_set threads 2
        set registers [dict create]
        foreach inst [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $inst] getName] 1 }

        set ::reclaim::start_accept [::reclaim::accept_scenes [::unit::start_file 6_final.odb] \
            [::reclaim::given_spefs] $work start]
        set ::reclaim::start_main [::reclaim::main_slacks]
        set start_masters [all_masters]
        set start_swaps $::reclaim::swaps
        set start_rejected $::reclaim::rejected

        set setup_case [find_setup_case]
        puts "setup case: $setup_case"
        set hold_case [find_hold_case]
        puts "hold case: $hold_case"
        set slew_case [find_slew_case]
        puts "slew case: $slew_case"
        set missing_case [find_missing_case]
        puts "missing case: $missing_case"
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    restore_start
}

# setup

# A 3 ps shortfall needs 3 ps plus the setup guard back at the endpoint.
::unit::test setup_steps_down_on_worst_path {
    loaded
    set endpoint [dict get $setup_case endpoint]
    set before [all_masters]
    set failing [dict keys [::reclaim::screen_all]]
    set base [lindex [::reclaim::pin_slacks $endpoint] 0]
    set steps [::reclaim::mend_failures [setup_failures 3.0] {} 21]
    puts "setup steps: $steps"

    if {![llength $steps]} { ::unit::fail "no step for a 3 ps setup shortfall at $endpoint" }
    set problems [check_steps $steps down $endpoint $before {}]
    set gain [expr {[lindex [::reclaim::pin_slacks $endpoint] 0] - $base}]
    set needed [expr {3.0 + [::reclaim::setting setup_guard]}]
    if {$gain < $needed - 1e-6} { lappend problems [format "the steps gave %.3f ps of the %.3f needed" $gain $needed] }
    set broken [new_failures $failing]
    if {[llength $broken]} { lappend problems "screening now fails [lrange $broken 0 4]" }
    if {[lindex $steps 0 0] ni [dict get $setup_case first]} {
        lappend problems "first step [lindex $steps 0] is not one of the cheapest, [dict get $setup_case first]"
    }
    restore_start
    report $problems
}

# The two raised cells step back first, smallest saving first. The
# shortfall is set so that the first step back is not enough.
::unit::test raised_cells_step_first {
    loaded
    set endpoint [dict get $setup_case endpoint]
    lassign [dict get $setup_case raised] first second
    plant_raises [list $first $second] 2
    set before [all_masters]
    set failing [dict keys [::reclaim::screen_all]]
    set now [lindex [::reclaim::pin_slacks $endpoint] 0]
    set one [expr {[slack_with_steps $endpoint 0 [list $first] down] - $now}]
    set both [expr {[slack_with_steps $endpoint 0 [list $first $second] down] - $now}]
    set shortfall [expr {($one + $both) / 2.0 - [::reclaim::setting setup_guard]}]
    if {$both - $one < 0.2 || $shortfall < 0.5} {
        restore_start
        ::unit::fail [format "stepping back %s gives %.3f ps and both raised cells %.3f ps, too little to tell them apart" $first $one $both]
    }
    set steps [::reclaim::mend_failures [setup_failures $shortfall] {} 21]
    puts "steps with raised cells: $steps"

    set problems [check_steps $steps down $endpoint $before {}]
    set expected [list [list $first [dict get $before $first] [next_flavour [dict get $before $first] down]] \
        [list $second [dict get $before $second] [next_flavour [dict get $before $second] down]]]
    if {[lrange $steps 0 1] ne $expected} {
        lappend problems "first steps '[lrange $steps 0 1]', expected '$expected'"
    }
    set broken [new_failures $failing]
    if {[llength $broken]} { lappend problems "screening now fails [lrange $broken 0 4]" }
    restore_start
    report $problems
}

::unit::test unmend_restores {
    loaded
    set endpoint [dict get $setup_case endpoint]
    plant_raises [dict get $setup_case raised] 2
    set masters [all_masters]
    set swaps $::reclaim::swaps
    set rejected $::reclaim::rejected
    set slacks [::reclaim::pin_slacks $endpoint]

    set steps [::reclaim::mend_failures [setup_failures 3.0] {} 21]
    if {![llength $steps]} { ::unit::fail "no step to undo" }
    ::reclaim::unmend $steps

    set problems {}
    dict for {name master} [all_masters] {
        if {$master ne [dict get $masters $name]} { lappend problems "$name is $master, was [dict get $masters $name]" }
    }
    foreach {label saved now} [list swaps $swaps $::reclaim::swaps rejected $rejected $::reclaim::rejected] {
        foreach name [lsort -unique [concat [dict keys $saved] [dict keys $now]]] {
            set old [expr {[dict exists $saved $name] ? [dict get $saved $name] : "none"}]
            set new [expr {[dict exists $now $name] ? [dict get $now $name] : "none"}]
            if {$label eq "swaps" ? ![same_dict $old $new] : $old ne $new} {
                lappend problems "$label of $name is '$new', was '$old'"
            }
        }
    }
    foreach index {0 1} check {setup hold} {
        set was [lindex $slacks $index]
        set now [lindex [::reclaim::pin_slacks $endpoint] $index]
        if {abs($now - $was) > 1e-6} { lappend problems "$check slack of $endpoint is $now, was $was" }
    }
    restore_start
    report $problems
}

# The cells that a plain mend steps are given as the round's edits, and the
# cheapest cells as protected. Neither may be stepped the second time.
::unit::test edited_cells_never_stepped {
    loaded
    set endpoint [dict get $setup_case endpoint]
    set first [::reclaim::mend_failures [setup_failures 3.0] {} 21]
    restore_start
    if {![llength $first]} { ::unit::fail "the plain mend took no step" }
    set edited [lsort -unique [lmap step $first {lindex $step 0}]]

    set before [all_masters]
    set steps [::reclaim::mend_failures [setup_failures 3.0] $edited 21]
    puts "steps with $edited edited: $steps"
    set problems [check_steps $steps down $endpoint $before $edited]
    restore_start
    report $problems
}

::unit::test protected_cells_never_stepped {
    loaded
    set endpoint [dict get $setup_case endpoint]
    set names [dict get $setup_case first]
    try {
        foreach name $names { ::reclaim::protect $name dont_touch }
        set before [all_masters]
        set steps [::reclaim::mend_failures [setup_failures 3.0] {} 21]
        puts "steps with $names protected: $steps"
        set problems [check_steps $steps down $endpoint $before {}]
        if {![llength $steps]} { lappend problems "no step, though other cells of the path can step" }
    } finally {
        foreach name $names { dict unset ::reclaim::protected $name }
        restore_start
    }
    report $problems
}

# The cells that a plain mend steps are given as start-repair cells, once as
# stepped by the repair and once as kept at their Vt. Neither time may they
# be stepped, though they lie on the failing path.
::unit::test repair_cells_never_stepped {
    loaded
    set endpoint [dict get $setup_case endpoint]
    set scene [dict get $setup_case scene]
    set first [::reclaim::mend_failures [setup_failures 3.0] {} 21]
    restore_start
    if {![llength $first]} { ::unit::fail "the plain mend took no step" }
    set names [lsort -unique [lmap step $first {lindex $step 0}]]
    set saved $::reclaim::repair_cells
    set problems {}
    try {
        foreach reason {hold start_violation} {
            set ::reclaim::repair_cells [dict create]
            foreach name $names { dict set ::reclaim::repair_cells $name [list $reason -2.00 ps $scene] }
            set before [all_masters]
            set steps [::reclaim::mend_failures [setup_failures 3.0] {} 21]
            puts "steps with $names as start-repair cells for $reason: $steps"
            lappend problems {*}[check_steps $steps down $endpoint $before {}]
            foreach step $steps {
                if {[lindex $step 0] in $names} { lappend problems "[lindex $step 0] is a start-repair cell for $reason" }
            }
            if {![llength $steps]} { lappend problems "no step with $reason cells, though other cells of the path can step" }
            restore_start
        }
    } finally {
        set ::reclaim::repair_cells $saved
        restore_start
    }
    report $problems
}

# hold

# The early path's launching register can be raised, but keeps its Vt while
# swap_registers is off. The cell with the most setup slack goes first.
::unit::test hold_steps_up_on_early_path {
    loaded
    set endpoint [dict get $hold_case endpoint]
    if {![llength [dict get $hold_case registers]]} {
        ::unit::fail "no early path with room for a hold step has a register that could be raised"
    }
    set guard [::reclaim::setting hold_guard]
    set shortfall [expr {([dict get $hold_case gain] - $guard) / 2.0}]
    set before [all_masters]
    set failing [dict keys [::reclaim::screen_all]]
    set base [lindex [::reclaim::pin_slacks $endpoint] 1]
    set setup_slacks [dict create]
    foreach name [dict get $hold_case cells] {
        dict set setup_slacks $name [get_property [::reclaim::output_pin [[ord::get_db_block] findInst $name]] slack_max]
    }
    set steps [::reclaim::mend_failures [hold_failures $shortfall] {} 22]
    puts "hold steps: $steps, setup slack of the early path cells: $setup_slacks"

    if {![llength $steps]} { ::unit::fail "no step for a hold shortfall of $shortfall ps at $endpoint" }
    set problems [check_steps $steps up $endpoint $before {}]
    set gain [expr {[lindex [::reclaim::pin_slacks $endpoint] 1] - $base}]
    if {$gain < $shortfall + $guard - 1e-6} {
        lappend problems [format "the steps gave %.3f ps of the %.3f needed" $gain [expr {$shortfall + $guard}]]
    }
    set most [tcl::mathfunc::max {*}[dict values $setup_slacks]]
    set first [lindex $steps 0 0]
    if {![dict exists $setup_slacks $first] || [dict get $setup_slacks $first] < $most - 1e-6} {
        lappend problems "first step on $first, but the most setup slack is $most ps"
    }
    set broken [new_failures $failing]
    if {[llength $broken]} { lappend problems "screening now fails [lrange $broken 0 4]" }
    restore_start
    report $problems
}

# slew and capacitance

# Half the gain of one step is short, so exactly one step mends it.
::unit::test slew_steps_the_driver_down {
    loaded
    dict with slew_case {}
    set shortfall [expr {$gain / 2.0}]
    set before [all_masters]
    set steps [::reclaim::mend_failures [dict create $scene [list [list $pin slew [expr {-$shortfall}] 0.0]]] {} 23]
    set problems [check_steps $steps down $pin $before {}]
    if {$steps ne [list [list $driver $master $lower]]} {
        lappend problems "steps '$steps', expected one step of the driver, $driver $master $lower"
    }
    restore_start
    report $problems
}

# A lower flavour has the same capacitance limit, so the step may be taken
# or not, but no cell other than the driver may move.
::unit::test capacitance_steps_only_the_driver {
    loaded
    dict with slew_case {}
    set before [all_masters]
    set steps [::reclaim::mend_failures [dict create $scene [list [list $output capacitance -1.0 0.0]]] {} 23]
    set problems [check_steps $steps down $pin $before {}]
    foreach step $steps {
        if {[lindex $step 0] ne $driver} { lappend problems "[lindex $step 0] stepped for a capacitance miss at $output" }
    }
    restore_start
    report $problems
}

::unit::test missing_endpoint_not_mended {
    loaded
    set before [all_masters]
    set pin [dict get $missing_case endpoint]
    set steps [::reclaim::mend_failures [dict create [dict get $missing_case scene] [list [list $pin missing 0 0]]] {} 24]
    set problems [check_steps $steps down $pin $before {}]
    if {[llength $steps]} { lappend problems "steps for a missing endpoint: $steps" }
    restore_start
    report $problems
}

# checkpoint

proc dump_child {database out} {
    set script $out.tcl
    ::unit::write_text $script [string map [list @DB@ [list $database] @OUT@ [list $out]] {
        read_db @DB@
        write_def @OUT@.def
        set channel [open @OUT@.guides w]
        foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getNets]] {
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                puts $channel [list [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        close $channel
    }]
    set code [catch {exec openroad -no_init -no_splash -exit $script > $out.log 2>@1} message options]
    if {[::unit::exit_status $code $message $options] ne "0"} { ::unit::fail "dump of $database failed, see $out.log" }
}

proc odb_files {dir} {
    set found {}
    foreach path [glob -nocomplain -directory $dir *] {
        if {[file isdirectory $path]} {
            lappend found {*}[odb_files $path]
        } elseif {[string match *.odb $path]} {
            lappend found $path
        }
    }
    return [lsort $found]
}

# Two cells of the setup path down and one of the hold path up, each from
# its start master.
proc checkpoint_steps {} {
    set steps {}
    foreach name [lrange [dict get $::setup_case cells] 0 1] {
        lappend steps [list $name [master_of $name] [next_flavour [master_of $name] down]]
    }
    foreach name [dict get $::hold_case cells] {
        if {[lsearch -index 0 $steps $name] < 0} {
            lappend steps [list $name [master_of $name] [next_flavour [master_of $name] up]]
            break
        }
    }
    return $steps
}

::unit::test checkpoint_changes_masters_only {
    loaded
    set dir [::unit::scratch checkpoint]
    set checkpoint [file join $dir start.odb]
    file copy [::unit::start_file 6_final.odb] $checkpoint
    set sum [::unit::checksum $checkpoint]
    set work [file join $dir work]
    file mkdir $work
    set steps [checkpoint_steps]
    puts "checkpoint steps: $steps"

    set result [::reclaim::mend_checkpoint $checkpoint $steps $work mend1]
    if {![file exists $result]} { ::unit::fail "no database at '$result'" }
    if {[file normalize $result] eq [file normalize $checkpoint]} { ::unit::fail "the checkpoint itself was returned" }
    ::unit::equal $sum [::unit::checksum $checkpoint] "checksum of the checkpoint"

    dump_child $checkpoint [file join $dir before]
    dump_child $result [file join $dir after]
    set problems {}
    if {[::unit::read_text [file join $dir before.guides]] ne [::unit::read_text [file join $dir after.guides]]} {
        lappend problems "route guides differ"
    }
    set old_lines [split [::unit::read_text [file join $dir before.def]] "\n"]
    set new_lines [split [::unit::read_text [file join $dir after.def]] "\n"]
    if {[llength $old_lines] != [llength $new_lines]} {
        lappend problems "DEF has [llength $new_lines] lines, the checkpoint's [llength $old_lines]"
    } else {
        # DEF escapes the brackets of a name, so names are compared without
        # backslashes.
        set keys [lmap step $steps {list [string map {\\ {}} [lindex $step 0]] {*}[lrange $step 1 2]}]
        set seen {}
        foreach old $old_lines new $new_lines {
            if {$old eq $new} { continue }
            set old_words [split [string trim $old]]
            set new_words [split [string trim $new]]
            set key [list [string map {\\ {}} [lindex $old_words 1]] [lindex $old_words 2] [lindex $new_words 2]]
            set index [lsearch -exact $keys $key]
            if {[lindex $old_words 0] ne "-" || [lreplace $old_words 2 2] ne [lreplace $new_words 2 2] || $index < 0} {
                lappend problems "DEF line '[string trim $old]' became '[string trim $new]'"
            } else {
                lappend seen $index
            }
        }
        if {[lsort -integer -unique $seen] ne [lsort -integer $seen] || [llength $seen] != [llength $steps]} {
            lappend problems "[llength $seen] components changed master for [llength $steps] steps"
        }
    }
    report $problems
}

# The second step names a master the instance does not have, so no database
# may be written, not even with the first step alone.
::unit::test checkpoint_refuses_wrong_master {
    loaded
    set dir [::unit::scratch wrong_master]
    set checkpoint [file join $dir start.odb]
    file copy [::unit::start_file 6_final.odb] $checkpoint
    set sum [::unit::checksum $checkpoint]
    set work [file join $dir work]
    file mkdir $work
    lassign [checkpoint_steps] good other
    lassign $other name from to
    set wrong [list $name $to $from]
    set before [odb_files $dir]

    lassign [::unit::raises {::reclaim::mend_checkpoint $checkpoint [list $good $wrong] $work mend2} \
        "a step from the wrong master"] message error_code
    if {[lindex $error_code 0] eq "TCL"} { ::unit::fail "the call itself failed: $message" }
    ::unit::equal $before [odb_files $dir] "databases in $dir"
    ::unit::equal $sum [::unit::checksum $checkpoint] "checksum of the checkpoint"
}

::unit::finish
