# layer promotion

namespace eval ::reclaim {}

# A pair is rated by the larger resistance of its two layers. Returns
# {LOW HIGH}.
proc ::reclaim::promotion_layers {} {
    set scene [sta::find_scene [sta::cmd_scene]]
    set used {}
    foreach layer [routing_layers_by_level] {
        if {[routing_layer_in_use $layer]} {
            lappend used [list [$layer getRoutingLevel] [$layer getName] [est::layer_resistance $layer $scene]]
        }
    }
    if {[llength $used] < 2} {
        fail "layer promotion needs two routing layers in use, the block's wires use [llength $used]"
    }
    set best {}
    foreach lower [lrange $used 0 end-1] upper [lrange $used 1 end] {
        lassign $lower lower_level lower_name lower_resistance
        lassign $upper upper_level upper_name upper_resistance
        if {$upper_level != $lower_level + 1} { continue }
        set resistance [expr {max($lower_resistance, $upper_resistance)}]
        if {![llength $best] || $resistance < [lindex $best 2]} {
            set best [list $lower_name $upper_name $resistance]
        }
    }
    if {![llength $best]} {
        fail "layer promotion needs two adjacent routing layers in use, the block's wires use [join [lmap entry $used {lindex $entry 1}] {, }]"
    }
    return [lrange $best 0 1]
}

# routing layers, bottom-up
proc ::reclaim::routing_layers_by_level {} {
    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend layers [list [$layer getRoutingLevel] $layer] }
    }
    return [lmap entry [lsort -integer -index 0 $layers] {lindex $entry 1}]
}

# Guides and pin gcells are {LAYER x0 y0 x1 y1} in DBU. The old boxes stay
# in a pin's gcell, with a via stack from the pin's layer up to HIGH, so that
# the router can drop down to the pin.
proc ::reclaim::promoted_guides {guides pin_gcells layer_order low high} {
    set position [dict create]
    set index 0
    foreach name $layer_order {
        if {[dict exists $position $name]} { error "reclaim: layer $name appears twice in the layer order" }
        dict set position $name $index
        incr index
    }
    foreach name [list $low $high] {
        if {![dict exists $position $name]} { error "reclaim: promotion layer $name is not a routing layer" }
    }
    set top [dict get $position $high]
    if {[dict get $position $low] >= $top} { error "reclaim: promotion layer $low is not below $high" }

    set found [dict create]
    foreach guide $guides {
        lassign [guide_entry $guide $position] layer x0 y0 x1 y1
        foreach name [list $low $high] { dict set found [list $name $x0 $y0 $x1 $y1] 1 }
    }
    foreach gcell $pin_gcells {
        lassign [guide_entry $gcell $position] layer gx0 gy0 gx1 gy1
        set bottom [dict get $position $layer]
        if {$bottom > $top} { error "reclaim: a pin on layer $layer lies above promotion layer $high" }
        foreach guide $guides {
            lassign [guide_entry $guide $position] name x0 y0 x1 y1
            if {$x0 >= $gx0 && $y0 >= $gy0 && $x1 <= $gx1 && $y1 <= $gy1} {
                dict set found [list $name $x0 $y0 $x1 $y1] 1
            }
        }
        foreach name [lrange $layer_order $bottom $top] { dict set found [list $name $gx0 $gy0 $gx1 $gy1] 1 }
    }
    set keyed [lmap entry [dict keys $found] {list [dict get $position [lindex $entry 0]] {*}$entry}]
    set sorted [lsort -integer -index 5 $keyed]
    # lsort is stable, so the last sort decides first
    foreach column {4 3 2 0} { set sorted [lsort -integer -index $column $sorted] }
    return [lmap entry $sorted {lrange $entry 1 end}]
}

# one checked guide box
proc ::reclaim::guide_entry {entry position} {
    if {[llength $entry] != 5} { error "reclaim: a guide box needs a layer and four coordinates, got '$entry'" }
    set coordinates [lassign $entry layer]
    if {![dict exists $position $layer]} { error "reclaim: guide box on $layer, which is not a routing layer" }
    foreach value $coordinates {
        if {![string is entier -strict $value]} { error "reclaim: guide box '$entry' has a coordinate that is not an integer" }
    }
    lassign [lmap value $coordinates {expr {$value + 0}}] x0 y0 x1 y1
    if {$x0 >= $x1 || $y0 >= $y1} { error "reclaim: guide box '$entry' is empty" }
    return [list $layer $x0 $y0 $x1 $y1]
}

# route guides as boxes
proc ::reclaim::net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $guides
}

# pins with their lowest routing layer
proc ::reclaim::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] { lappend layers [$shape getTechLayer] }
        }
        lappend pins [list [$iterm getName] [$iterm getBBox] $layers]
    }
    foreach bterm [$net getBTerms] {
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { lappend layers [$shape getTechLayer] }
        }
        lappend pins [list [$bterm getName] [$bterm getBBox] $layers]
    }
    set found {}
    foreach pin $pins {
        lassign $pin name box layers
        set lowest ""
        foreach layer $layers {
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
            if {$lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel]} { set lowest $layer }
        }
        if {$lowest eq ""} { error "reclaim: pin $name of net [$net getName] has no shape on a routing layer" }
        lappend found [list $name $box [$lowest getName]]
    }
    return $found
}

# A pin whose shape crosses a gcell edge gives every gcell it reaches into,
# as the detailed router maps pin shapes.
proc ::reclaim::pin_gcells {net} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "reclaim: the block has no gcell grid" }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set gcells {}
    foreach pin [net_pins $net] {
        lassign $pin name box layer
        lassign [gcell_span $xs [$box xMin] [$box xMax]] first_x last_x
        lassign [gcell_span $ys [$box yMin] [$box yMax]] first_y last_y
        for {set i $first_x} {$i <= $last_x} {incr i} {
            for {set j $first_y} {$j <= $last_y} {incr j} {
                lassign [gcell_edges $xs $i [$die xMin] [$die xMax]] x0 x1
                lassign [gcell_edges $ys $j [$die yMin] [$die yMax]] y0 y1
                lappend gcells [list $layer $x0 $y0 $x1 $y1]
            }
        }
    }
    return [lsort -unique $gcells]
}

# gcells reached along one axis
proc ::reclaim::gcell_span {lines low high} {
    if {$high - $low >= 2} {
        return [list [gcell_index $lines [expr {$low + 1}]] [gcell_index $lines [expr {$high - 1}]]]
    }
    set index [gcell_index $lines [expr {($low + $high) / 2}]]
    return [list $index $index]
}

proc ::reclaim::gcell_index {lines coordinate} {
    set index [lsearch -bisect -integer $lines $coordinate]
    return [expr {max(0, min($index, [llength $lines] - 1))}]
}

# The first and last gcells reach the die edge, as in the detailed router.
proc ::reclaim::gcell_edges {lines index die_low die_high} {
    set low [expr {$index == 0 ? $die_low : [lindex $lines $index]}]
    set high [expr {$index == [llength $lines] - 1 ? $die_high : [lindex $lines [expr {$index + 1}]]}]
    return [list $low $high]
}

# The detailed router reads only a guide's layer and box, and stops on a
# guide marked congested (DRT-352).
proc ::reclaim::write_guides {net guides} {
    set tech [[ord::get_db] getTech]
    $net clearGuides
    foreach guide $guides {
        lassign $guide name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "reclaim: no layer $name" }
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}
