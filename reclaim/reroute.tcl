# Reroute round or marker pass on a copy of a checkpoint, or the markers of a
# checkpoint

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
    return [::reclaim::inst_box $inst]
}

proc overlaps {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second a b c d
    return [expr {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1}]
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

# A missing report would read as a clean block, so it stops the child.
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
    utl::teeStringBegin
    set code [catch {detailed_route -output_drc $drc_file -verbose 1} message]
    set text [utl::teeStringEnd]
    return [list $code $message $text]
}

# Routes with the held nets on FIXED copies of their wires. Returns {code
# message text moved}, where moved lists the held nets whose copies the
# router changed; every held net has its own wire back afterwards.
proc route_held {drc_file names} {
    set signatures [::reclaim::wire_signatures $names]
    set held [::reclaim::hold_wires $names]
    puts "reclaim: holding [llength $held] nets with a FIXED first path"
    lassign [route $drc_file] code message text
    set moved [::reclaim::changed_wires $signatures]
    ::reclaim::release_wires $held
    return [list $code $message $text $moved]
}

proc write_result {result} {
    global job
    set channel [open [dict get $job result] w]
    puts $channel $result
    close $channel
}

read_db [dict get $job db]
set block [ord::get_db_block]
set db [ord::get_db]
set drc_file [dict get $job drc]
step_done read

if {[dict get $job mode] eq "markers"} {
    set markers [check_markers $drc_file]
    step_done check_drc
    close $step_channel
    puts "reclaim: [llength $markers] markers"
    exit 0
}

set protected [dict create]
foreach name [dict get $job protected_nets] { dict set protected $name 1 }
set protected_signatures [::reclaim::wire_signatures [dict keys $protected]]
set held_names [dict get $job held_nets]
set edits [dict get $job edits]
set result [dict create held 0 held_moved {} protected_compared [dict size $protected_signatures] \
    protected_changed {} dropped {} fillers_back 0]
foreach path [dict get $job liberty] { read_liberty $path }
if {[dict get $job layer_rc] ne ""} { source [dict get $job layer_rc] }
step_done liberty

# Vt steps go in before the incremental global route starts, which would
# reroute the nets of every cell that it sees changed.
foreach edit $edits {
    lassign $edit kind name from to
    if {$kind ne "swap"} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "reclaim: no instance $name" }
    if {[[$inst getMaster] getName] ne $from} { error "reclaim: $name is not $from" }
    if {![$inst swapMaster [$db findMaster $to]]} { error "reclaim: $name does not take $to" }
}

global_route -start_incremental
step_done global_route_start

# edits
set dirty [dict create]
set edited {}
set promoted {}
set widened [dict create]
foreach edit $edits {
    lassign $edit kind name from to
    switch -- $kind {
        resize {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "reclaim: no instance $name" }
            if {[[$inst getMaster] getName] ne $from} { error "reclaim: $name is not $from" }
            lappend edited [list $edit $inst {*}[$inst getOrigin] [$inst getOrient]]
            set growth [expr {[[$db findMaster $to] getWidth] - [[$inst getMaster] getWidth]}]
            if {$growth > 0} { dict set widened $name $growth }
            $inst swapMaster [$db findMaster $to]
            foreach net [signal_nets_of $inst] { dict set dirty [$net getName] $net }
        }
        swap {}
        promote {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "reclaim: no net $name" }
            check_promotion $net $from $to
            lappend promoted [list $net $from $to]
            dict set dirty $name $net
        }
        remove_buffer {
            # the merged net is routed afresh and filler fills the gap
            set net [::reclaim::child_remove_buffer $block $name $from $to [lindex $edit 4]]
            dict set dirty $to $net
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
# An upsized cell overlaps its locked neighbours, so the fillers within its
# growth on either side go too, to give the legaliser room in the row.
set edited_boxes {}
foreach entry $edited {
    set inst [lindex $entry 1]
    lassign [box_of $inst] x0 y0 x1 y1
    set growth [expr {[dict exists $widened [$inst getName]] ? [dict get $widened [$inst getName]] : 0}]
    lappend edited_boxes [list [expr {$x0 - $growth}] $y0 [expr {$x1 + $growth}] $y1]
}
set filler_masters {}
set removed_fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} { continue }
    lappend filler_masters [$master getName]
    set box [box_of $inst]
    foreach edited_box $edited_boxes {
        if {[overlaps $box $edited_box]} {
            lappend removed_fillers [list [$inst getName] $master {*}[$inst getOrigin] [$inst getOrient] \
                [$inst getPlacementStatus] $box]
            odb::dbInst_destroy $inst
            break
        }
    }
}
set filler_masters [lsort -unique $filler_masters]
puts "reclaim: removed [llength $removed_fillers] fillers under edited cells"

# Legalises the given instances with every other one locked, then fills the
# gaps with plain fillers (taps and decaps never move).
proc legalise {movable} {
    global block filler_masters
    set names [dict create]
    foreach inst $movable { dict set names [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $names [$inst getName]]} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {[llength $filler_masters]} { filler_placement $filler_masters }
}

legalise [lmap entry $edited {lindex $entry 1}]
step_done placement

# wires of every net whose pins changed or moved
set destroyed 0
dict for {name net} $dirty { incr destroyed [destroy_wire $net] }
puts "reclaim: destroyed the wires of $destroyed nets"
global_route -end_incremental
foreach entry $promoted { promote_guides {*}$entry }
step_done global_route_end

set held_set [dict create]
foreach name $held_names {
    if {![dict exists $dirty $name]} { dict set held_set $name 1 }
}

# every net the edits leave alone
if {[dict get $job hold_all]} {
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $dirty $name]} { continue }
        dict set held_set $name 1
    }
}
dict set result held [dict size $held_set]
puts "reclaim: routing [dict size $dirty] nets, holding [dict size $held_set] ([dict size $protected] protected)"
lassign [route_held $drc_file [dict keys $held_set]] code message text moved
step_done detailed_route
if {$code} {
    set pins [::reclaim::pin_access_stops $text]
    if {![llength $pins]} {
        write_result $result
        error "reclaim: detailed route failed: $message"
    }

    # After a pin-access stop (DRT-1231) a pin on a net that the round may
    # move has its net's wire destroyed. A pin on a held net keeps its net
    # held, and the edited cells and removed fillers near it go back as they
    # were, because they are what took its access.
    global_route -start_incremental
    set again 0
    set restored {}
    foreach pin $pins {
        lassign $pin inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "reclaim: the router named an unknown pin $inst_name/$term_name" }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL"} { error "reclaim: the router named an unknown pin $inst_name/$term_name" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        if {![dict exists $held_set [$net getName]]} {
            puts "reclaim: detailed route stopped at $inst_name/$term_name; destroying the wires of [$net getName]"
            incr again [destroy_wire $net]
            continue
        }
        set sites [dict get $job access_sites]
        set near [::reclaim::edits_near_pin [lmap entry $edited {lindex $entry 0}] $inst_name $term_name $sites]
        puts "reclaim: detailed route stopped at $inst_name/$term_name of held net [$net getName]; dropping [llength $near] edits within $sites sites"
        foreach entry $edited {
            lassign $entry edit other x y orient
            if {$edit ni $near || $edit in [dict get $result dropped]} { continue }
            $other swapMaster [$db findMaster [lindex $edit 2]]
            $other setOrient $orient
            $other setOrigin $x $y
            lappend restored $other
            dict lappend result dropped $edit
            foreach other_net [signal_nets_of $other] { incr again [destroy_wire $other_net] }
        }

        # Fillers that the gap fill put where a restored cell now sits go,
        # and the removed fillers near the pin come back where nothing sits.
        set restored_boxes [lmap other $restored {box_of $other}]
        foreach other [$block getInsts] {
            if {[[$other getMaster] getType] ne "CORE_SPACER"} { continue }
            foreach box $restored_boxes {
                if {[overlaps [box_of $other] $box]} { odb::dbInst_destroy $other; break }
            }
        }
        set reach [expr {$sites * [::reclaim::site_width]}]
        set pin_box [$iterm getBBox]
        set pin_box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        set kept_fillers {}
        foreach filler $removed_fillers {
            lassign $filler name master x y orient status box
            if {![::reclaim::boxes_within $pin_box $box $reach] || [$block findInst $name] ne "NULL"} {
                lappend kept_fillers $filler
                continue
            }
            set clear 1
            foreach other [$block getInsts] {
                if {[overlaps [box_of $other] $box]} { set clear 0; break }
            }
            if {!$clear} {
                lappend kept_fillers $filler
                continue
            }
            set other [odb::dbInst_create $block $master $name]
            $other setOrient $orient
            $other setOrigin $x $y
            $other setPlacementStatus $status
            dict incr result fillers_back
        }
        set removed_fillers $kept_fillers
        incr again [llength $restored]
    }
    if {!$again} {
        write_result $result
        error "reclaim: detailed route stopped at pins with nothing left to free"
    }
    if {[llength $restored]} { legalise $restored }
    global_connect
    global_route -end_incremental
    step_done pin_access_retry
    lassign [route_held $drc_file [dict keys $held_set]] code message text moved_again
    lappend moved {*}$moved_again
    step_done detailed_route_again
    if {$code} {
        write_result $result
        error "reclaim: detailed route stopped again: $message"
    }
}

# A held net that the router changed anyway gets its own wire back like the
# others and is named here. A protected one fails the round, and so does a
# protected wire that differs after the release.
set moved [lsort -unique $moved]
dict set result held_moved $moved
if {[llength $moved]} { puts "reclaim: the router changed [llength $moved] held wires: [lrange $moved 0 9]" }
set moved_protected [lmap name $moved {expr {[dict exists $protected $name] ? $name : [continue]}}]
dict set result protected_changed [lsort -unique [concat $moved_protected [::reclaim::changed_wires $protected_signatures]]]
write_result $result
if {[llength $moved_protected]} { error "reclaim: the round moved protected net [lindex $moved_protected 0]" }
::reclaim::check_protected_wires $protected_signatures
puts "reclaim: [dict size $protected_signatures] protected wires compared equal"
step_done compare

global_connect
write_db [dict get $job out]
step_done write
close $step_channel
