# Wire signatures of every signal net of a database, or a copy with one net moved

source $::env(UNIT_WIRES_LOADER)
read_db $::env(UNIT_WIRES_DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] wire_ops.tcl]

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
