# Round edits and checker markers on the reduced start

proc plain_name {name} {
    return [regexp {^[A-Za-z0-9_.]+$} $name]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc output_net {inst} {
    set iterm [signal_iterm $inst output]
    return [expr {$iterm eq "" ? "" : [$iterm getNet]}]
}

proc input_net {inst} {
    set iterm [signal_iterm $inst input]
    return [expr {$iterm eq "" ? "" : [$iterm getNet]}]
}

# edits as the round lists them

proc resize_edit {inst {to ""}} {
    set master [[$inst getMaster] getName]
    if {$to eq ""} { set to [lindex [::reclaim::smaller_sizes $master] 0] }
    if {$to eq ""} { return {} }
    return [list resize [$inst getName] $master $to]
}

proc removal_edit {inst} {
    return [list remove_buffer [$inst getName] [[$inst getMaster] getName] \
        [[input_net $inst] getName] [[output_net $inst] getName]]
}

proc promotion_edit {net} {
    return [list promote [$net getName] M5 M6]
}

# placement

proc inst_center {inst} {
    lassign [::reclaim::inst_box $inst] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Distance between two instances' centres in site widths, the larger of x
# and y.
proc sites_apart {first second} {
    lassign [inst_center $first] x0 y0
    lassign [inst_center $second] x1 y1
    return [expr {max(abs($x1 - $x0), abs($y1 - $y0)) / double([::reclaim::site_width])}]
}

proc far_from_all {inst others sites} {
    foreach other $others {
        if {[sites_apart $inst $other] < $sites} { return 0 }
    }
    return 1
}

# A box of a fifth of a site, the given number of sites clear of an
# instance's box: to its right (x) or above it (y).
proc box_beside {inst sites direction} {
    lassign [::reclaim::inst_box $inst] x0 y0 x1 y1
    set site [::reclaim::site_width]
    set gap [expr {$sites * $site}]
    set size [expr {$site / 5}]
    if {$direction eq "x"} {
        set x [expr {$x1 + $gap}]
        set y [expr {($y0 + $y1) / 2}]
    } else {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {$y1 + $gap}]
    }
    return [list $x $y [expr {$x + $size}] [expr {$y + $size}]]
}

# One marker as ::reclaim::drc_markers reads it from the checker's report.
# A marker with no nets comes from an obstruction.
proc checker_marker {box nets {rule "Metal Spacing"} {layer M2}} {
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set sources [expr {[llength $nets] ? [join [lmap name $nets {string cat net: $name}]] : "obs:blockage"}]
    set corners [lmap value $box {expr {$value / $scale}}]
    set text [format "violation type: %s\n\tsrcs: %s \n\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s\n" \
        $rule $sources {*}$corners $layer]
    set markers [::reclaim::drc_markers $text]
    if {[llength $markers] != 1} { error "the made-up report gave [llength $markers] markers" }
    return [lindex $markers 0]
}

# cells for the cases

# Logic cells with a smaller size and plain net names, each at least the
# given number of sites from the others and from avoid, sharing no net.
proc spread_cells {count sites {avoid {}} {accept ""}} {
    set chosen {}
    set used [dict create]
    foreach inst $avoid {
        foreach net [signal_nets $inst] { dict set used [$net getName] 1 }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[llength $chosen] >= $count} { break }
        if {[[$inst getMaster] getType] ne "CORE" || ![plain_name [$inst getName]]} { continue }
        if {![llength [resize_edit $inst]] || [output_net $inst] eq ""} { continue }
        if {$accept ne "" && ![{*}$accept $inst]} { continue }
        set nets [signal_nets $inst]
        set clear 1
        foreach net $nets {
            if {![plain_name [$net getName]] || [dict exists $used [$net getName]]} { set clear 0 }
        }
        if {!$clear || ![far_from_all $inst [concat $chosen $avoid] $sites]} { continue }
        foreach net $nets { dict set used [$net getName] 1 }
        lappend chosen $inst
    }
    if {[llength $chosen] < $count} { error "only [llength $chosen] of $count cells lie $sites sites apart" }
    return $chosen
}

# An unprotected buffer with plain net names, far from avoid and on no net
# of it.
proc spread_buffer {sites avoid} {
    set used [dict create]
    foreach inst $avoid {
        foreach net [signal_nets $inst] { dict set used [$net getName] 1 }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || ![::reclaim::is_buffer_master [[$inst getMaster] getName]]} { continue }
        if {![plain_name [$inst getName]] || [input_net $inst] eq "" || [output_net $inst] eq ""} { continue }
        set clear 1
        foreach net [signal_nets $inst] {
            if {![plain_name [$net getName]] || [dict exists $used [$net getName]]} { set clear 0 }
        }
        if {$clear && [far_from_all $inst $avoid $sites]} { return $inst }
    }
    error "no buffer lies $sites sites from the chosen cells"
}

# A routed signal net that none of the given instances touches
proc other_net {insts} {
    set used [dict create]
    foreach inst $insts {
        foreach net [signal_nets $inst] { dict set used [$net getName] 1 }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} { continue }
        if {[plain_name [$net getName]] && ![dict exists $used [$net getName]]} { return $net }
    }
    error "every routed net touches the chosen cells"
}
