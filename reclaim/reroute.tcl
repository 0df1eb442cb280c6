# Reroute round on a copy of the last accepted checkpoint, a later pass for
# the nets of new markers, or a marker count. RECLAIM_JOB sets job: db,
# edits, free_nets, out, drc, steps, protected_nets, liberty, layer_rc. An
# edit is {resize INST FROM TO}, {remove_buffer INST MASTER IN_NET OUT_NET},
# {promote NET LOW HIGH} or {reroute NET}.

source $::env(RECLAIM_JOB)
source [file join [file dirname [file normalize [info script]]] footprint.tcl]
source [file join [file dirname [file normalize [info script]]] promote.tcl]
source [file join [file dirname [file normalize [info script]]] hold.tcl]
source [file join [file dirname [file normalize [info script]]] buffers.tcl]

set step_channel [open [dict get $job steps] w]
fconfigure $step_channel -buffering line
set step_start [clock milliseconds]

proc step_done {name} {
    global step_channel step_start
    set now [clock milliseconds]
    set seconds [expr {($now - $step_start) / 1000.0}]
    puts $step_channel [list $name $seconds]
    puts [format "reclaim: reroute step %s took %.1f s" $name $seconds]
    set step_start $now
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc signal_nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc refuse_protected {net} {
    global protected
    if {[dict exists $protected [$net getName]]} {
        error "reclaim: refusing to destroy the wires of protected net [$net getName]"
    }
}

proc destroy_wire {net} {
    refuse_protected $net
    if {[$net getWire] eq "NULL"} { return 0 }
    odb::dbWire_destroy [$net getWire]
    return 1
}

# The routing layer names bottom-up.
proc layer_order {} {
    return [lmap layer [::reclaim::routing_layers_by_level] {$layer getName}]
}

# A promoted net keeps no wire and gets new guides, so it must be one that the
# round may reroute, with a wire to replace and no pin above the pair.
proc check_promotion {net low high} {
    refuse_protected $net
    set name [$net getName]
    if {[$net getWire] eq "NULL"} { error "reclaim: cannot promote net $name, which has no wire" }
    set order [layer_order]
    set top [lsearch -exact $order $high]
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $high]
    if {$layer ne "NULL" && [$block getMaxRoutingLayer] > 0 && [$layer getRoutingLevel] > [$block getMaxRoutingLayer]} {
        error "reclaim: cannot promote net $name onto $low and $high: $high lies above the block's top routing layer"
    }
    foreach pin [::reclaim::net_pins $net] {
        lassign $pin pin_name box layer
        if {$top >= 0 && [lsearch -exact $order $layer] > $top} {
            error "reclaim: cannot promote net $name onto $low and $high: pin $pin_name lies on $layer, above $high"
        }
    }
    set guides [::reclaim::net_guides $net]
    if {![llength $guides]} { error "reclaim: cannot promote net $name, which has no route guides" }
    if {[catch {::reclaim::promoted_guides $guides [::reclaim::pin_gcells $net] $order $low $high} message]} {
        error "reclaim: cannot promote net $name onto $low and $high: [string map {{reclaim: } {}} $message]"
    }
}

# The incremental global route rewrites every net's guides, so a promoted
# net's guides are replaced after it, from the guides it left.
proc promote_guides {net low high} {
    set name [$net getName]
    set guides [::reclaim::net_guides $net]
    if {![llength $guides]} { error "reclaim: the global route left promoted net $name without route guides" }
    set promoted [::reclaim::promoted_guides $guides [::reclaim::pin_gcells $net] [layer_order] $low $high]
    ::reclaim::write_guides $net $promoted
    puts "reclaim: promoted $name onto $low and $high: [llength $promoted] guides in place of [llength $guides]"
}

# A missing report would read as a clean block, so it stops the round.
proc check_markers {drc_file} {
    file delete -force $drc_file
    drt::check_drc -output_file $drc_file
    if {![file exists $drc_file]} { error "reclaim: the router's checker wrote no report $drc_file" }
    return [::reclaim::drc_markers [read_text $drc_file]]
}

# The router's progress lines are kept in the log, so that a long route can
# be told from a stalled one. Its messages are also captured, because the
# error it raises carries only the message number.
proc route {drc_file} {
    global job
    set options [expr {[dict get $job hold] ? "-no_pin_access" : ""}]
    utl::teeStringBegin
    set code [catch {detailed_route -output_drc $drc_file -verbose 1 {*}$options} message]
    set text [utl::teeStringEnd]
    return [list $code $message $text]
}

read_db [dict get $job db]
set block [ord::get_db_block]
set db [ord::get_db]
set protected [dict create]
foreach name [dict get $job protected_nets] { dict set protected $name 1 }
set edits [dict get $job edits]
set drc_file [dict get $job drc]
step_done read

if {[llength $edits]} {
    foreach path [dict get $job liberty] { read_liberty $path }
    if {[dict get $job layer_rc] ne ""} { source [dict get $job layer_rc] }
    step_done liberty

    global_route -start_incremental
    step_done global_route_start

    # edits
    set dirty [dict create]
    set edited {}
    set promoted {}
    foreach edit $edits {
        lassign $edit kind name from to
        switch -- $kind {
            resize {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { error "reclaim: no instance $name" }
                if {[[$inst getMaster] getName] ne $from} { error "reclaim: $name is not $from" }
                $inst swapMaster [$db findMaster $to]
                lappend edited $inst
                foreach net [signal_nets_of $inst] { dict set dirty [$net getName] $net }
            }
            remove_buffer {
                # the merged net is routed afresh and filler fills the gap
                set net [::reclaim::child_remove_buffer $block $name $from $to [lindex $edit 4]]
                dict set dirty $to $net
            }
            promote {
                set net [$block findNet $name]
                if {$net eq "NULL"} { error "reclaim: no net $name" }
                check_promotion $net $from $to
                lappend promoted [list $net $from $to]
                dict set dirty $name $net
            }
            reroute {
                set net [$block findNet $name]
                if {$net eq "NULL"} { error "reclaim: no net $name" }
                dict set dirty $name $net
            }
            default { error "reclaim: reroute round has no edit $kind" }
        }
    }
    step_done edits

    # Only fillers under an edited cell go. A downsize keeps its origin and
    # overlaps none, so the fillers stay and only the gap it leaves is filled.
    set edited_boxes [lmap inst $edited {box_of $inst}]
    set filler_masters {}
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} { continue }
        lappend filler_masters [$master getName]
        lassign [box_of $inst] x0 y0 x1 y1
        foreach box $edited_boxes {
            lassign $box a b c d
            if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "reclaim: removed $removed fillers under edited cells"

    # legalisation of the edited cells alone
    set locked {}
    set edited_names [dict create]
    foreach inst $edited { dict set edited_names [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $edited_names [$inst getName]]} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set filler_masters [lsort -unique $filler_masters]
    if {[llength $filler_masters]} { filler_placement $filler_masters }
    step_done placement

    # wires of every net whose pins changed or moved
    set destroyed 0
    dict for {name net} $dirty { incr destroyed [destroy_wire $net] }
    puts "reclaim: destroyed the wires of $destroyed nets"
    global_route -end_incremental
    foreach entry $promoted { promote_guides {*}$entry }
    step_done global_route_end
} else {
    # A later pass routes the nets of new markers again. Protected ones keep
    # their wires, which the router may still move.
    set dirty [dict create]
    foreach name [dict get $job free_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "reclaim: no net $name" }
        dict set dirty $name $net
        if {![dict exists $protected $name]} { destroy_wire $net }
    }
}

if {[dict size $dirty] && [dict get $job hold]} {

    # The router keeps the access points that it computes now, so that it
    # can reach the pins of resized cells while the other nets are held. The
    # stock flow computed them before fill, and a decap beside a pin can
    # leave it with no access point (DRT-1231), so the fillers are lifted
    # for the computation and put back exactly where they were.
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
        lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    pin_access
    foreach filler $fillers {
        lassign $filler name master x y orient status
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setOrigin $x $y
        $inst setPlacementStatus $status
    }
    global_connect
    step_done pin_access
}

if {[dict size $dirty]} {
    # Every net that the round does not free is held while the router runs.
    set held {}
    if {[dict get $job hold]} { set held [::reclaim::hold_nets $block $dirty] }
    puts "reclaim: routing [dict size $dirty] nets among [llength $held] held ones"
    lassign [route $drc_file] code message text
    if {$code} {
        # After a pin-access stop (DRT-1231) the wires of the nets on the
        # named pins go too and the router runs once more.
        set pins [::reclaim::pin_access_stops $text]
        if {![llength $pins]} { error "reclaim: detailed route failed: $message" }
        step_done detailed_route_stopped
        set again 0
        foreach pin $pins {
            lassign $pin inst_name term_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "reclaim: the router named an unknown pin $inst_name/$term_name" }
            set iterm [$inst findITerm $term_name]
            if {$iterm eq "NULL"} { error "reclaim: the router named an unknown pin $inst_name/$term_name" }
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            set held [::reclaim::release_named $held [$net getName]]
            puts "reclaim: detailed route stopped at $inst_name/$term_name; destroying the wires of [$net getName]"
            incr again [destroy_wire $net]
        }
        if {!$again} { error "reclaim: detailed route stopped at pins whose nets have no wires left" }
        lassign [route $drc_file] code message text
        if {$code} { error "reclaim: detailed route stopped again: $message" }
    }
    ::reclaim::release_nets $held
    step_done detailed_route
    global_connect
    write_db [dict get $job out]
    step_done write
    close $step_channel
    exit 0
}

# Markers are counted in a process of their own that read the database from
# disk: in the routing process the checker found fewer than on the written
# wires.
set markers [check_markers $drc_file]
set count [llength $markers]
set channel [open [file rootname $drc_file].count w]
puts $channel $count
close $channel
step_done check_drc
close $step_channel
puts "reclaim: reroute done, $count markers"
