# compute_tile SRAM placement
# The macros sit in back-to-back pairs along the bottom and top core edges,
# their signal pins (on one long side) facing the channels between the pairs.
# The channels are equal and wide enough for the hold buffers that the flow
# puts in front of the SRAM inputs, which the automatic placer's pin-to-pin
# packing left without a site.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]

set pairs {}
for {set index 0} {$index < [llength $macros]} {incr index 2} {
    lappend pairs [lrange $macros $index [expr {$index + 1}]]
}
set bottom_count [expr {([llength $pairs] + 1) / 2}]
set rows [list [lrange $pairs 0 [expr {$bottom_count - 1}]] [lrange $pairs $bottom_count end]]

set master [[$block findInst [lindex $macros 0]] getMaster]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# The pins lie on the macro's left side in R0 and MX, and on its right side
# in MY and R180.
foreach row $rows side {bottom top} {
    if {![llength $row]} { continue }
    set units [llength $row]
    set channel [expr {($core_x1 - $core_x0 - $units * 2 * $width) / ($units + 1)}]
    if {$channel < 2 * $halo_x + 4} {
        error "macros.tcl: [llength $macros] SRAMs leave channels of $channel um in a core [expr {$core_x1 - $core_x0}] um wide"
    }
    if {$side eq "bottom"} {
        set y [expr {$core_y0 + $halo_y}]
        set orients {R0 MY}
    } else {
        set y [expr {$core_y1 - $halo_y - $height}]
        set orients {MX R180}
    }
    set x [expr {$core_x0 + $channel}]
    foreach pair $row {
        foreach name $pair orient $orients {
            if {$name eq ""} { continue }
            place_macro -macro_name $name -location [list $x $y] -orientation $orient
            set x [expr {$x + $width}]
        }
        set x [expr {$x + $channel}]
    }
}
