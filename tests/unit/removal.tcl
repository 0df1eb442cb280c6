# Buffer and hold-cell removal on the reduced start, in both modes

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

# A hold cell needed only in div at the fast corner needs every scene, so
# both modes are read. The start acceptance is made up from the endpoints of
# the main session.
slow_corner
fast_corner
both_modes
layer_rc

set scenes {func_slow func_fast div_slow div_fast}
set layer_rc_script [file join $platform setRC.tcl]

proc slow_scene {scene} {
    lassign [::reclaim::scene_parts $scene] mode corner
    return [expr {[dict get $::reclaim::corners $corner role] eq "slow"}]
}

# made-up acceptance

# The slow scenes' WNS is 0 ps at one endpoint away from every case, so that
# only its own path is near-critical.
proc case_start {entries} {
    set critical [list]
    foreach scene $::scenes {
        if {[slow_scene $scene]} { lappend critical [list $scene $::critical_endpoint 0 0.0] }
    }
    return [made_up_start $::scenes [concat $critical $entries]]
}

# buffers

proc buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [::reclaim::is_buffer_master [$master getName]]} { lappend found $inst }
    }
    return $found
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
        if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half-perimeter of the net that a removal would leave, in microns.
proc merged_length {inst} {
    set xs {}
    set ys {}
    foreach net [list [[pin_of $inst input] getNet] [[pin_of $inst output] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} { continue }
            lassign [center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

# The arc delay of a buffer on its early path, and the path's endpoint, in
# one scene.
proc early_arc {name scene} {
    set endpoint ""
    foreach end [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene] {
        set endpoint [get_full_name [$end pin]]
    }
    utl::redirectStringBegin
    report_checks -through [get_pins $name/Y] -path_delay min -scenes $scene
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\(} $line -> delay pin] && $pin eq "$name/Y"} {
            return [list $delay $endpoint]
        }
    }
    error "no early path through $name/Y in $scene"
}

# Path ends give slack in seconds.
proc endpoint_slack {pin delay scene} {
    set ends [find_timing_paths -to [::reclaim::endpoint_object $pin] -path_delay $delay -scenes $scene]
    if {![llength $ends]} { return inf }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc unprotected {inst} {
    if {[::reclaim::protection [$inst getName]] ne ""} { return 0 }
    foreach direction {input output} {
        set iterm [pin_of $inst $direction]
        if {$iterm eq "" || [::reclaim::net_is_protected [[$iterm getNet] getName]]} { return 0 }
    }
    return 1
}

# A hold cell for div at the fast corner: its endpoint there has between 9
# and its arc delay less 1 ps of hold, so it sits 6 ps or more above the
# hold floor of 3 ps, beyond the critical margin of 5 ps, and fails hold
# without the cell. The same endpoint gets 100 ps in the other scenes.
proc pick_hold_case {} {
    foreach inst [buffers] {
        if {![unprotected $inst]} { continue }
        set name [$inst getName]
        set worst [get_property [get_pins $name/Y] slack_min]
        if {$worst < 8.0 || $worst > 14.0} { continue }
        lassign [early_arc $name div_fast] delay endpoint
        if {$endpoint eq "" || ![dict exists $::reclaim::start_main $endpoint]} { continue }
        set hold [endpoint_slack $endpoint min div_fast]
        if {$hold eq "inf" || $hold < 9.0 || $hold > $delay - 1.0} { continue }
        return [dict create name $name master [[$inst getMaster] getName] endpoint $endpoint hold $hold delay $delay]
    }
    error "no unprotected buffer whose endpoint's div_fast hold lies between 9 ps and its own delay less 1 ps"
}

# Repeaters with 30 ps or more of hold in every scene, the longest merged
# net first, and one under 30 um for a plain removal.
proc pick_repeaters {} {
    set ranked {}
    foreach inst [buffers] {
        if {![unprotected $inst]} { continue }
        set name [$inst getName]
        if {[get_property [get_pins $name/Y] slack_min] < 30.0} { continue }
        if {[llength [[[pin_of $inst output] getNet] getITerms]] < 2} { continue }
        lappend ranked [list $name [merged_length $inst]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set long [lindex $ranked 0]
    set short ""
    foreach entry $ranked {
        if {[lindex $entry 1] < 30.0 && [lindex $entry 1] > 5.0} { set short $entry; break }
    }
    if {$long eq "" || $short eq "" || [lindex $long 1] < 20.0} { error "no repeaters on merged nets of 20 um or more and 5 to 30 um: [lrange $ranked 0 3]" }
    return [list {*}$long [lindex $short 0]]
}

proc cone_cells {pin} {
    set names {}
    foreach inst [get_fanin -to [::reclaim::endpoint_object $pin] -flat -only_cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst ni {"" NULL}} { lappend names [$db_inst getName] }
    }
    return $names
}

# An endpoint whose cone holds none of the buffers nor their drivers.
proc pick_critical_endpoint {avoid} {
    set nets {}
    foreach name $avoid {
        set inst [[ord::get_db_block] findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
        }
    }
    foreach pin [lsort [dict keys $::reclaim::start_main]] {
        if {"inf" in [dict get $::reclaim::start_main $pin]} { continue }
        set cells [cone_cells $pin]
        if {[llength $cells] < 2} { continue }
        set clear 1
        foreach cell $cells {
            if {$cell in $avoid} { set clear 0; break }
            foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $nets} { set clear 0 }
            }
        }
        if {$clear} { return $pin }
    }
    error "no endpoint clear of the chosen buffers"
}

# netlist around an instance, to compare after an undo
proc netlist_of {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { return [list missing $name] }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        if {[$net getSigType] in {POWER GROUND}} {
            lappend nets [list [[$iterm getMTerm] getName] [$net getName]]
            continue
        }
        lappend nets [list [[$iterm getMTerm] getName] [$net getName] [lsort [lmap other [$net getITerms] {$other getName}]]]
    }
    return [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus] \
        [lsort $nets] [llength [$block getInsts]] [llength [$block getNets]]]
}

proc candidate_names {} {
    return [lmap entry [::reclaim::removal_candidates] {lindex $entry 0}]
}

# The layers other than M6 and M7 get a thousand times their resistance, so
# that an estimate on the highest layer RC fails any net while the pair
# stays as it was. set_layer_rc without -capacitance clears the capacitance,
# so both are given, and the platform's script puts everything back.
proc inflated_layers {body} {
    set capacitance {M1 1e-10 M2 1.84542E-01 M3 1.53955E-01 M4 1.89434E-01 M5 1.71593E-01}
    set resistance {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02}
    try {
        foreach {layer value} $resistance {
            set_layer_rc -layer $layer -resistance [expr {$value * 1000}] -capacitance [dict get $capacitance $layer]
        }
        uplevel 1 $body
    } finally {
        source $::layer_rc_script
    }
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        read_start_session

        set hold_case [pick_hold_case]
        puts "hold case: $hold_case"
        lassign [pick_repeaters] long_repeater long_length short_repeater
        puts "repeaters: $long_repeater on $long_length um, $short_repeater"
        set sram_buffer ""
        set port_buffer ""
        foreach inst [buffers] {
            set reason [::reclaim::protection [$inst getName]]
            if {$reason eq "sram_interface" && $sram_buffer eq ""} { set sram_buffer [$inst getName] }
            if {$reason eq "port_buffer" && $port_buffer eq ""} { set port_buffer [$inst getName] }
        }
        if {$sram_buffer eq "" || $port_buffer eq ""} { error "no buffer on an SRAM interface net or at a port" }
        set critical_endpoint [pick_critical_endpoint [list [dict get $hold_case name] $long_repeater $short_repeater]]
        puts "critical endpoint: $critical_endpoint"

        set hold_start [case_start [list \
            [list div_fast [dict get $hold_case endpoint] 1 [dict get $hold_case hold]]]]
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    set ::reclaim::start_accept $::hold_start
}

# candidates

::unit::test candidates {
    loaded
    set names [candidate_names]
    set problems {}
    foreach name [list [dict get $hold_case name] $long_repeater $short_repeater] {
        if {$name ni $names} { lappend problems "$name is not a candidate" }
    }
    foreach name [list $sram_buffer $port_buffer] {
        if {$name in $names} { lappend problems "$name ([::reclaim::protection $name]) is a candidate" }
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

# SRAM interface

# A refusal may come back as an outcome or as an error, but it must name the
# protection and leave the netlist as it was.
::unit::test sram_buffer_refused {
    loaded
    set before [netlist_of $sram_buffer]
    set code [catch {::reclaim::screen_removal $sram_buffer 61} result]
    ::unit::equal $before [netlist_of $sram_buffer] "netlist around $sram_buffer"
    if {[string match "invalid command name*" $result]} { ::unit::fail $result }
    if {$code} {
        if {![regexp -nocase {protect|sram} $result]} { ::unit::fail "error '$result' names no protection" }
    } else {
        ::unit::equal kept [dict get $result outcome] "outcome for $sram_buffer"
        if {![regexp -nocase {protect|sram} [dict get $result check]]} { ::unit::fail "check of '$result' names no protection" }
    }
}

# hold cell at div_fast

::unit::test hold_cell_role {
    loaded
    set role [::reclaim::buffer_role [dict get $hold_case name]]
    ::unit::equal hold_fix [lindex $role 0] "role of [dict get $hold_case name] ($role)"
}

::unit::test hold_cell_kept_at_div_fast {
    loaded
    set name [dict get $hold_case name]
    set before [netlist_of $name]
    set result [::reclaim::screen_removal $name 62]
    ::unit::equal kept [dict get $result outcome] "outcome ($result)"
    ::unit::equal hold [dict get $result check] "check ($result)"
    ::unit::equal div_fast [dict get $result scene] "scene ($result)"
    set slack [dict get $result slack]
    ::unit::true {[string is double -strict $slack] && $slack < [::reclaim::setting hold_guard]} \
        "slack '$slack' is not below the hold floor of [::reclaim::setting hold_guard] ps"
    ::unit::equal $before [netlist_of $name] "netlist around $name after the undo"
}

# The undo gives back the endpoint's hold slack of the start in the main
# session.
::unit::test hold_cell_undo_restores_timing {
    loaded
    set name [dict get $hold_case name]
    set endpoint [dict get $hold_case endpoint]
    if {[[ord::get_db_block] findInst $name] eq "NULL"} { ::unit::fail "$name was left removed by an earlier case" }
    set result [::reclaim::screen_removal $name 63]
    set start [lindex [dict get $::reclaim::start_main $endpoint] 1]
    set after [lindex [::reclaim::pin_slacks $endpoint] 1]
    ::unit::near $start $after 0.01 "hold slack at $endpoint after the undo ($result)"
}

# repeaters

::unit::test repeater_role {
    loaded
    set role [::reclaim::buffer_role $long_repeater]
    ::unit::equal repeater [lindex $role 0] "role of $long_repeater ($role)"
}

# With the highest layer RC raised a thousandfold, the merged net fails on
# its estimate and passes once promoted to M6 and M7. These cases come last,
# because a removal that passes may stay applied in the session.
::unit::test repeater_promoted {
    loaded
    inflated_layers {
        set result [::reclaim::screen_removal $long_repeater 64]
    }
    ::unit::equal promoted [dict get $result outcome] "outcome for $long_repeater on $long_length um ($result)"
}

::unit::test repeater_removed {
    loaded
    set result [::reclaim::screen_removal $short_repeater 65]
    ::unit::equal removed [dict get $result outcome] "outcome for $short_repeater ($result)"
}

::unit::finish
