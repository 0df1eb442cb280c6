# Marker passes of a reroute round, with the router replaced

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]
source [file join $::unit::root tests unit lib round_edits.tcl]

# The router, its result and the marker check are stubs. Each route records
# what it was given, and the marker check of pass N returns entry N of the
# plan, so no OpenROAD child runs.
proc ::reclaim::reroute_child {base edits work tag {held ""}} {
    lappend ::routes [dict create base $base edits $edits tag $tag]
    return [file join $work $tag.odb]
}

proc ::reclaim::reroute_result {work tag} {
    return [dict create held 0 held_moved {} protected_compared 0 protected_changed {} dropped {} fillers_back 0]
}

proc ::reclaim::read_markers {db_path work tag} {
    set pass [expr {[llength $::routes] - 1}]
    if {$pass >= [llength $::plan]} { error "no markers planned for pass $pass ($tag)" }
    return [lindex $::plan $pass]
}

# An upsize to the next larger size, which adds g um2, and three downsizes
# on other nets: two that each free g or more (covering and paying) and one
# that frees less than g (short).
proc area_case {avoid} {
    set block [ord::get_db_block]
    set freeing {}
    foreach inst [spread_cells 20 40 $avoid] {
        lappend freeing [list $inst [expr {-[::reclaim::edit_area [resize_edit $inst]]}]]
    }
    set taken [dict create]
    foreach inst [concat $avoid [lmap entry $freeing {lindex $entry 0}]] {
        foreach net [signal_nets $inst] { dict set taken [$net getName] 1 }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || ![plain_name [$inst getName]]} { continue }
        set clash 0
        foreach net [signal_nets $inst] {
            if {[dict exists $taken [$net getName]]} { set clash 1 }
        }
        if {$clash} { continue }
        set larger [lindex [::reclaim::larger_sizes [[$inst getMaster] getName]] 0]
        if {$larger eq ""} { continue }
        set upsize [resize_edit $inst $larger]
        set growth [::reclaim::edit_area $upsize]
        set covering ""
        set short ""
        set paying ""
        foreach entry $freeing {
            lassign $entry cell freed
            if {$freed >= $growth + 1e-6} {
                if {$covering eq ""} { set covering $cell } elseif {$paying eq ""} { set paying $cell }
            } elseif {$freed > 1e-6 && $freed < $growth - 1e-6 && $short eq ""} {
                set short $cell
            }
        }
        if {$covering ne "" && $short ne "" && $paying ne ""} {
            return [dict create upsize $upsize covering [resize_edit $covering] short [resize_edit $short] \
                paying [resize_edit $paying]]
        }
    }
    error "no upsize with one downsize that covers it and one that does not"
}

set database [::unit::start_file 6_final.odb]
set setup_error ""
if {![file exists $database]} {
    set setup_error "start database missing: $database"
} elseif {[catch {
    read_db $database
    read_fast_families

    # No net is protected or near-critical in these cases.
    set ::reclaim::protected [dict create]
    set ::reclaim::protected_nets [dict create]
    set ::reclaim::near_critical [dict create]

    set cells [spread_cells 5 100]
    set buffer [spread_buffer 100 $cells]
    set quiet [lindex [spread_cells 1 100 [concat $cells [list $buffer]]] 0]
    set unfreed [other_net [concat $cells [list $buffer $quiet]]]
    set area [area_case [concat $cells [list $buffer $quiet]]]
    puts "cells: [lmap inst [concat $cells [list $buffer $quiet]] {$inst getName}], other net [$unfreed getName]"
    puts "area case: $area"

    # The start has one marker of its own, which every pass finds again.
    set start_marker [checker_marker [box_beside $quiet 0 x] [list [$unfreed getName]]]
    set work [::unit::scratch round]
    set base [file join $work base.odb]
} message]} {
    set setup_error $message
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    reclaim_set marker_passes 2
}

proc downsize {index} {
    return [resize_edit [lindex $::cells $index]]
}

# a marker on the output net of a cell, just above it
proc cell_marker {inst} {
    return [checker_marker [box_beside $inst 0 y] [list [[output_net $inst] getName]]]
}

# The start's marker plus one for each given cell.
proc pass_markers {insts} {
    return [concat [list $::start_marker] [lmap inst $insts {cell_marker $inst}]]
}

proc route {edits plan} {
    set ::routes {}
    set ::plan $plan
    set ::reclaim::buffer_reasons [dict create]
    return [::reclaim::route_round $::base $edits $::work round [list $::start_marker]]
}

proc route_edits {} {
    return [lmap entry $::routes {dict get $entry edits}]
}

proc expect_routes {count} {
    if {[llength $::routes] != $count} {
        ::unit::fail "[llength $::routes] routes, expected $count: [route_edits]"
    }
}

# new markers on freed nets

::unit::test next_pass_from_base_without_blamed_edit {
    loaded
    set edits [list [downsize 0] [downsize 1] [downsize 2]]
    set result [route $edits [list [pass_markers [lindex $cells 1]] [pass_markers {}]]]
    expect_routes 2
    foreach entry $::routes {
        ::unit::equal $base [dict get $entry base] "base of [dict get $entry tag]"
    }
    ::unit::equal [list [downsize 0] [downsize 2]] [dict get [lindex $::routes 1] edits] "edits of the second route"
    ::unit::equal [list [downsize 0] [downsize 2]] [dict get $result edits] "edits left in the round"
    ::unit::equal [list [downsize 1]] [dict get $result dropped] "dropped edits"
    ::unit::equal {} [dict get $result new] "new markers after the second route"
}

# The removal and the promotion of its merged net go together whether the
# marker lies on the removal's own output net, on the merged net in either
# order of the two edits, or beside the removed cell.
::unit::test removal_and_promotion_together {
    loaded
    set removal [removal_edit $buffer]
    set promotion [promotion_edit [input_net $buffer]]
    set input [[input_net $buffer] getName]
    set output [[output_net $buffer] getName]
    set variants [list \
        "on $output" [list [downsize 0] $removal $promotion] [list $output] [box_beside $buffer 0 y] \
        "on $input, removal first" [list [downsize 0] $removal $promotion] [list $input] [box_beside $buffer 0 y] \
        "on $input, promotion first" [list [downsize 0] $promotion $removal] [list $input] [box_beside $buffer 0 y] \
        "beside [$buffer getName]" [list [downsize 0] $removal $promotion] [list [$unfreed getName]] [box_beside $buffer 3 x]]
    set problems {}
    foreach {what edits nets box} $variants {
        set marker [checker_marker $box $nets]
        set result [route $edits [list [list $start_marker $marker] [pass_markers {}]]]
        if {[llength $::routes] != 2} {
            lappend problems "$what: [llength $::routes] routes"
            continue
        }
        set again [dict get [lindex $::routes 1] edits]
        if {$again ne [list [downsize 0]]} { lappend problems "$what: the second route has '$again'" }
        foreach edit [list $removal $promotion] {
            if {$edit ni [dict get $result dropped]} { lappend problems "$what: '$edit' is not among the dropped edits" }
        }
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

::unit::test dropped_removal_listed_as_marker {
    loaded
    set removal [removal_edit $buffer]
    set name [$buffer getName]
    route [list [downsize 0] $removal] [list [pass_markers [list $buffer]] [pass_markers {}]]
    if {![dict exists $::reclaim::buffer_reasons $name]} { ::unit::fail "$name has no reason after its removal was dropped" }
    ::unit::equal marker [lindex [dict get $::reclaim::buffer_reasons $name] 0] "reason of $name"

    # a removal that stays gets no marker reason
    route [list [downsize 0] $removal] [list [pass_markers [list [lindex $cells 0]]] [pass_markers {}]]
    if {[dict exists $::reclaim::buffer_reasons $name]} {
        ::unit::fail "$name, whose removal stayed, is listed as '[dict get $::reclaim::buffer_reasons $name]'"
    }
}

# stopping

# Every route has a new marker on the next edit's net, so only the limit
# stops the passes.
proc endless_round {} {
    set edits [lmap index {0 1 2 3 4} {downsize $index}]
    set plan [lmap inst $::cells {pass_markers [list $inst]}]
    return [route $edits $plan]
}

::unit::test passes_stop_at_limit {
    loaded
    set problems {}
    foreach passes {2 1 3 0} {
        reclaim_set marker_passes $passes
        set result [endless_round]
        if {[llength $::routes] != $passes + 1} {
            lappend problems "marker_passes $passes gave [llength $::routes] routes"
            continue
        }
        set expected [lmap index [lrange {0 1 2 3 4} $passes end] {downsize $index}]
        if {[dict get $result edits] ne $expected} {
            lappend problems "marker_passes $passes left '[dict get $result edits]'"
        }
        if {![llength [dict get $result new]]} {
            lappend problems "marker_passes $passes reports no new marker after the last route"
        }
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

::unit::test default_limit {
    ::unit::number 2 [dict get $::reclaim::defaults marker_passes] "default marker_passes"
}

::unit::test no_new_marker_stops {
    loaded
    set edits [list [downsize 0] [downsize 1]]
    set result [route $edits [list [pass_markers {}] [pass_markers {}]]]
    expect_routes 1
    ::unit::equal $edits [dict get $result edits] "edits of the round"
    ::unit::equal {} [dict get $result dropped] "dropped edits"
}

# The new marker lies on a net that no edit frees, 100 sites or more from
# every edited cell.
::unit::test unblamed_marker_stops {
    loaded
    set edits [list [downsize 0] [downsize 1] [removal_edit $buffer]]
    set marker [checker_marker [box_beside $quiet 2 y] [list [$unfreed getName]]]
    set result [route $edits [list [list $start_marker $marker] [pass_markers {}]]]
    expect_routes 1
    ::unit::equal $edits [dict get $result edits] "edits of the round"
    ::unit::equal {} [dict get $result dropped] "dropped edits"
    ::unit::equal [list $marker] [dict get $result new] "new markers"
}

# area

proc repair_entry {upsize} {
    set key [list slew [lindex $upsize 1]/Y]
    set ::reclaim::repair_tries [dict create $key [list [list upsize [lindex $upsize 1] -1.00 kept]]]
    set ::reclaim::repair_round [list [dict create edit $upsize key $key index 0 gain 2.0]]
    return $key
}

# The marker drops the downsize that covers the upsize. The other downsize
# frees less than the upsize adds, so the upsize goes too and its try reads
# area.
::unit::test unpaid_upsize_dropped {
    loaded
    dict with area {}
    set key [repair_entry $upsize]
    set marker [cell_marker [[ord::get_db_block] findInst [lindex $covering 1]]]
    set result [route [list $covering $short $upsize] [list [list $start_marker $marker] [pass_markers {}]]]
    expect_routes 2
    ::unit::equal [list $short] [dict get [lindex $::routes 1] edits] "edits of the second route"
    ::unit::equal area [lindex [dict get $::reclaim::repair_tries $key] 0 3] "outcome of the upsize's try"
}

# With a downsize left that frees as much as the upsize adds, it stays.
::unit::test paid_upsize_stays {
    loaded
    dict with area {}
    set key [repair_entry $upsize]
    set marker [cell_marker [[ord::get_db_block] findInst [lindex $covering 1]]]
    set result [route [list $covering $paying $upsize] [list [list $start_marker $marker] [pass_markers {}]]]
    expect_routes 2
    ::unit::equal [list $paying $upsize] [dict get [lindex $::routes 1] edits] "edits of the second route"
    ::unit::equal kept [lindex [dict get $::reclaim::repair_tries $key] 0 3] "outcome of the upsize's try"
}

::unit::finish
