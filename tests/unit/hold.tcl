# Held nets around a detailed route, on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
set hold_source [file join $::unit::package_root reclaim hold.tcl]

# net state

proc wire_stream {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set stream {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend stream [$wire getOpcode $i] [$wire getData $i]
    }
    return $stream
}

proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [expr {[$guide getViaLayer] eq "NULL" ? "" : [[$guide getViaLayer] getName]}]
        lappend guides [list [[$guide getLayer] getName] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return [lsort $guides]
}

proc box_count {net} {
    set count 0
    foreach swire [$net getSWires] { incr count [llength [$swire getWires]] }
    return $count
}

proc net_state {net} {
    return [dict create special [$net isSpecial] wire [wire_stream $net] guides [guide_list $net] \
        swires [llength [$net getSWires]] boxes [box_count $net]]
}

proc snapshot {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] { dict set states [$net getName] [net_state $net] }
    return $states
}

proc listed {items} {
    set text [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} { append text " and [expr {[llength $items] - 5}] more" }
    return $text
}

# Names the nets of names whose state now differs from expected, with the
# fields that differ.
proc changed_nets {expected names} {
    set block [ord::get_db_block]
    set changed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { lappend changed "$name (gone)"; continue }
        set now [net_state $net]
        set fields {}
        dict for {field value} [dict get $expected $name] {
            if {[dict get $now $field] ne $value} { lappend fields $field }
        }
        if {[llength $fields]} { lappend changed "$name ([join $fields /])" }
    }
    return $changed
}

proc unchanged {expected names what} {
    set changed [changed_nets $expected $names]
    if {[llength $changed]} { ::unit::fail "[llength $changed] nets changed $what: [listed $changed]" }
}

# plain routed signal and clock nets
proc routed_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        lappend names [$net getName]
    }
    return $names
}

# Wire segments as {layer xMin yMin xMax yMax}, one for every point that
# follows another in a path.
proc wire_segments {net} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set segments {}
    set started 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $starts} {
            set started 0
        } elseif {$opcode in $points} {
            if {$started} {
                set shape [$wire getShape [$decoder getJunctionId]]
                set box [$shape getBox]
                lappend segments [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set started 1
        }
    }
    return $segments
}

proc special_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc uncovered {segments boxes} {
    set missing {}
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        set found 0
        foreach box $boxes {
            lassign $box other a b c d
            if {$other eq $layer && $a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} { set found 1; break }
        }
        if {!$found} { lappend missing $segment }
    }
    return $missing
}

# setup

set database [::unit::start_file 6_final.odb]
set setup_error ""
set route_child ""
if {[file exists $database]} {
    if {[catch {
        set dir [::unit::scratch start]
        file copy $database [file join $dir 6_final.odb]
        source $hold_source
        read_db [file join $dir 6_final.odb]
        set block [ord::get_db_block]

        # small plain signal nets, spread over the block, for the route
        set small {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
            if {[$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} { continue }
            set pins [llength [$net getITerms]]
            if {$pins >= 2 && $pins <= 4} { lappend small [$net getName] }
        }
        set step [expr {max(1, [llength $small] / 20)}]
        set route_free {}
        for {set i 0} {$i < [llength $small] && [llength $route_free] < 20} {incr i $step} {
            lappend route_free [lindex $small $i]
        }

        # The route runs in a process of its own on its own copy, beside the
        # cases below, and writes every net's special flag and wire.
        set route_dir [::unit::scratch route]
        file copy $database [file join $route_dir 6_final.odb]
        set route_script [list \
            [list source $::unit::loader] \
            [list source $hold_source] \
            [list proc wire_stream {*}[lmap part {args body} {info $part wire_stream}]] \
            [list set route_free $route_free] \
            [list set route_dir $route_dir] {
                if {[catch {
                    read_db [file join $route_dir 6_final.odb]
                    if {[info commands set_thread_count] ne ""} { set_thread_count 4 }
                    set block [ord::get_db_block]
                    set free [dict create]
                    foreach name $route_free {
                        set net [$block findNet $name]
                        odb::dbWire_destroy [$net getWire]
                        dict set free $name $net
                    }
                    # Access points computed beside fillers leave some pins
                    # with none (DRT-1231), so the fillers are lifted for
                    # pin_access and put back where they were, as before fill.
                    set fillers {}
                    foreach inst [$block getInsts] {
                        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
                        lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getOrigin] \
                            [$inst getOrient] [$inst getPlacementStatus]]
                        odb::dbInst_destroy $inst
                    }
                    set started [clock seconds]
                    pin_access
                    puts "hold route: pin_access took [expr {[clock seconds] - $started}] s"
                    foreach filler $fillers {
                        lassign $filler name master x y orient status
                        set inst [odb::dbInst_create $block $master $name]
                        $inst setOrient $orient
                        $inst setOrigin $x $y
                        $inst setPlacementStatus $status
                    }
                    global_connect

                    set original [dict create]
                    foreach net [$block getNets] {
                        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
                        dict set original [$net getName] [wire_stream $net]
                    }
                    set held [::reclaim::hold_nets $block $free]

                    # The router counts spacing markers between held clock
                    # nets and the rails that it can never repair, and its
                    # third pass over them stopped on DRT-1231 at a held pin,
                    # so two passes have to do. The freed nets are routed in
                    # the first.
                    set started [clock seconds]
                    detailed_route -no_pin_access -verbose 0 -droute_end_iter 1
                    puts "hold route: detailed_route took [expr {[clock seconds] - $started}] s"

                    set written 0
                    set others {}
                    dict for {name stream} $original {
                        set net [$block findNet $name]
                        if {[$net getWire] eq "NULL"} { continue }
                        incr written
                        if {[wire_stream $net] ne $stream} { lappend others $name }
                    }
                    puts "hold route: $written of [dict size $original] held nets have a wire after the route,\
                        [llength $others] of them unlike their own ([join [lrange $others 0 4] { }])"
                    ::reclaim::release_nets $held
                    set channel [open [file join $route_dir after.txt] w]
                    foreach net [$block getNets] {
                        puts $channel [list [$net getName] [$net isSpecial] [wire_stream $net]]
                    }
                    close $channel
                } message]} {
                    puts "hold route: failed: $message"
                    exit 1
                }
            }]
        ::unit::write_text [file join $route_dir route.tcl] [join $route_script "\n"]
        set route_started [clock seconds]
        set route_child [open "|openroad -no_init -no_splash -exit [list [file join $route_dir route.tcl]] \
            > [list [file join $route_dir route.log]] 2>@1" w]

        set before [snapshot]
        set routed [routed_nets]

        # free nets of the hold and release cases, a clock net among them
        set free [dict create]
        foreach type {SIGNAL CLOCK SIGNAL} {
            foreach name $routed {
                set net [$block findNet $name]
                if {[$net getSigType] eq $type && ![dict exists $free $name]} { dict set free $name $net; break }
            }
        }
        set held_names {}
        foreach name $routed {
            if {![dict exists $free $name]} { lappend held_names $name }
        }

        # every clock net and a spread of the others, by their original wires
        set sample [dict create]
        set index 0
        foreach name $held_names {
            set net [$block findNet $name]
            if {[$net getSigType] eq "CLOCK" || [incr index] % 25 == 0} {
                dict set sample $name [wire_segments $net]
            }
        }
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
}

set hold_error ""
set held {}
if {$setup_error eq "" && [file exists $database]} {
    if {[catch {set held [::reclaim::hold_nets $block $free]} message]} { set hold_error $message }
}

proc holding {} {
    loaded
    if {$::hold_error ne ""} { ::unit::fail "hold_nets failed: $::hold_error" }
}

# while held

::unit::test held_nets_special_without_wire_or_guides {
    holding
    ::unit::equal [llength $held_names] [llength $held] "held entries"
    set wrong {}
    foreach name $held_names {
        set net [$block findNet $name]
        set faults {}
        if {![$net isSpecial]} { lappend faults "not special" }
        if {[$net getWire] ne "NULL"} { lappend faults "wire" }
        if {[llength [$net getGuides]]} { lappend faults "guides" }
        if {[box_count $net] == 0} { lappend faults "no special boxes" }
        if {[llength $faults]} { lappend wrong "$name ([join $faults /])" }
    }
    if {[llength $wrong]} { ::unit::fail "[llength $wrong] of [llength $held_names] held nets wrong: [listed $wrong]" }
}

::unit::test held_boxes_cover_wire {
    holding
    ::unit::true {[dict size $sample] > 100} "only [dict size $sample] nets sampled"
    set wrong {}
    set checked 0
    dict for {name segments} $sample {
        set missing [uncovered $segments [special_boxes [$block findNet $name]]]
        incr checked [llength $segments]
        if {[llength $missing]} { lappend wrong "$name ([llength $missing] of [llength $segments], first [lindex $missing 0])" }
    }
    ::unit::true {$checked > 0} "no wire segments in the sample"
    if {[llength $wrong]} { ::unit::fail "[llength $wrong] nets with segments outside their special boxes: [listed $wrong]" }
}

::unit::test free_nets_kept_while_held {
    holding
    unchanged $before [dict keys $free] "in free while held"
}

# release

::unit::test release_restores_every_net {
    holding
    ::reclaim::release_nets $held
    unchanged $before [dict keys $before] "after hold and release"
}

::unit::test release_named_releases_that_net {
    loaded
    set held [::reclaim::hold_nets $block $free]
    ::unit::equal [llength $held_names] [llength $held] "held entries of a second hold"

    # a clock net, so that its trunk is known to come back whole
    set chosen ""
    foreach name $held_names {
        if {[[$block findNet $name] getSigType] eq "CLOCK"} { set chosen $name; break }
    }
    ::unit::true {$chosen ne ""} "no held clock net"
    set rest [::reclaim::release_named $held $chosen]
    ::unit::equal [expr {[llength $held] - 1}] [llength $rest] "entries left after release_named"
    unchanged $before [list $chosen] "by release_named of $chosen"

    set released {}
    foreach name $held_names {
        if {$name eq $chosen} { continue }
        set net [$block findNet $name]
        if {![$net isSpecial] || [$net getWire] ne "NULL"} { lappend released $name }
    }
    if {[llength $released]} { ::unit::fail "release_named of $chosen also released [llength $released] nets: [listed $released]" }

    ::reclaim::release_nets $rest
    unchanged $before [dict keys $before] "after release_named and release of the rest"
}

# A router wire on a held net would be lost or doubled by the release, so it
# must stop instead. The case leaves the database spoiled and must stay the
# last one that uses it.
::unit::test release_refuses_router_wire {
    loaded
    set held [::reclaim::hold_nets $block $free]
    ::unit::equal [llength $held_names] [llength $held] "held entries of a second hold"
    set name [lindex $held_names 0]
    set net [$block findNet $name]
    set layer [[ord::get_db_tech] findLayer M2]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    set box [$net getTermBBox]
    set x [$box xMin]
    set y [$box yMin]
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 288}] $y
    $encoder end
    ::unit::true {[$net getWire] ne "NULL"} "the test wire on $name did not attach"
    ::unit::raises {::reclaim::release_nets $held} "release_nets with a new wire on $name"
}

# route among held nets

::unit::test route_keeps_held_wires {
    set failed [expr {$route_child ne "" && [catch {close $route_child}]}]
    loaded
    set log [::unit::read_text [file join $route_dir route.log]]
    set lines {}
    foreach line [split $log "\n"] {
        if {[string match "hold route: *" $line]} { lappend lines [string range $line 12 end] }
    }
    puts "route process took [expr {[clock seconds] - $route_started}] s: [join $lines {, }]"
    if {$failed} {
        if {![llength $lines]} { set lines [list [string range $log end-400 end]] }
        ::unit::fail "route process failed: [join $lines {, }]"
    }
    ::unit::true {[llength $route_free] >= 15} "only [llength $route_free] small nets to route"
    set after [dict create]
    foreach {name special stream} [::unit::read_text [file join $route_dir after.txt]] {
        dict set after $name [list $special $stream]
    }
    set moved {}
    foreach name $routed {
        if {$name in $route_free} { continue }
        set expected [list 0 [dict get $before $name wire]]
        if {![dict exists $after $name]} {
            lappend moved "$name (gone)"
        } elseif {[dict get $after $name] ne $expected} {
            lappend moved "$name ([expr {[lindex [dict get $after $name] 0] ? "special" : "wire"}])"
        }
    }
    set unrouted {}
    foreach name $route_free {
        if {![dict exists $after $name] || [lindex [dict get $after $name] 1] eq "none"} { lappend unrouted $name }
    }
    if {[llength $moved]} { ::unit::fail "[llength $moved] held nets changed by the route: [listed $moved]" }
    if {[llength $unrouted]} { ::unit::fail "[llength $unrouted] freed nets left without a wire: [listed $unrouted]" }
}

::unit::finish
