# buffer and hold-cell removal

namespace eval ::reclaim {
    variable removed_buffers [dict create]
    variable buffer_roles [dict create]
    variable buffer_untried [dict create]
    variable removal_baseline ""
    variable removal_electrical ""
    variable removals_screened 0
}

# The input and output terminals of a buffer instance, as dbITerms.
proc ::reclaim::buffer_terms {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { set input $iterm }
    }
    return [list $input $output]
}

# Held nets come from the held-net set when the package has one. Its
# entries may be names or dbNets.
proc ::reclaim::held_net_names {} {
    set held [dict create]
    if {[info commands ::reclaim::held_nets] eq ""} { return $held }
    foreach entry [held_nets {}] {
        if {[string match *_p_odb__dbNet $entry]} { set entry [$entry getName] }
        dict set held $entry 1
    }
    return $held
}

proc ::reclaim::removal_candidates {} {
    variable buffer_reasons
    set held [held_net_names]
    set floor [expr {[slack_floor] + [setting footprint_margin]}]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_buffer_master $master]} { continue }
        set name [$inst getName]
        if {[protection $name] ne ""} { continue }
        lassign [buffer_terms $inst] input output
        if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} { continue }

        # protected and port nets first, held nets after
        set reason ""
        foreach net [list [$input getNet] [$output getNet]] {
            set net_name [$net getName]
            if {[net_is_protected $net_name]} {
                set reason [dict get $::reclaim::protected_nets $net_name]
            } elseif {[llength [$net getBTerms]]} {
                set reason port_buffer
            }
        }
        if {$reason eq ""} {
            foreach net [list [$input getNet] [$output getNet]] {
                if {[dict exists $held [$net getName]]} { set reason held_net }
            }
        }
        if {$reason ne ""} {
            dict set buffer_reasons $name [list $reason "" "" ""]
            continue
        }

        # The merged net's wire estimate can be some picoseconds off, and
        # the merged net loads its driver, so a buffer stays where a path
        # through it or through its input net's driver is near the floor.
        set slack [get_property [output_pin $inst] slack_max]
        set driver [net_driver [$input getNet]]
        if {$driver ne ""} {
            set driver_pin [output_pin [[ord::get_db_block] findInst $driver]]
            if {$driver_pin ne ""} { set slack [expr {min($slack, [get_property $driver_pin slack_max])}] }
        }
        if {abs($slack) < 1e20 && $slack < $floor} {
            dict set buffer_reasons $name [list setup [format %.2f $slack] ps ""]
            continue
        }
        lappend found [list $name [master_leakage $master]]
    }
    return [lmap entry [lsort -real -decreasing -index 1 $found] {lindex $entry 0}]
}

# Early delay of a cell arc in one scene, derated, in ps. report_dcalc
# prints the library figure, so the early derate is applied here.
proc ::reclaim::early_arc_delay {from to scene} {
    utl::redirectStringBegin
    report_dcalc -from $from -to $to -scene $scene -min
    set text [utl::redirectStringEnd]
    set delays [lmap {- value} [regexp -all -inline -line {^Delay = (-?[0-9.eE+-]+)} $text] {set value}]
    if {![llength $delays]} { error "reclaim: report_dcalc gave no delay from $from to $to in $scene" }
    return [expr {[tcl::mathfunc::min {*}$delays] * (1.0 - [setting derate])}]
}

proc ::reclaim::time_ps {seconds} {
    return [expr {$seconds / [sta::unit_scale time]}]
}

# A buffer is a hold fix when, in some scene, the early path through it has
# less hold slack than its own early delay. Returns {role scene figure}, the
# figure being the hold slack that path would keep without the cell, taken
# from the scene where that is least. With no constrained early path through
# the cell the scene and figure are empty.
#
# The main session's absolute hold slacks can be far off acceptance (an input
# port path read -48 ps at func_slow against a clean start), and a timing
# query through a pin re-runs the search, at about 50 ms a scene. So the
# path's slack in a scene is taken as the acceptance hold slack of the worst
# endpoint in the cell's fan-out there, plus the margin that the main
# session's worst early path through the cell has over those endpoints.
proc ::reclaim::buffer_role {name} {
    variable start_accept
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "reclaim: no instance $name" }
    lassign [buffer_terms $inst] input output
    set from [$input getName]
    set to [$output getName]
    set pin [sta::find_pin $to]
    set endpoints [lmap endpoint [get_fanout -from $pin -endpoints_only -flat] {get_full_name $endpoint}]
    if {![llength $endpoints]} { return [list repeater "" ""] }
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
    if {$path eq "NULL" || $path eq ""} { return [list repeater "" ""] }
    set through [time_ps [$path slack]]
    if {abs($through) > 1e20} { return [list repeater "" ""] }
    set worst_main ""
    foreach endpoint $endpoints {
        set hold [lindex [pin_slacks $endpoint] 1]
        if {$hold ne "inf" && ($worst_main eq "" || $hold < $worst_main)} { set worst_main $hold }
    }
    set margin [expr {$worst_main eq "" ? 0.0 : max(0.0, $through - $worst_main)}]
    set worst ""
    set worst_scene ""
    foreach scene [scene_names] {
        set accepted ""
        foreach endpoint $endpoints {
            if {![dict exists $start_accept $scene endpoints $endpoint]} { continue }
            set hold [lindex [dict get $start_accept $scene endpoints $endpoint] 1]
            if {$hold ne "inf" && ($accepted eq "" || $hold < $accepted)} { set accepted $hold }
        }
        if {$accepted eq ""} { continue }
        set left [expr {$accepted + $margin - [early_arc_delay $from $to $scene]}]
        if {$worst eq "" || $left < $worst} {
            set worst $left
            set worst_scene $scene
        }
    }
    if {$worst eq ""} { return [list repeater "" ""] }
    return [list [expr {$worst < 0 ? "hold_fix" : "repeater"}] $worst_scene [format %.2f $worst]]
}

# Stored pi models and Elmore delays of a driver pin in every scene, with
# the loads by name, because pins are made afresh when a removal is undone.
proc ::reclaim::parasitic_snapshot {driver loads} {
    set scene_before [sta::cmd_scene]
    set snapshot {}
    foreach scene [scene_names] {
        sta::set_cmd_scene [sta::find_scene $scene]
        foreach min_max {max min} {
            foreach rf {rise fall} {
                set pi [sta::find_pi_elmore $driver $rf $min_max]
                set elmores [lmap load $loads {list [get_full_name $load] [sta::find_elmore $driver $load $rf $min_max]}]
                lappend snapshot [list $scene $min_max $rf $pi $elmores]
            }
        }
    }
    sta::set_cmd_scene [sta::find_scene $scene_before]
    return $snapshot
}

proc ::reclaim::parasitic_restore {driver_name snapshot} {
    set driver [sta::find_pin $driver_name]
    set scene_before [sta::cmd_scene]
    foreach entry $snapshot {
        lassign $entry scene min_max rf pi elmores
        if {![llength $pi]} { continue }
        sta::set_cmd_scene [sta::find_scene $scene]
        sta::set_pi_model_cmd $driver $rf $min_max {*}$pi
        foreach pair $elmores {
            lassign $pair load elmore
            sta::set_elmore_cmd $driver [sta::find_pin $load] $rf $min_max $elmore
        }
    }
    sta::set_cmd_scene [sta::find_scene $scene_before]
}

# Per-metre resistance and capacitance for a wire estimate in a scene:
# {high_r high_c low_r low_c} over the routing layers in use, or over the
# given layers only. M1's capacitance in the ASAP7 layer RC is a placeholder
# of 1e-10 pF/um, so the hold estimate has almost no wire capacitance.
proc ::reclaim::layer_rc_bounds {scene {names {}}} {
    set resistances {}
    set capacitances {}
    foreach layer [routing_layers_by_level] {
        if {[llength $names] ? [$layer getName] ni $names : ![routing_layer_in_use $layer]} { continue }
        lappend resistances [est::layer_resistance $layer $scene]
        lappend capacitances [est::layer_capacitance $layer $scene]
    }
    if {![llength $resistances]} { error "reclaim: no routing layer for a wire estimate" }
    return [list [tcl::mathfunc::max {*}$resistances] [tcl::mathfunc::max {*}$capacitances] \
        [tcl::mathfunc::min {*}$resistances] [tcl::mathfunc::min {*}$capacitances]]
}

# Length of a routed wire in DBU, from its paths' points.
proc ::reclaim::wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last ""
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} { break }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} { incr total [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
            set last [list $x $y]
        }
    }
    return $total
}

# A pi model and Elmore delays on a net's driver in every scene. The wire
# length is the half-perimeter of the pins' bounding box, or for a merged
# net the routed length of its two nets if that is more, because HPWL
# reads a 42-load net far too short. A load that the removal moved is
# reached over the removed buffer's place. Setup and slew take the highest
# layer RC, or the given layers', and hold the lowest.
proc ::reclaim::estimate_net {net {layers {}}} {
    variable removed_buffers
    set block [ord::get_db_block]
    set scale [expr {1e-6 / [$block getDbUnitsPerMicron]}]
    set routed 0
    set via ""
    set moved [dict create]
    dict for {name record} $removed_buffers {
        if {[dict get $record input_net] ne [$net getName]} { continue }
        set routed [dict get $record wire_length]
        set via [dict get $record place]
        foreach load [dict get $record loads] { dict set moved [join $load /] 1 }
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set point [list [$box xCenter] [$box yCenter] [sta::find_pin [$iterm getName]] [dict exists $moved [$iterm getName]]]
        if {[$iterm isOutputSignal]} { set driver $point } elseif {[$iterm isInputSignal]} { lappend loads $point }
    }
    if {$driver eq "" || ![llength $loads]} { return }
    lassign $driver x0 y0 driver_pin
    set xs [lmap point [concat [list $driver] $loads] {lindex $point 0}]
    set ys [lmap point [concat [list $driver] $loads] {lindex $point 1}]
    set length [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $routed) * $scale}]
    set sta_net [sta::find_net [$net getName]]
    set scene_before [sta::cmd_scene]
    foreach scene_name [scene_names] {
        set scene [sta::find_scene $scene_name]
        sta::set_cmd_scene $scene
        lassign [layer_rc_bounds $scene] high_r high_c low_r low_c
        if {[llength $layers]} { lassign [layer_rc_bounds $scene $layers] high_r high_c }
        foreach min_max {max min} r [list $high_r $low_r] c [list $high_c $low_c] {
            set pin_cap [$sta_net pin_capacitance $scene $min_max]
            set wire_cap [expr {$c * $length}]
            # a zero capacitance is refused, so the placeholder layers keep a trace
            set near [expr {max($wire_cap / 2.0, 1e-21)}]
            set far [expr {max($wire_cap / 2.0 + $pin_cap, 1e-21)}]
            set resistance [expr {max($r * $length, 1e-3)}]
            foreach rf {rise fall} {
                sta::set_pi_model_cmd $driver_pin $rf $min_max $near $resistance $far
                foreach load $loads {
                    lassign $load x y load_pin through
                    if {$through} {
                        lassign $via xv yv
                        set distance [expr {(abs($xv - $x0) + abs($yv - $y0) + abs($x - $xv) + abs($y - $yv)) * $scale}]
                    } else {
                        set distance [expr {(abs($x - $x0) + abs($y - $y0)) * $scale}]
                    }
                    # every load's cap sits behind the shared trunk, which matched a routed 42-load net to 1 ps
                    set elmore [expr {$r * $distance * ($wire_cap / 2.0 + $pin_cap)}]
                    sta::set_elmore_cmd $driver_pin $load_pin $rf $min_max [expr {max($elmore, 1e-18)}]
                }
            }
        }
    }
    sta::set_cmd_scene [sta::find_scene $scene_before]
}

# Removes a buffer from the main session. Its output net's loads go to its
# input net, and the instance and the output net are deleted. The output
# net's wire is detached and kept, so that the undo gives back the exact
# netlist and routing. Returns the merged net.
proc ::reclaim::remove_buffer {name} {
    variable removed_buffers
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "reclaim: no instance $name" }
    lassign [buffer_terms $inst] input output
    set input_net [$input getNet]
    set output_net [$output getNet]
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend terms [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]] }
    }
    set loads {}
    set load_pins {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        lappend load_pins [sta::find_pin [$iterm getName]]
    }
    set driver [sta::find_pin [[$inst findITerm [[$output getMTerm] getName]] getName]]
    set merged_driver ""
    set merged_loads {}
    foreach iterm [$input_net getITerms] {
        set pin [sta::find_pin [$iterm getName]]
        if {[$iterm isOutputSignal]} { set merged_driver $pin } elseif {[$iterm isInputSignal]} { lappend merged_loads $pin }
    }
    set routed 0
    foreach net [list $input_net $output_net] {
        if {[$net getWire] ne "NULL"} { incr routed [wire_length [$net getWire]] }
    }
    set box [$output getBBox]
    set record [dict create name $name master [[$inst getMaster] getName] \
        wire_length $routed place [list [$box xCenter] [$box yCenter]] \
        origin [$inst getOrigin] orient [$inst getOrient] status [$inst getPlacementStatus] \
        input_net [$input_net getName] output_net [$output_net getName] \
        sig_type [$output_net getSigType] terms $terms loads $loads wire "" \
        output_parasitics [parasitic_snapshot $driver $load_pins] \
        output_driver [get_full_name $driver] \
        input_driver [expr {$merged_driver eq "" ? "" : [get_full_name $merged_driver]}] \
        input_parasitics [expr {$merged_driver eq "" ? "" : [parasitic_snapshot $merged_driver $merged_loads]}]]

    foreach load $loads {
        lassign $load inst_name term_name
        set iterm [[$block findInst $inst_name] findITerm $term_name]
        $iterm disconnect
        $iterm connect $input_net
    }
    set wire [$output_net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set record wire $wire
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    dict set removed_buffers $name $record
    return $input_net
}

proc ::reclaim::restore_buffer {name} {
    variable removed_buffers
    if {![dict exists $removed_buffers $name]} { error "reclaim: buffer $name was not removed" }
    set record [dict get $removed_buffers $name]
    set block [ord::get_db_block]
    set input_net [$block findNet [dict get $record input_net]]
    set output_net [odb::dbNet_create $block [dict get $record output_net]]
    $output_net setSigType [dict get $record sig_type]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $record master]] $name]
    $inst setOrient [dict get $record orient]
    $inst setOrigin {*}[dict get $record origin]
    $inst setPlacementStatus [dict get $record status]
    foreach load [dict get $record loads] {
        lassign $load inst_name term_name
        set iterm [[$block findInst $inst_name] findITerm $term_name]
        $iterm disconnect
        $iterm connect $output_net
    }
    foreach term [dict get $record terms] {
        lassign $term term_name net_name
        set net [expr {$net_name eq [dict get $record output_net] ? $output_net : [$block findNet $net_name]}]
        [$inst findITerm $term_name] connect $net
    }
    if {[dict get $record wire] ne ""} { [dict get $record wire] attach $output_net }

    # parasitics as they were, on both nets
    parasitic_restore [dict get $record output_driver] [dict get $record output_parasitics]
    if {[dict get $record input_driver] ne ""} {
        parasitic_restore [dict get $record input_driver] [dict get $record input_parasitics]
    }
    dict unset removed_buffers $name
}

proc ::reclaim::merged_net {net_name} {
    variable removed_buffers
    dict for {name record} $removed_buffers {
        if {[dict get $record input_net] eq $net_name} { return 1 }
    }
    return 0
}

# A removal that stays for the round drops its kept wire.
proc ::reclaim::commit_removal {name} {
    variable removed_buffers
    set wire [dict get $removed_buffers $name wire]
    if {$wire ne ""} { odb::dbWire_destroy $wire }
    dict unset removed_buffers $name
}

# Hold slack per scene of the given endpoints, {scene {endpoint slack}},
# with the main session's worst over the scenes under the key main.
proc ::reclaim::scene_holds {endpoints} {
    set found [dict create main [dict create]]
    foreach name $endpoints {
        dict set found main $name [lindex [pin_slacks $name] 1]
    }
    set pins [lmap name $endpoints {endpoint_object $name}]
    foreach scene [scene_names] {
        dict set found $scene [dict create]
        if {![llength $pins]} { continue }
        foreach end [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
            set slack [time_ps [$end slack]]
            if {abs($slack) > 1e20} { continue }
            dict set found $scene [get_full_name [$end pin]] $slack
        }
    }
    return $found
}

# The first hold failure that a removal causes in any scene, {endpoint scene
# predicted}, or empty. An endpoint's slack at acceptance is predicted as
# for screening, from its start slack and its change in the main session
# before the removal, and the removal's own change is the one that the main
# session shows in that scene.
proc ::reclaim::scene_hold_failure {before after} {
    variable start_main
    variable start_accept
    dict for {scene endpoints} $before {
        if {$scene eq "main"} { continue }
        dict for {pin was} $endpoints {
            if {![dict exists $after $scene $pin] || ![dict exists $start_main $pin]
                || ![dict exists $start_accept $scene endpoints $pin]} { continue }
            set change [expr {[dict get $after $scene $pin] - $was}]
            if {$change >= 0} { continue }
            set start_hold [lindex [dict get $start_accept $scene endpoints $pin] 1]
            set main_start [lindex [dict get $start_main $pin] 1]
            set main_before [dict get $before main $pin]
            if {"inf" in [list $start_hold $main_start $main_before]} { continue }
            set predicted [expr {$start_hold + $main_before - $main_start + $change}]
            if {$predicted < [hold_floor $start_hold 1] - $::reclaim::slack_epsilon} {
                return [list $pin $scene $predicted]
            }
        }
    }
    return {}
}

# Screening failures in failing that baseline lacks or that are worse there,
# {pin check scene predicted floor} in the order screened.
proc ::reclaim::new_failures {baseline failing {first 0}} {
    set found {}
    dict for {pin failures} $failing {
        foreach failure $failures {
            lassign $failure scene check predicted floor
            set was ""
            if {[dict exists $baseline $pin]} {
                foreach old [dict get $baseline $pin] {
                    if {[lrange $old 0 1] eq [list $scene $check]} { set was [lindex $old 2] }
                }
            }
            if {$was eq "" || $predicted < $was - $::reclaim::slack_epsilon} {
                lappend found [list $pin $check $scene $predicted $floor]
                if {$first} { return $found }
            }
        }
    }
    return $found
}

# The first of them as {check scene predicted}, or empty.
proc ::reclaim::new_failure_detail {baseline failing} {
    return [lrange [lindex [new_failures $baseline $failing 1] 0] 1 3]
}

# Judges the removal as it stands in the main session, {check scene slack}
# or empty when it passes.
proc ::reclaim::judge_removal {electrical_before hold_before endpoints} {
    variable removal_baseline
    variable removal_electrical_after [electrical_slacks]
    set damage [electrical_damage $electrical_before $removal_electrical_after]
    if {[llength $damage]} {
        lassign $damage kind pin slack
        set scene ""
        if {[dict exists [scene_electrical_slacks $kind [list $pin]] $pin]} {
            set scenes [dict get [scene_electrical_slacks $kind [list $pin]] $pin]
            dict for {name value} $scenes {
                if {$value <= $slack + 0.001} { set scene $name }
            }
        }
        return [list $kind $scene $slack]
    }
    set now [main_slacks]
    set failing [dict create]
    dict for {pin slacks} $now {
        set failures [screen_endpoint $pin $slacks]
        if {[llength $failures]} { dict set failing $pin $failures }
    }
    set failure [new_failure_detail $removal_baseline $failing]
    if {[llength $failure]} { return $failure }
    if {[llength $endpoints]} {
        set failure [scene_hold_failure $hold_before [scene_holds $endpoints]]
        if {[llength $failure]} {
            lassign $failure pin scene predicted
            return [list hold $scene $predicted]
        }
    }
    return {}
}

# Screens one removal in the main session. A removal that fails setup or
# slew is tried once more with the merged net on the promotion layers. The
# removal stays applied unless the outcome is kept. Returns a dict with
# outcome (removed, promoted or kept), role, and for a kept buffer check,
# scene and slack.
proc ::reclaim::screen_removal {name batch} {
    variable removal_baseline
    variable removal_electrical
    variable removal_electrical_after
    variable buffer_roles
    if {$removal_baseline eq ""} { set removal_baseline [screen_all] }
    if {$removal_electrical eq ""} { set removal_electrical [electrical_slacks] }
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "reclaim: no instance $name" }
    if {[set protection [protection $name]] ne ""} { error "reclaim: buffer $name is protected ($protection)" }
    foreach net [instance_nets $inst] {
        if {[net_is_protected $net]} { error "reclaim: buffer $name is on protected net $net" }
    }
    lassign [buffer_role $name] role role_scene role_figure
    dict set buffer_roles $name $role
    lassign [buffer_terms $inst] input output
    set endpoints [lmap endpoint [get_fanout -from [sta::find_pin [$output getName]] -endpoints_only -flat] {get_full_name $endpoint}]
    set hold_before [scene_holds $endpoints]
    set electrical_before $removal_electrical
    set result [dict create outcome removed role $role role_scene $role_scene role_figure $role_figure \
        input_net [[$input getNet] getName] output_net [[$output getNet] getName] \
        master [[$inst getMaster] getName]]

    set merged [remove_buffer $name]
    estimate_net $merged
    set failure [judge_removal $electrical_before $hold_before $endpoints]
    if {[llength $failure] && [lindex $failure 0] in {setup slew}} {
        set layers [promotion_layers]
        estimate_net $merged $layers
        set promoted [judge_removal $electrical_before $hold_before $endpoints]
        if {![llength $promoted]} {
            set removal_electrical $removal_electrical_after
            dict set result outcome promoted
            dict set result layers $layers
            return $result
        }
    }
    if {[llength $failure]} {
        restore_buffer $name
        lassign $failure check scene slack
        dict set result outcome kept
        dict set result check $check
        dict set result scene $scene
        dict set result slack [format %.2f $slack]
    } else {
        set removal_electrical $removal_electrical_after
    }
    return $result
}

# Removals for a footprint round, screened with the round's other edits in
# place and no two edits on one net. Returns the round's edits for them, a
# removal followed by the promotion of its merged net where it needs one. The
# main session is left as it was.
proc ::reclaim::screen_removals {batch edits} {
    variable buffer_reasons
    variable buffer_untried
    variable removal_baseline
    variable removal_electrical
    set block [ord::get_db_block]
    set used [dict create]
    foreach edit $edits {
        lassign $edit kind name
        if {$kind eq "promote"} {
            dict set used $name 1
        } else {
            foreach net [instance_nets [$block findInst $name]] { dict set used $net 1 }
        }
    }
    variable removals_screened 1
    apply_edits $edits do
    set removal_baseline [screen_all]
    set removal_electrical [electrical_slacks]
    set candidates [removal_candidates]
    set found {}
    set outcomes [dict create removed 0 promoted 0 kept 0 shared_net 0]
    set checks [dict create]
    set roles [dict create repeater 0 hold_fix 0]
    set limit [setting footprint_batch_size]
    foreach name $candidates {
        if {![budget_left [setting screen_budget_share]]} {
            dict set buffer_untried $name 1
            continue
        }
        if {[llength $found] >= $limit} {
            dict set buffer_reasons $name [list round_full "" "" ""]
            continue
        }

        # A buffer that shares a net with an edit of the round is screened
        # all the same, so that it is listed with the check it fails.
        set nets [instance_nets [$block findInst $name]]
        set clash 0
        foreach net $nets {
            if {[dict exists $used $net]} { set clash 1 }
        }
        set electrical_before $removal_electrical
        set result [screen_removal $name $batch]
        dict incr roles [dict get $result role]
        if {[dict get $result outcome] eq "kept"} {
            dict incr outcomes kept
            dict incr checks [dict get $result check]
            dict set buffer_reasons $name [list [dict get $result check] [dict get $result slack] \
                [expr {[dict get $result check] eq "capacitance" ? "fF" : "ps"}] [dict get $result scene]]
            continue
        }
        if {$clash} {
            restore_buffer $name
            set removal_electrical $electrical_before
            dict incr outcomes shared_net
            dict set buffer_reasons $name [list round_full "" "" ""]
            continue
        }
        dict incr outcomes [dict get $result outcome]
        foreach net $nets { dict set used $net 1 }
        lappend found [list $name $result]
        # until the round is judged, a removal that passed screening reads as undone by acceptance
        dict set buffer_reasons $name [list acceptance "" "" ""]
    }
    if {[dict size $buffer_untried]} {
        note "time budget reached: [dict size $buffer_untried] buffers not tried"
    }

    set removals {}
    foreach entry [lreverse $found] {
        lassign $entry name result
        restore_buffer $name
    }
    foreach entry $found {
        lassign $entry name result
        lappend removals [list remove_buffer $name [dict get $result master] [dict get $result input_net] [dict get $result output_net]]
        if {[dict get $result outcome] eq "promoted"} {
            lappend removals [list promote [dict get $result input_net] {*}[dict get $result layers]]
        }
    }
    apply_edits $edits undo
    set removal_baseline ""
    set removal_electrical ""
    note "footprint batch $batch: [llength $candidates] removal candidates ([dict get $roles repeater] repeaters and\
        [dict get $roles hold_fix] hold fixes screened), [dict get $outcomes removed] removed,\
        [dict get $outcomes promoted] with promotion, [dict get $outcomes shared_net] passed on a net of another edit,\
        [dict get $outcomes kept] kept ([join [lmap {check count} $checks {list $check $count}] {, }])"
    return $removals
}

# Kept removals of a role, as {instance master}, by the roles read at
# screening.
proc ::reclaim::kept_removals {role} {
    variable footprint_edits
    variable buffer_roles
    set found {}
    foreach edit $footprint_edits {
        lassign $edit kind name master
        if {$kind eq "remove_buffer" && [dict get $buffer_roles $name] eq $role} { lappend found [list $name $master] }
    }
    return $found
}

proc ::reclaim::removal_count {role} {
    return [llength [kept_removals $role]]
}

# Fast-corner Liberty leakage of the kept removals of a role, in uW.
proc ::reclaim::removal_saving {role} {
    set total 0.0
    foreach removal [kept_removals $role] {
        set total [expr {$total + [master_leakage [lindex $removal 1]]}]
    }
    return [expr {$total * 1e-6}]
}

# Child side of a removal in the reroute round. Returns the merged net.
proc ::reclaim::child_remove_buffer {block name master input_name output_name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "reclaim: no instance $name" }
    if {[[$inst getMaster] getName] ne $master} { error "reclaim: $name is not $master" }
    set input_net [$block findNet $input_name]
    set output_net [$block findNet $output_name]
    if {$input_net eq "NULL" || $output_net eq "NULL"} { error "reclaim: buffer $name lacks net $input_name or $output_name" }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend found [[$iterm getNet] getName] }
    }
    if {$input_name ni $found || $output_name ni $found} { error "reclaim: buffer $name is not between $input_name and $output_name" }
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return $input_net
}
