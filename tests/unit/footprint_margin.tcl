# Downsize and removal candidates against footprint_margin, on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

set slow_scene func_slow
set fast_scene func_fast

proc output_slack {inst} {
    set pin [::reclaim::output_pin $inst]
    if {$pin eq ""} { return "" }
    set slack [get_property $pin slack_max]
    return [expr {abs($slack) > 1e20 ? "inf" : $slack}]
}

# A removal's slack also counts the paths through the driver of the
# buffer's input net, which the merged net loads.
proc removal_slack {inst} {
    set slack [output_slack $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} { continue }
            set driver [output_slack [$other getInst]]
            if {$driver eq "" || $driver eq "inf"} { continue }
            set slack [expr {$slack eq "inf" ? $driver : min($slack, $driver)}]
        }
    }
    return $slack
}

proc buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [::reclaim::is_buffer_master [$master getName]]} { lappend found $inst }
    }
    return $found
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A buffer that the margin alone can leave out: unprotected, with both nets
# unprotected, off every port and not held.
proc open_buffer {inst held} {
    if {[::reclaim::protection [$inst getName]] ne ""} { return 0 }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        lappend nets $net
    }
    if {[llength $nets] != 2} { return 0 }
    foreach net $nets {
        set name [$net getName]
        if {[::reclaim::net_is_protected $name] || [llength [$net getBTerms]] || [dict exists $held $name]} { return 0 }
    }
    return 1
}

proc with_margin {margin body} {
    set saved [::reclaim::setting footprint_margin]
    reclaim_set footprint_margin $margin
    try {
        uplevel 1 $body
    } finally {
        reclaim_set footprint_margin $saved
    }
}

proc downsize_names {} {
    return [lmap entry [::reclaim::downsize_candidates] {lindex $entry 0}]
}

proc removal_names {} {
    set ::reclaim::buffer_reasons [dict create]
    return [::reclaim::removal_candidates]
}

proc missing_from {names others} {
    return [lmap name $names {expr {$name in $others ? [continue] : $name}}]
}

# The start's slow-corner WNS is made up so that the slack floor plus the
# margin falls at the median output slack of the open buffers, which puts
# half of them under the margin.
set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        read_start_session
        set ::reclaim::start_accept [made_up_start [list $slow_scene $fast_scene] {}]
        set plain {}
        foreach inst [buffers] {
            if {[open_buffer $inst {}]} {
                set slack [output_slack $inst]
                if {$slack ne "inf"} { lappend plain $slack }
            }
        }
        if {[llength $plain] < 20} { error "only [llength $plain] open buffers with a setup slack" }
        set wns [expr {[median $plain] - [::reclaim::setting setup_guard] - [::reclaim::setting footprint_margin]}]
        set critical ""
        dict for {pin slacks} $::reclaim::start_main {
            if {[lindex $slacks 0] ne "inf"} { set critical $pin; break }
        }
        set ::reclaim::start_accept [made_up_start [list $slow_scene $fast_scene] [list [list $slow_scene $critical 0 $wns]]]
        set held [dict create]
        foreach name [::reclaim::held_nets {}] { dict set held $name 1 }
        puts [format "made-up WNS %.2f ps at %s, slack floor %.2f ps, %d open buffers, %d held nets" \
            $wns $critical [::reclaim::slack_floor] [llength $plain] [dict size $held]]
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    ::unit::number 15 [::reclaim::setting footprint_margin] footprint_margin
}

proc report {problems} {
    if {[llength $problems]} { ::unit::fail "[llength $problems] problems: [join [lrange $problems 0 5] {; }]" }
}

# downsizes

::unit::test downsizes_clear_of_floor {
    loaded
    set limit [expr {[::reclaim::slack_floor] + [::reclaim::setting footprint_margin]}]
    set block [ord::get_db_block]
    set problems {}
    set candidates [::reclaim::downsize_candidates]
    if {![llength $candidates]} { ::unit::fail "no downsize candidates" }
    foreach entry $candidates {
        set name [lindex $entry 0]
        set slack [output_slack [$block findInst $name]]
        if {$slack ne "inf" && $slack < $limit} {
            lappend problems [format "%s at %.2f ps, under %.2f ps" $name $slack $limit]
        }
    }

    # cells that only the margin keeps out
    set names [lmap entry $candidates {lindex $entry 0}]
    set between 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[::reclaim::protection $name] ne "" || ![llength [::reclaim::smaller_sizes [[$inst getMaster] getName]]]} { continue }
        set slack [output_slack $inst]
        if {$slack ne "" && $slack ne "inf" && $slack >= [::reclaim::slack_floor] && $slack < $limit} {
            incr between
            if {$name in $names} { lappend problems "$name is a candidate" }
        }
    }
    if {!$between} { lappend problems "no resizable cell lies between the floor and the margin, so the case shows nothing" }
    report $problems
}

# removals

::unit::test removals_clear_of_floor {
    loaded
    set limit [expr {[::reclaim::slack_floor] + [::reclaim::setting footprint_margin]}]
    set block [ord::get_db_block]
    set names [removal_names]
    if {![llength $names]} { ::unit::fail "no removal candidates" }
    set problems {}
    foreach name $names {
        set slack [removal_slack [$block findInst $name]]
        if {$slack ne "inf" && $slack < $limit} {
            lappend problems [format "%s at %.2f ps, under %.2f ps" $name $slack $limit]
        }
    }
    report $problems
}

# Each open buffer under the margin is listed as setup with the worst slack
# through it or its input net's driver, in ps and with no scene.
::unit::test buffers_under_margin_listed_setup {
    loaded
    set limit [expr {[::reclaim::slack_floor] + [::reclaim::setting footprint_margin]}]
    set names [removal_names]
    set problems {}
    set listed 0
    foreach inst [buffers] {
        set name [$inst getName]
        if {![open_buffer $inst $held]} { continue }
        set slack [removal_slack $inst]
        if {$slack eq "inf" || $slack >= $limit} { continue }
        incr listed
        if {$name in $names} { lappend problems "$name at $slack ps is a candidate" }
        set reason [expr {[dict exists $::reclaim::buffer_reasons $name] ? [dict get $::reclaim::buffer_reasons $name] : {}}]
        lassign $reason code figure unit scene
        if {$code ne "setup" || $unit ne "ps" || $scene ne ""} {
            lappend problems "$name at [format %.2f $slack] ps reads '$reason'"
        } elseif {![string is double -strict $figure] || abs($figure - $slack) > 0.006} {
            lappend problems "$name reads $figure ps against its slack of [format %.2f $slack] ps"
        }
    }
    if {!$listed} { lappend problems "no open buffer lies under the margin" }
    puts "$listed open buffers under [format %.2f $limit] ps"
    report $problems
}

# margin

# A margin of 45 ps keeps a subset of the 15 ps candidates, and every cell
# it drops lies within 30 ps above the 15 ps line.
::unit::test larger_margin_fewer {
    loaded
    set line [expr {[::reclaim::slack_floor] + 15.0}]
    set block [ord::get_db_block]
    set downsizes [with_margin 15 { downsize_names }]
    set removals [with_margin 15 { removal_names }]
    set fewer_downsizes [with_margin 45 { downsize_names }]
    set fewer_removals [with_margin 45 { removal_names }]
    puts "downsizes [llength $downsizes] -> [llength $fewer_downsizes], removals [llength $removals] -> [llength $fewer_removals]"
    set problems {}
    foreach {kind wide narrow} [list downsize $downsizes $fewer_downsizes removal $removals $fewer_removals] {
        if {[llength $narrow] >= [llength $wide]} {
            lappend problems "[llength $narrow] $kind candidates at 45 ps against [llength $wide] at 15 ps"
        }
        set added [missing_from $narrow $wide]
        if {[llength $added]} { lappend problems "$kind candidates at 45 ps only: [lrange $added 0 4]" }
        foreach name [missing_from $wide $narrow] {
            set slack [[expr {$kind eq "removal" ? "removal_slack" : "output_slack"}] [$block findInst $name]]
            if {$slack eq "inf" || $slack < $line || $slack >= $line + 30.0} {
                lappend problems "$kind of $name, at $slack ps, went with the larger margin"
            }
        }
    }
    report $problems
}

::unit::finish
