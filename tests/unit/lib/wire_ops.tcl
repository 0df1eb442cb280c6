# Wire opcodes as a list, and a wire written again from such a list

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
