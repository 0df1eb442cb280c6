# protected objects, found by structure and timing

namespace eval ::reclaim {
    variable protected [dict create]
    variable protected_nets [dict create]
}

proc ::reclaim::protect {inst reason} {
    variable protected
    if {![dict exists $protected $inst]} {
        dict set protected $inst $reason
    }
}

proc ::reclaim::protection {inst} {
    variable protected
    if {[dict exists $protected $inst]} { return [dict get $protected $inst] }
    return ""
}

proc ::reclaim::protect_net {net reason} {
    variable protected_nets
    if {![dict exists $protected_nets $net]} {
        dict set protected_nets $net $reason
    }
}

proc ::reclaim::net_is_protected {net} {
    variable protected_nets
    return [dict exists $protected_nets $net]
}

proc ::reclaim::signal_net {net} {
    return [expr {[$net getSigType] ni {POWER GROUND}}]
}

proc ::reclaim::net_instances {net} {
    set found {}
    foreach iterm [$net getITerms] {
        lappend found [[$iterm getInst] getName]
    }
    return $found
}

proc ::reclaim::find_protected {} {
    variable protected
    variable protected_nets
    set protected [dict create]
    set protected_nets [dict create]
    set block [ord::get_db_block]

    # physical cells and tie cells
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst getPlacementStatus] eq "FIRM"
            || [$inst getPlacementStatus] eq "COVER" || [$inst isFixed]} {
            protect [$inst getName] physical
            continue
        }
        set lib_cell [sta::find_liberty_cell [$master getName]]
        if {$lib_cell ne "" && $lib_cell ne "NULL"} {
            foreach entry [master_function $lib_cell] {
                if {[lindex $entry 1] in {0 1}} {
                    protect [$inst getName] physical
                }
            }
        }
    }

    # clock network in every mode
    dict for {mode entry} $::reclaim::modes {
        set scene [lindex [scene_names_of_mode $mode] 0]
        sta::set_cmd_scene [sta::find_scene $scene]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $protected $name]} { continue }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
                set pin [sta::find_pin [$iterm getName]]
                if {$pin ne "" && $pin ne "NULL" && [sta::is_clock $pin]} {
                    protect $name clock
                    protect_net [[$iterm getNet] getName] clock
                    break
                }
            }
        }
    }

    # clock nets from the ports, in every mode
    dict for {mode entry} $::reclaim::modes {
        sta::set_cmd_scene [sta::find_scene [lindex [scene_names_of_mode $mode] 0]]
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL"} { continue }
            set pin [sta::find_pin [$bterm getName]]
            if {$pin ne "" && $pin ne "NULL" && [sta::is_clock $pin]} {
                protect_net [$net getName] clock
            }
        }
    }

    # tree dummy loads and clock generators
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $protected $name]} { continue }
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        set lib_cell [sta::find_liberty_cell [$master getName]]
        if {$lib_cell eq "" || $lib_cell eq "NULL" || [is_register_cell $lib_cell]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [net_is_protected [$net getName]]
                && [dict get $protected_nets [$net getName]] eq "clock"} {
                protect $name clock
                break
            }
        }
    }
    foreach name [dict keys $protected] {
        if {[dict get $protected $name] ne "clock"} { continue }
        foreach iterm [[$block findInst $name] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} { continue }
                set source [$driver getInst]
                if {[is_register_master [[$source getMaster] getName]]} {
                    protect [$source getName] clock
                }
            }
        }
    }

    # dont-touch nets and instances
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            protect_net [$net getName] dont_touch
            foreach name [net_instances $net] { protect $name dont_touch }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { protect [$inst getName] dont_touch }
    }

    # SRAM interface
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        protect [$inst getName] sram_interface
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![signal_net $net]} { continue }
            protect_net [$net getName] sram_interface
            foreach name [net_instances $net] { protect $name sram_interface }
        }
    }

    # port buffers
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![signal_net $net]} { continue }
        foreach name [net_instances $net] { protect $name port_buffer }
    }

    find_synchronizers
}

proc ::reclaim::scene_names_of_mode {mode} {
    variable corners
    set names {}
    foreach corner [dict keys $corners] { lappend names ${mode}_$corner }
    return $names
}

# A buffer or inverter chain between two cells is looked through, so that a
# synchroniser stage behind an inverted output, or split by repair with a
# buffer, is still found.
proc ::reclaim::driver_through_buffers {net {depth 3}} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$depth > 0 && ([is_buffer_master $master] || [is_inverter_master $master])} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set through [driver_through_buffers [$iterm getNet] [expr {$depth - 1}]]
                if {$through ne ""} { return $through }
            }
        }
    }
    return $driver
}

proc ::reclaim::register_clocks {inst} {
    set clocks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "" || $pin eq "NULL"} { continue }
        if {[sta::is_clock $pin]} {
            foreach clock [get_property $pin clocks] {
                lappend clocks [get_name $clock]
            }
        }
    }
    return [lsort -unique $clocks]
}

# The primary clock behind a clock. A generated clock's master is the other
# clock that reaches the pin it is defined on; one whose master cannot be found
# counts as its own source, which protects more rather than less.
proc ::reclaim::clock_source {clock_name {depth 4}} {
    set clock [sta::find_clock $clock_name]
    if {![$clock is_generated] || $depth == 0} { return $clock_name }
    foreach pin [$clock sources] {
        foreach other [get_property $pin clocks] {
            set other_name [get_name $other]
            if {$other_name ne $clock_name} {
                return [clock_source $other_name [expr {$depth - 1}]]
            }
        }
    }
    return $clock_name
}

proc ::reclaim::find_synchronizers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && $inst ne ""} { dict set registers [$inst getName] $inst }
    }

    dict for {mode entry} $::reclaim::modes {
        sta::set_cmd_scene [sta::find_scene [lindex [scene_names_of_mode $mode] 0]]
        set clocks_of [dict create]
        dict for {name inst} $registers {
            dict set clocks_of $name [register_clocks $inst]
        }
        set first_stages {}
        dict for {name inst} $registers {
            set own [dict get $clocks_of $name]
            if {![llength $own]} { continue }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} { continue }
                set driver [driver_through_buffers [$iterm getNet]]
                if {$driver eq ""} { continue }
                set source [[$driver getInst] getName]
                if {![dict exists $clocks_of $source]} { continue }
                set theirs [dict get $clocks_of $source]
                if {[clocks_asynchronous $own $theirs]} {
                    lappend first_stages $inst
                    break
                }
            }
        }
        foreach inst $first_stages {
            protect [$inst getName] synchronizer
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
                protect_net [[$iterm getNet] getName] synchronizer
                foreach other [[$iterm getNet] getITerms] {
                    set load [$other getInst]
                    if {[dict exists $registers [$load getName]] || [is_buffer_master [[$load getMaster] getName]]} {
                        protect [$load getName] synchronizer
                    }
                }
            }
        }
    }
    find_reset_synchronizers $registers
}

proc ::reclaim::clocks_asynchronous {own theirs} {
    foreach a $own {
        foreach b $theirs {
            if {[clock_source $a] ne [clock_source $b]} { return 1 }
        }
    }
    return 0
}

# Registers whose asynchronous set or reset comes from a port, through gates
# but no register, are the stages of a reset synchroniser.
proc ::reclaim::find_reset_synchronizers {registers} {
    dict for {name inst} $registers {
        set lib_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "" || $pin eq "NULL"} { continue }
            if {![is_async_pin $lib_cell [[$iterm getMTerm] getName]]} { continue }
            if {[reaches_port_combinationally [$iterm getNet] 4]} {
                protect $name synchronizer
            }
        }
    }
}

proc ::reclaim::is_async_pin {lib_cell pin_name} {
    if {$lib_cell eq "" || $lib_cell eq "NULL"} { return 0 }
    foreach arc_set [$lib_cell timing_arc_sets] {
        if {[$arc_set role] eq "recovery" && [[$arc_set to] bus_name] eq $pin_name} { return 1 }
    }
    return 0
}

proc ::reclaim::is_register_cell {lib_cell} {
    foreach arc_set [$lib_cell timing_arc_sets] {
        if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} { return 1 }
    }
    return 0
}

proc ::reclaim::is_register_master {name} {
    variable register_masters
    if {![info exists register_masters]} { set register_masters [dict create] }
    if {![dict exists $register_masters $name]} {
        set lib_cell [sta::find_liberty_cell $name]
        dict set register_masters $name [expr {$lib_cell ne "" && $lib_cell ne "NULL" && [is_register_cell $lib_cell]}]
    }
    return [dict get $register_masters $name]
}

proc ::reclaim::reaches_port_combinationally {net depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[dict exists $::reclaim::protected [$inst getName]] && [dict get $::reclaim::protected [$inst getName]] eq "physical"} { continue }
        set lib_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$lib_cell eq "" || $lib_cell eq "NULL" || [is_register_cell $lib_cell]} { continue }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                if {[reaches_port_combinationally [$input getNet] [expr {$depth - 1}]]} { return 1 }
            }
        }
    }
    return 0
}

proc ::reclaim::is_inverter_master {name} {
    set lib_cell [sta::find_liberty_cell $name]
    if {$lib_cell eq "" || $lib_cell eq "NULL"} { return 0 }
    set signature [master_function $lib_cell]
    if {[llength $signature] != 2} { return 0 }
    lassign $signature first second
    foreach {input output} [list $first $second $second $first] {
        if {[lindex $input 1] eq "" && [lindex $output 1] eq "!([lindex $input 0])"} { return 1 }
        if {[lindex $input 1] eq "" && [lindex $output 1] eq "![lindex $input 0]"} { return 1 }
    }
    return 0
}

proc ::reclaim::is_buffer_master {name} {
    variable buffer_masters
    if {![info exists buffer_masters]} { set buffer_masters [dict create] }
    if {[dict exists $buffer_masters $name]} { return [dict get $buffer_masters $name] }
    set result 0
    set lib_cell [sta::find_liberty_cell $name]
    if {$lib_cell ne "" && $lib_cell ne "NULL"} {
        set signature [master_function $lib_cell]
        if {[llength $signature] == 2} {
            set inputs {}
            set functions {}
            foreach entry $signature {
                if {[lindex $entry 1] eq ""} { lappend inputs [lindex $entry 0] } else { lappend functions [lindex $entry 1] }
            }
            if {[llength $inputs] == 1 && [llength $functions] == 1 && [lindex $functions 0] eq [lindex $inputs 0]} {
                set result 1
            }
        }
    }
    dict set buffer_masters $name $result
    return $result
}
