# Wire signatures of every signal net of a database, or a copy with one net moved

source $::env(UNIT_WIRES_LOADER)
read_db $::env(UNIT_WIRES_DB)
set block [ord::get_db_block]

# Opcodes of a wire as a list, so that it can be written again with one
# point moved.
proc wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } $odb::dbWireDecoder_SHORT {
                lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } $odb::dbWireDecoder_VWIRE {
                lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_VIA {
                lappend ops [list via [$decoder getVia] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
            } $odb::dbWireDecoder_ITERM {
                lappend ops [list iterm [$decoder getITerm]]
            } $odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [$decoder getBTerm]]
            } default {
                error "wire opcode $opcode of [[$wire getNet] getName] is not handled here"
            }
    }
    return $ops
}

proc write_wire {net ops} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    foreach op $ops {
        set rest [lrange $op 1 end]
        switch -- [lindex $op 0] {
            path { $encoder newPath {*}$rest }
            junction { $encoder newPath [dict get $ids [lindex $rest 0]] [lindex $rest 2] }
            short { $encoder newPathShort [dict get $ids [lindex $rest 0]] {*}[lrange $rest 1 2] }
            vwire { $encoder newPathVirtualWire [dict get $ids [lindex $rest 0]] {*}[lrange $rest 1 2] }
            point { dict set ids [lindex $rest 2] [$encoder addPoint {*}[lrange $rest 0 1]] }
            point_ext { dict set ids [lindex $rest 3] [$encoder addPoint {*}[lrange $rest 0 2]] }
            via { dict set ids [lindex $rest 1] [$encoder addVia [lindex $rest 0]] }
            tech_via { dict set ids [lindex $rest 1] [$encoder addTechVia [lindex $rest 0]] }
            rect { $encoder addRect {*}$rest }
            iterm { $encoder addITerm {*}$rest }
            bterm { $encoder addBTerm {*}$rest }
        }
    }
    $encoder end
}

# The last straight segment grows by one site width along its own
# direction, so the net keeps its shape count.
proc moved_ops {ops site} {
    for {set index [expr {[llength $ops] - 1}]} {$index > 0} {incr index -1} {
        lassign [lindex $ops $index] kind x y id
        lassign [lindex $ops [expr {$index - 1}]] previous px py
        if {$kind ne "point" || $previous ne "point"} { continue }
        if {$py == $y} {
            set x [expr {$x + ($x >= $px ? $site : -$site)}]
        } else {
            set y [expr {$y + ($y >= $py ? $site : -$site)}]
        }
        return [lreplace $ops $index $index [list point $x $y $id]]
    }
    error "no straight segment to move"
}

if {[info exists ::env(UNIT_WIRES_MOVE)]} {
    set net [$block findNet $::env(UNIT_WIRES_MOVE)]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "no routed net $::env(UNIT_WIRES_MOVE)" }
    write_wire $net [moved_ops [wire_ops [$net getWire]] [::reclaim::site_width]]
    write_db $::env(UNIT_WIRES_COPY)
    exit 0
}

# one line per signal net: its name and its signature, as a Tcl list
set channel [open $::env(UNIT_WIRES_OUT) w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    puts $channel [list [$net getName] [::reclaim::wire_signature $net]]
}
close $channel
