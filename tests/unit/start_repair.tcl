# Repair of start violations on the reduced start, with violations planted

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]
package require json

# The violations are planted by an extra SDC for func, whose limits are set
# here from the start's own slews and slacks.
slow_corner
fast_corner
both_modes
layer_rc

# The next flavour is found by ASAP7 names, which only the test relies on. A
# step of 1 is a higher Vt and -1 a lower one.
set flavour_order {SL L R}

proc flavour_partner {master step} {
    if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} { return "" }
    set index [expr {[lsearch $::flavour_order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavour_order]} { return "" }
    set name $base[lindex $::flavour_order $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    return $name
}

proc flavour_rank {master} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { return -1 }
    return [lsearch $::flavour_order $flavour]
}

# pins to database terminals
proc db_iterm {sta_pin} {
    if {$sta_pin in {"" NULL} || [$sta_pin is_top_level_port]} { return NULL }
    set iterm [sta::sta_to_db_pin $sta_pin]
    return [expr {$iterm eq "" ? "NULL" : $iterm}]
}

proc swap_to {name master} {
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
}

# worst slew of each pin over the scenes
proc pin_slews {count} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_count $count
    set text [utl::redirectStringEnd]
    set slews [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> pin limit slew]} {
            if {![dict exists $slews $pin]} { dict set slews $pin $slew }
        }
    }
    if {![dict size $slews]} { error "report_check_types listed no slew" }
    return $slews
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc ordinary {name} {
    return [expr {[::reclaim::protection $name] eq "" && ![dict exists $::registers $name]}]
}

proc worst_of {slews pins} {
    set worst 0.0
    foreach pin $pins {
        if {[dict exists $slews $pin]} { set worst [expr {max($worst, [dict get $slews $pin])}] }
    }
    return $worst
}

# The data plant is the net with the highest slew whose driver can be lowered
# one step and whose slew then drops by 2 ps or more. The limit goes half way,
# and the step must push no other pin over it.
proc plant_slew {} {
    set before [pin_slews 3000]
    set tried [dict create]
    dict for {pin slew} $before {
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin in {"" NULL} || [sta::is_clock $sta_pin]} { continue }
        set iterm [db_iterm $sta_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        if {[dict exists $tried [$net getName]] || [dict size $tried] >= 20} { continue }
        dict set tried [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "" || ![ordinary [$driver getName]]} { continue }
        set master [[$driver getMaster] getName]
        set lower [flavour_partner $master -1]
        if {$lower eq ""} { continue }

        set pins [lmap member [$net getITerms] {get_full_name [sta::find_pin [$member getName]]}]
        swap_to [$driver getName] $lower
        set after [pin_slews 3000]
        swap_to [$driver getName] $master
        set high [worst_of $before $pins]
        set low [worst_of $after $pins]
        if {$high - $low < 2.0} { continue }
        set limit [expr {($high + $low) / 2.0}]
        set pushed 0
        dict for {other value} $after {
            if {$other in $pins || $value < $limit} { continue }
            if {![dict exists $before $other] || $value > [dict get $before $other] + 0.001} { set pushed 1 }
        }
        if {$pushed} { continue }
        set violating {}
        foreach pin $pins {
            if {[dict exists $before $pin] && [dict get $before $pin] > $limit} { lappend violating $pin }
        }
        return [dict create net [$net getName] driver [$driver getName] master $master lower $lower \
            limit [format %.2f $limit] high $high low $low pins $violating]
    }
    error "no data net of the start has a driver whose one-step lower flavour clears its slew by 2 ps"
}

# OpenSTA applies no -clock_path limit to the pins of a propagated tree, so
# the clock plant is a limit on a clock input port. Any slew there is above
# 1 ps, since the port is driven by a library buffer.
proc plant_clock_slew {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { continue }
        set pin [sta::find_pin [$bterm getName]]
        if {$pin ni {"" NULL} && [sta::is_clock $pin]} {
            return [dict create port [$bterm getName] net [[$bterm getNet] getName] limit 1.0]
        }
    }
    error "no input port of the start carries a clock in func"
}

# The hold plant is a register endpoint with wide setup slack whose early path
# holds two or more ordinary cells that can be raised. Its miss is a third of
# what raising each of them one step gives back in the main session.
proc plant_hold {} {
    set endpoints {}
    dict for {pin slacks} [::reclaim::main_slacks] {
        lassign $slacks setup hold
        if {$setup eq "inf" || $hold eq "inf" || $setup < 100.0 || $hold <= 0.0} { continue }
        set iterm [db_iterm [sta::find_pin $pin]]
        if {$iterm eq "NULL" || ![dict exists $::registers [[$iterm getInst] getName]]} { continue }
        lappend endpoints [list $pin $hold]
    }
    foreach entry [lsort -real -index 1 $endpoints] {
        set pin [lindex $entry 0]
        # Path objects do not outlive the next timing query, so their pins
        # are collected before any slack is read.
        set path_pins {}
        foreach end [find_timing_paths -to [sta::find_pin $pin] -path_delay min -group_path_count 1 -endpoint_path_count 1] {
            lappend path_pins {*}[[$end path] pins]
        }
        set cells {}
        foreach path_pin $path_pins {
            if {[sta::is_clock $path_pin] || ![$path_pin is_driver]} { continue }
            set iterm [db_iterm $path_pin]
            if {$iterm eq "NULL"} { continue }
            set name [[$iterm getInst] getName]
            set higher [flavour_partner [master_of $name] 1]
            if {![ordinary $name] || $higher eq "" || [get_property $path_pin slack_max] < 50.0} { continue }
            if {[lsearch -exact -index 0 $cells $name] < 0} { lappend cells [list $name [master_of $name] $higher] }
        }
        if {[llength $cells] < 2} { continue }
        foreach cell $cells { swap_to [lindex $cell 0] [lindex $cell 2] }
        set raised [lindex [::reclaim::pin_slacks $pin] 1]
        foreach cell $cells { swap_to [lindex $cell 0] [lindex $cell 1] }
        set gain [expr {$raised - [lindex $entry 1]}]
        if {$gain < 1.5} { continue }
        set miss [expr {min(3.0, $gain / 3.0)}]

        set object [list get_pins [string map {[ \\[ ] \\]} $pin]]
        return [dict create pin $pin cells $cells gain $gain miss $miss object $object]
    }
    error "no register endpoint of the start has an early path with two ordinary cells that can be raised"
}

# The main session and acceptance differ by a few ps on a min-delay check, so
# the delay is set from one acceptance process of func_fast. A large trial
# delay gives the slack there, which moves one for one with the delay.
proc hold_delay {plant dir} {
    set trial [file join $dir trial_func.sdc]
    ::unit::write_text $trial "set_min_delay 1000 -to \[[dict get $plant object]\]\n"
    set out [file join $dir trial.func_fast]
    set job [file join $dir trial.job]
    ::reclaim::write_job $job [dict create db [::unit::start_file 6_final.odb] \
        liberty [dict get $::reclaim::corners fast liberty] spef [dict get $::reclaim::corners fast spef] \
        sdc [list [file join $::block_dir sdc func.sdc] $trial] extra_sdc [list [::reclaim::extra_sdc $dir]] out $out]
    ::reclaim::run_children accept_scene.tcl [list trial $job $out.log] 2
    set slack ""
    foreach line [split [::unit::read_text $out.endpoints] "\n"] {
        lassign [split $line "\t"] pin setup hold
        if {$pin eq [dict get $plant pin]} { set slack $hold }
    }
    if {![string is double -strict $slack]} { error "the trial acceptance gave no hold slack for [dict get $plant pin]" }
    return [format %.2f [expr {$slack + 1000.0 + [dict get $plant miss]}]]
}

# Other nets over the data limit get reason clock when the pin, its net or
# its driver is on the clock network, and protected when the driver is another
# protected object. A pin is on the clock network when its cell drives a clock
# net.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_nets [[$iterm getNet] getName]]} {
            return 1
        }
    }
    return 0
}

proc other_slew_violations {limit planted_pins} {
    set expected [dict create]
    dict for {pin slew} [pin_slews 3000] {
        if {$slew <= $limit + 0.5 || $pin in $planted_pins} { continue }
        set iterm [db_iterm [sta::find_pin $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq ""} { continue }
        set clock [expr {[dict exists $::clock_nets [$net getName]] || [drives_clock [$iterm getInst]]
            || [::reclaim::protection [$driver getName]] eq "clock"}]
        if {$clock} {
            dict set expected $pin clock
        } elseif {[::reclaim::protection [$driver getName]] ne ""} {
            dict set expected $pin protected
        }
    }
    return $expected
}

proc read_json {path} {
    if {![file exists $path]} { ::unit::fail "the run left no [file tail $path]" }
    return [json::json2dict [::unit::read_text $path]]
}

# reclaim_swap lines of the change list, by instance
proc swaps_in {path} {
    if {![file exists $path]} { ::unit::fail "the run left no changes.tcl" }
    set swaps [dict create]
    foreach line [split [::unit::read_text $path] "\n"] {
        if {[lindex $line 0] eq "reclaim_swap"} { dict lappend swaps [lindex $line 1] [lrange $line 2 3] }
    }
    return $swaps
}

# master after the last swap of the change list
proc final_master {swaps name start} {
    if {![dict exists $swaps $name]} { return $start }
    return [lindex [dict get $swaps $name] end 1]
}

proc start_violations {} {
    set summary [read_json [file join [dict get $::run out] summary.json]]
    if {![dict exists $summary start_violations]} { ::unit::fail "summary.json has no start_violations" }
    return [dict get $summary start_violations]
}

proc entries_for {pins} {
    set found {}
    foreach entry [start_violations] {
        if {[dict exists $entry pin] && [dict get $entry pin] in $pins} { lappend found $entry }
    }
    return $found
}

# survey and plant
set setup_error ""
set run_error ""
set database [::unit::start_file 6_final.odb]
if {[file exists $database] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        set dir [::unit::scratch plant]
        ::reclaim::read_inputs $database $dir
        ::reclaim::find_protected
        set registers [dict create]
        foreach inst [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $inst] getName] 1 }

        # clock nets in either mode
        set clock_nets [dict create]
        foreach mode {func div} {
            sta::set_cmd_scene [sta::find_scene ${mode}_slow]
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getSigType] in {POWER GROUND}} { continue }
                foreach iterm [$net getITerms] {
                    set pin [sta::find_pin [$iterm getName]]
                    if {$pin ni {"" NULL} && [sta::is_clock $pin]} { dict set clock_nets [$net getName] 1 }
                }
            }
        }
        sta::set_cmd_scene [sta::find_scene func_slow]

        set clock_plant [plant_clock_slew]
        set hold_plant [plant_hold]
        set slew_plant [plant_slew]
        set other_slews [other_slew_violations [dict get $slew_plant limit] [dict get $slew_plant pins]]
        dict set hold_plant delay [hold_delay $hold_plant $dir]
        puts "slew plant: $slew_plant"
        puts "other slew violations: $other_slews"
        puts "clock plant: $clock_plant"
        puts "hold plant: $hold_plant"
        set extra_sdc [file join $dir extra_func.sdc]
        ::unit::write_text $extra_sdc [join [list \
            "set_max_transition [dict get $slew_plant limit] \[current_design\]" \
            "set_max_transition [dict get $clock_plant limit] \[get_ports [list [dict get $clock_plant port]]\]" \
            "set_min_delay [dict get $hold_plant delay] -to \[[dict get $hold_plant object]\]"] "\n"]\n
    } message]} {
        set setup_error $message
    }
}

# the run
# A high vt_min_slack leaves the ranked batches almost empty, which keeps the
# run short and leaves every swap in the change list to the repair.
if {$setup_error eq "" && [info exists extra_sdc]} {
    set ::unit::run_timeout [expr {[info exists ::env(UNIT_FULL_RUN_TIMEOUT)] ? $::env(UNIT_FULL_RUN_TIMEOUT) : 300}]
    set settings {threads 2 footprint_phase 0 vt_min_slack 350 accept_retries 1}
    if {[catch {
        set run [::unit::run_reclaim run $::unit::full_setup [list UNIT_SETTINGS $settings \
            UNIT_SDC_FUNC [list [file join $block_dir sdc func.sdc] $extra_sdc]]]
    } message]} {
        set run_error $message
    }
}

proc finished {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail "planting: $::setup_error" }
    if {$::run_error ne ""} { ::unit::fail $::run_error }
    ::unit::run_succeeded $::run
}

::unit::test run_completes {
    finished
}

# The plants must show in the start's own acceptance, or the cases below
# prove nothing.
::unit::test violations_planted {
    finished
    set summary [read_json [file join [dict get $::run out] summary.json]]
    set before [dict get $summary scenes func_fast before]
    if {[dict get $before hold_wns_ps] >= 0} {
        ::unit::fail "func_fast start hold WNS is [dict get $before hold_wns_ps], the planted miss did not show"
    }
    set planted [expr {1 + [llength [dict get $slew_plant pins]]}]
    set count [dict get $summary scenes func_slow before slew_violations]
    if {$count < $planted} {
        ::unit::fail "func_slow start has $count slew violations, fewer than the $planted planted"
    }
}

::unit::test slew_mended_by_lower_vt {
    finished
    set driver [dict get $slew_plant driver]
    set start [dict get $slew_plant master]
    set final [final_master [swaps_in [file join [dict get $::run out] changes.tcl]] $driver $start]
    if {[flavour_rank $final] < 0 || [flavour_rank $final] >= [flavour_rank $start]} {
        ::unit::fail "driver $driver of [dict get $slew_plant net] ends as $final, not below $start"
    }
    set left [entries_for [dict get $slew_plant pins]]
    if {[llength $left]} { ::unit::fail "still listed as start violations: $left" }
}

::unit::test hold_mended_by_higher_vt {
    finished
    set swaps [swaps_in [file join [dict get $::run out] changes.tcl]]
    set raised {}
    foreach cell [dict get $hold_plant cells] {
        lassign $cell name master
        if {[flavour_rank [final_master $swaps $name $master]] > [flavour_rank $master]} { lappend raised $name }
    }
    if {![llength $raised]} { ::unit::fail "no cell on the early path of [dict get $hold_plant pin] was raised" }
    set summary [read_json [file join [dict get $::run out] summary.json]]
    set after [dict get $summary scenes func_fast after hold_wns_ps]
    if {$after < -0.005} { ::unit::fail "func_fast hold WNS after the run is $after" }
    set left [entries_for [list [dict get $hold_plant pin]]]
    if {[llength $left]} { ::unit::fail "still listed as a start violation: $left" }
}

::unit::test clock_violation_listed {
    finished
    set port [dict get $clock_plant port]
    set found {}
    foreach entry [entries_for [list $port]] {
        if {[dict exists $entry reason] && [dict get $entry reason] eq "clock"} { lappend found $entry }
    }
    if {![llength $found]} {
        ::unit::fail "no start violation with reason clock at port $port: [entries_for [list $port]]"
    }
    set entry [lindex $found 0]
    foreach key {scene kind pin start end reason} {
        if {![dict exists $entry $key]} { ::unit::fail "start violation lacks $key: $entry" }
    }
    ::unit::matches slew [dict get $entry kind] "kind of $entry"
    foreach key {start end} {
        set value [dict get $entry $key]
        if {![string is double -strict $value] || $value >= 0} {
            ::unit::fail "$key of a violation still there must be a negative slack: $entry"
        }
    }
}

# other nets over the data limit
::unit::test other_violations_give_reasons {
    finished
    if {![dict size $other_slews]} { ::unit::fail "the data limit caught no other net of the start" }
    set wrong {}
    dict for {pin reason} $other_slews {
        set entries [entries_for [list $pin]]
        set reasons [lsort -unique [lmap entry $entries {expr {[dict exists $entry reason] ? [dict get $entry reason] : "none"}}]]
        if {$reasons ne [list $reason]} { lappend wrong "$pin: expected $reason, listed '$reasons'" }
    }
    if {[llength $wrong]} { ::unit::fail [join $wrong "; "] }
}

::unit::finish
