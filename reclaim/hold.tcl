# holding nets in place while the router runs, and comparing their wires

proc ::reclaim::find_net {net} {
    if {[regexp {^_[0-9a-f]+_p_odb__dbNet$} $net]} { return $net }
    set found [[ord::get_db_block] findNet $net]
    if {$found eq "NULL"} { error "reclaim: no net $net" }
    return $found
}

# Every shape of a net's wire, sorted, so that two encodings of the same
# geometry compare equal: {layer xMin yMin xMax yMax} for a segment or patch
# and {via NAME x y} for a via.
proc ::reclaim::wire_signature {net} {
    set net [find_net $net]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set starts 1
    set x 0
    set y 0
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} { break }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set starts 1
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                if {!$starts} {
                    set shape [$wire getShape [$decoder getJunctionId]]
                    set box [$shape getBox]
                    lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                set starts 0
            } \
            $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
                set shape [$wire getShape [$decoder getJunctionId]]
                lassign [$shape getViaXY] x y
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend shapes [list via [$via getName] $x $y]
                set starts 0
            } \
            $odb::dbWireDecoder_RECT {
                lassign [rect_offsets $wire [$decoder getJunctionId]] left bottom right top
                lappend shapes [list [[$decoder getLayer] getName] [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}]]
            }
    }
    return [lsort $shapes]
}

# getRect takes output arguments that Tcl cannot pass, so a patch's offsets
# are read from the wire's own data words.
proc ::reclaim::rect_offsets {wire index} {
    return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

proc ::reclaim::wire_signatures {names} {
    set signatures [dict create]
    foreach name $names { dict set signatures $name [wire_signature $name] }
    return $signatures
}

# Names whose wire differs from its signature
proc ::reclaim::changed_wires {signatures} {
    set changed {}
    dict for {name signature} $signatures {
        if {[wire_signature $name] ne $signature} { lappend changed $name }
    }
    return $changed
}

proc ::reclaim::check_protected_wires {signatures} {
    set changed [changed_wires $signatures]
    if {[llength $changed]} { error "reclaim: the round moved protected net [lindex $changed 0]" }
    return [dict size $signatures]
}

# Copies a wire op by op into an empty one. With first_type the first path
# takes that wire type, and every other path keeps its own. Junctions are
# mapped through the ids that the encoder hands out, so a branch starts where
# it did.
proc ::reclaim::encode_wire {source target {first_type ""}} {
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $source
    $encoder begin $target
    set junctions [dict create]
    set pending {}
    set paths 0
    while 1 {
        set opcode [$decoder next]

        # A path start is written once its rule, if any, has been read.
        if {[llength $pending] && $opcode != $odb::dbWireDecoder_RULE} {
            start_path $encoder $pending ""
            set pending {}
        }
        if {$opcode == $odb::dbWireDecoder_END_DECODE} { break }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set type [$decoder getWireType]
                if {!$paths && $first_type ne ""} { set type $first_type }
                incr paths
                set junction ""
                if {$opcode != $odb::dbWireDecoder_PATH} {
                    set old [$decoder getJunctionValue]
                    if {![dict exists $junctions $old]} { error "reclaim: wire of [[$source getNet] getName] branches from unknown junction $old" }
                    set junction [dict get $junctions $old]
                }
                set pending [list $opcode [$decoder getLayer] $type $junction]
            } \
            $odb::dbWireDecoder_RULE {
                start_path $encoder $pending [$decoder getRule]
                set pending {}
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                # The overloads that take a point property do not reach Tcl
                # (three integers land on the extension), so a property
                # stops the copy instead of being lost.
                if {[$decoder getProperty]} { error "reclaim: cannot copy the wire of [[$source getNet] getName]: point property [$decoder getProperty]" }
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    set id [$encoder addPoint {*}[$decoder getPoint]]
                } else {
                    set id [$encoder addPoint {*}[$decoder getPoint_ext]]
                }
                dict set junctions [$decoder getJunctionId] $id
            } \
            $odb::dbWireDecoder_VIA {
                dict set junctions [$decoder getJunctionId] [$encoder addVia [$decoder getVia]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$decoder getTechVia]]
            } \
            $odb::dbWireDecoder_RECT {
                $encoder addRect {*}[rect_offsets $source [$decoder getJunctionId]]
            } \
            $odb::dbWireDecoder_ITERM {
                $encoder addITerm [$decoder getITerm]
            } \
            $odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$decoder getBTerm]
            } \
            default {
                error "reclaim: cannot copy the wire of [[$source getNet] getName]: opcode $opcode"
            }
    }
    $encoder end
    if {!$paths} { error "reclaim: wire of [[$target getNet] getName] has no path" }
}

proc ::reclaim::start_path {encoder pending rule} {
    lassign $pending opcode layer type junction
    set tail [expr {$rule eq "" || $rule eq "NULL" ? {} : [list $rule]}]
    switch -- $opcode \
        $odb::dbWireDecoder_PATH { $encoder newPath $layer $type {*}$tail } \
        $odb::dbWireDecoder_JUNCTION { $encoder newPath $junction $type {*}$tail } \
        $odb::dbWireDecoder_SHORT { $encoder newPathShort $junction $layer $type {*}$tail } \
        $odb::dbWireDecoder_VWIRE { $encoder newPathVirtualWire $junction $layer $type {*}$tail }
}

# The detailed router never rips up a net whose first path is FIXED, so a
# held net's wire is detached and a copy with a FIXED first path takes its
# place for the route. Returns {net wire copy}.
proc ::reclaim::hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    $wire detach
    set copy [odb::dbWire_create $net]
    encode_wire $wire $copy FIXED
    return [list $net $wire $copy]
}

proc ::reclaim::hold_wires {names} {
    set held {}
    foreach name $names {
        set entry [hold_wire [find_net $name]]
        if {[llength $entry]} { lappend held $entry }
    }
    return $held
}

# Each held net gets its own wire back, whatever the router left on it.
proc ::reclaim::release_wires {held} {
    foreach entry $held {
        lassign $entry net wire copy
        set now [$net getWire]
        if {$now ne "NULL"} { odb::dbWire_destroy $now }
        $wire attach $net
    }
}

# The edits whose instance comes within sites placement sites of a pin, in x
# and in y, measured between the pin's box and the instance's box.
proc ::reclaim::edits_near_pin {edits inst_name term_name sites} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "reclaim: no instance $inst_name" }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} { error "reclaim: no pin $inst_name/$term_name" }
    set pin [$iterm getBBox]
    set reach [expr {$sites * [site_width]}]
    set near {}
    foreach edit $edits {
        set other [$block findInst [lindex $edit 1]]
        if {[lindex $edit 0] ne "resize" || $other eq "NULL"} { continue }
        if {[boxes_within [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] [inst_box $other] $reach]} {
            lappend near $edit
        }
    }
    return $near
}

proc ::reclaim::site_width {} {
    foreach row [[ord::get_db_block] getRows] {
        return [[$row getSite] getWidth]
    }
    error "reclaim: the block has no rows"
}

proc ::reclaim::inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::reclaim::boxes_within {first second reach} {
    lassign $first x0 y0 x1 y1
    lassign $second a b c d
    return [expr {$a <= $x1 + $reach && $x0 <= $c + $reach && $b <= $y1 + $reach && $y0 <= $d + $reach}]
}
