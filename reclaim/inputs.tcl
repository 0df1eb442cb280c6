# input checks, all before the first edit

proc ::reclaim::check_declarations {} {
    variable corners
    variable modes
    if {![llength [corners_with_role slow]]} { fail "no slow corner declared" }
    if {![llength [corners_with_role fast]]} { fail "no fast corner declared" }
    if {![dict size $modes]} { fail "no mode declared" }
    dict for {name corner} $corners {
        foreach path [concat [dict get $corner liberty] [list [dict get $corner spef] [dict get $corner rcx_rules]]] {
            if {![file exists $path]} { fail "missing file: $path" }
        }
    }
    dict for {name mode} $modes {
        foreach path [dict get $mode sdc] {
            if {![file exists $path]} { fail "missing file: $path" }
        }
    }
}

proc ::reclaim::check_layout {} {
    set block [ord::get_db_block]
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} { incr unplaced }
    }
    if {$unplaced} { fail "database is not placed: $unplaced instances" }
    set unrouted 0
    foreach net [$block getNets] {
        if {![signal_net $net]} { continue }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    if {$unrouted} { fail "database is not routed: $unrouted nets" }
}

# Every master in use, and every flavour of its family, has a Liberty cell at
# every corner; a flavour that one corner lacks would be swapped in blind.
proc ::reclaim::check_liberty_cover {} {
    variable corners
    set used [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![$master isBlock]} { continue }
        dict set used [$master getName] 1
    }
    dict for {name corner} $corners {
        set libraries [corner_libraries $name]
        foreach master [dict keys $used] {
            if {[find_fast_lib_cell $master $libraries] eq ""} {
                fail "corner $name has no Liberty cell for master $master"
            }
            foreach flavour [concat [higher_flavours $master] [lower_flavours $master]] {
                if {[find_fast_lib_cell $flavour $libraries] eq ""} {
                    fail "corner $name lacks flavour $flavour of family [dict get $::reclaim::master_family $master]"
                }
            }
        }
    }
}

proc ::reclaim::check_layer_rc {} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} { continue }
        if {![routing_layer_in_use $layer]} { continue }
        set resistance [est::layer_resistance $layer [sta::find_scene [sta::cmd_scene]]]
        if {$resistance <= 0} { fail "routing layer [$layer getName] has no resistance" }
    }
}

proc ::reclaim::routing_layer_in_use {layer} {
    variable used_layers
    if {![info exists used_layers]} {
        set used_layers [dict create]
        foreach net [[ord::get_db_block] getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} { continue }
            foreach {name length} [wire_layer_lengths $wire] { dict set used_layers $name 1 }
        }
    }
    return [dict exists $used_layers [$layer getName]]
}

proc ::reclaim::wire_layer_lengths {wire} {
    set found {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} { break }
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL"} { lappend found [$layer getName] 1 }
        }
    }
    return $found
}

# SPEF against our own extraction, by total capacitance per net.
proc ::reclaim::read_spef_caps {path} {
    set caps [dict create]
    set names [dict create]
    set channel [open $path]
    set in_map 0
    set scale 1.0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> amount unit]} {
            set scale [expr {$amount * [dict get {FF 1.0 PF 1000.0 NF 1e6} [string toupper $unit]]}]
            continue
        }
        if {[string match "\*NAME_MAP*" $line]} { set in_map 1; continue }
        if {$in_map} {
            if {[regexp {^(\*[0-9]+)\s+(\S+)} $line -> key name]} {
                dict set names $key $name
                continue
            }
            if {[string trim $line] eq ""} { continue }
            set in_map 0
        }
        if {[string match "\*D_NET *" $line]} {
            lassign $line - name cap
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            dict set caps [string map {\\ ""} $name] [expr {$cap * $scale}]
        }
    }
    close $channel
    return $caps
}

proc ::reclaim::compare_spef {corner given ours} {
    set given_caps [read_spef_caps $given]
    set our_caps [read_spef_caps $ours]
    set missing 0
    set total_given 0.0
    set total_ours 0.0
    set worst 0.0
    set worst_net ""
    dict for {net cap} $our_caps {
        if {![dict exists $given_caps $net]} { incr missing; continue }
        set other [dict get $given_caps $net]
        set total_given [expr {$total_given + $other}]
        set total_ours [expr {$total_ours + $cap}]
        if {$cap > 1.0 || $other > 1.0} {
            set difference [expr {abs($cap - $other) / max($cap, $other)}]
            if {$difference > $worst} { set worst $difference; set worst_net $net }
        }
    }
    if {$missing} { fail "SPEF for corner $corner does not match the database: $missing nets missing" }
    set total [expr {$total_ours > 0 ? abs($total_given - $total_ours) / $total_ours : 0.0}]
    if {$total > [setting spef_total_tolerance] || $worst > [setting spef_net_tolerance]} {
        fail [format "SPEF for corner %s differs from extraction: total %.1f%%, worst net %s %.1f%%" \
            $corner [expr {100 * $total}] $worst_net [expr {100 * $worst}]]
    }
    note [format "SPEF for corner %s agrees with extraction: total %.2f%%, worst net %.1f%%" $corner [expr {100 * $total}] [expr {100 * $worst}]]
}
