# Marker passes of a reroute round, with the router replaced

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]
source [file join $::unit::root tests unit lib round_edits.tcl]

# The router, its result and the marker check are stubs, so no OpenROAD
# child runs. Each route records what it was given. The child of route N
# reports the edits in entry N of stops as dropped at an unreachable pin,
# and the marker check of route N returns entry N of the plan.
proc ::reclaim::reroute_child {base edits work tag {held ""}} {
    set checkpoint [file join $work $tag.odb]
    lappend ::routes [dict create base $base edits $edits tag $tag checkpoint $checkpoint held $held]
    return $checkpoint
}

proc ::reclaim::reroute_result {work tag} {
    set route [expr {[llength $::routes] - 1}]
    set stopped [expr {[dict exists $::stops $route] ? [dict get $::stops $route] : {}}]
    return [dict create held 0 held_moved {} protected_compared 0 protected_changed {} dropped $stopped fillers_back 0]
}

proc ::reclaim::read_markers {db_path work tag} {
    set route [expr {[llength $::routes] - 1}]
    set written [dict get [lindex $::routes end] checkpoint]
    if {$db_path ne $written} { error "markers of $tag read on $db_path, not on its checkpoint $written" }
    if {$route >= [llength $::plan]} { error "no markers planned for route $route ($tag)" }
    return [lindex $::plan $route]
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
    set ::reclaim::repair_tries [dict create]
    set ::reclaim::repair_round {}
    set ::reclaim::near_critical [dict create]
}

proc downsize {index} {
    return [resize_edit [lindex $::cells $index]]
}

# The edit that takes a dropped one back on a pass's checkpoint: a resize
# back to the master that the main session still holds, or a plain reroute
# of a promoted net.
proc back {edit} {
    lassign $edit kind name
    if {$kind eq "promote"} { return [list reroute $name] }
    return [list resize $name [lindex $edit 3] [master_of $name]]
}

# a marker on the output net of a cell, just above it
proc cell_marker {inst} {
    return [checker_marker [box_beside $inst 0 y] [list [[output_net $inst] getName]]]
}

# The start's marker plus one for each given cell.
proc pass_markers {insts} {
    return [concat [list $::start_marker] [lmap inst $insts {cell_marker $inst}]]
}

proc route {edits plan {stops {}}} {
    set ::routes {}
    set ::plan $plan
    set ::stops $stops
    set ::reclaim::buffer_reasons [dict create]
    return [::reclaim::route_round $::base $edits $::work round [list $::start_marker]]
}

proc route_edits {} {
    return [lmap entry $::routes {dict get $entry edits}]
}

# Each expected route is {from edits}, where from is "base" or the index of
# the route on whose checkpoint it starts. The edits of a route are compared
# as sets, since the round gives them no order.
proc expect_passes {expected} {
    if {[llength $::routes] != [llength $expected]} {
        ::unit::fail "[llength $::routes] routes, expected [llength $expected]: [route_edits]"
    }
    set problems {}
    foreach entry $::routes pass $expected {
        lassign $pass from edits
        set tag [dict get $entry tag]
        set start [expr {$from eq "base" ? $::base : [dict get [lindex $::routes $from] checkpoint]}]
        if {[dict get $entry base] ne $start} { lappend problems "$tag starts on [dict get $entry base], expected $start" }
        if {[lsort [dict get $entry edits]] ne [lsort $edits]} {
            lappend problems "$tag has '[dict get $entry edits]', expected '$edits'"
        }
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

proc expect_result {result edits dropped} {
    ::unit::equal [lsort $edits] [lsort [dict get $result edits]] "edits left in the round"
    ::unit::equal [lsort $dropped] [lsort [dict get $result dropped]] "dropped edits"
}

proc last_checkpoint {} {
    return [dict get [lindex $::routes end] checkpoint]
}

# take-back passes

::unit::test take_back_on_checkpoint {
    loaded
    set edits [list [downsize 0] [downsize 1] [downsize 2]]
    set result [route $edits [list [pass_markers [lindex $cells 1]] [pass_markers {}]]]
    expect_passes [list [list base $edits] [list 0 [list [back [downsize 1]]]]]
    expect_result $result [list [downsize 0] [downsize 2]] [list [downsize 1]]
    ::unit::equal [last_checkpoint] [dict get $result checkpoint] "checkpoint of the round"
    ::unit::equal {} [dict get $result new] "new markers after the second route"
}

# The promoted net is the output net of a cell that no edit resizes. The
# take-back edits are written out here rather than through back.
::unit::test take_back_form {
    loaded
    set inst [lindex $cells 1]
    set original [[$inst getMaster] getName]
    set smaller [lindex [::reclaim::smaller_sizes $original] 0]
    set net [[output_net [lindex $cells 3]] getName]
    set promotion [list promote $net M5 M6]
    set edits [list [downsize 0] [list resize [$inst getName] $original $smaller] $promotion]
    set plan [list [pass_markers [list $inst [lindex $cells 3]]] [pass_markers {}]]
    set result [route $edits $plan]
    set expected [list [list resize [$inst getName] $smaller $original] [list reroute $net]]
    expect_passes [list [list base $edits] [list 0 $expected]]
    expect_result $result [list [downsize 0]] [lrange $edits 1 2]
}

# Three routes, each later one taking back one downsize on the checkpoint
# of the route before it.
::unit::test later_take_back_on_previous_checkpoint {
    loaded
    set edits [list [downsize 0] [downsize 1] [downsize 2]]
    set plan [list [pass_markers [lindex $cells 1]] [pass_markers [lindex $cells 2]] [pass_markers {}]]
    set result [route $edits $plan]
    expect_passes [list [list base $edits] [list 0 [list [back [downsize 1]]]] [list 1 [list [back [downsize 2]]]]]
    expect_result $result [list [downsize 0]] [list [downsize 1] [downsize 2]]
    ::unit::equal [last_checkpoint] [dict get $result checkpoint] "checkpoint of the round"
}

# removals

::unit::test removal_routes_from_base {
    loaded
    set removal [removal_edit $buffer]
    set edits [list [downsize 0] $removal [downsize 1]]
    set result [route $edits [list [pass_markers [list $buffer]] [pass_markers {}]]]
    expect_passes [list [list base $edits] [list base [list [downsize 0] [downsize 1]]]]
    expect_result $result [list [downsize 0] [downsize 1]] [list $removal]

    # a downsize dropped with the removal is left out, not taken back
    set result [route $edits [list [pass_markers [list $buffer [lindex $cells 1]]] [pass_markers {}]]]
    expect_passes [list [list base $edits] [list base [list [downsize 0]]]]
    expect_result $result [list [downsize 0]] [list $removal [downsize 1]]
}

# The base route after a take-back pass leaves out the downsize taken back
# before.
::unit::test removal_after_take_back_routes_from_base {
    loaded
    set removal [removal_edit $buffer]
    set edits [list [downsize 0] [downsize 1] $removal]
    set plan [list [pass_markers [lindex $cells 1]] [pass_markers [list $buffer]] [pass_markers {}]]
    set result [route $edits $plan]
    expect_passes [list [list base $edits] [list 0 [list [back [downsize 1]]]] [list base [list [downsize 0]]]]
    expect_result $result [list [downsize 0]] [list [downsize 1] $removal]
}

::unit::test take_back_after_removal_pass {
    loaded
    set removal [removal_edit $buffer]
    set edits [list [downsize 0] $removal [downsize 1]]
    set plan [list [pass_markers [list $buffer]] [pass_markers [lindex $cells 1]] [pass_markers {}]]
    set result [route $edits $plan]
    expect_passes [list [list base $edits] [list base [list [downsize 0] [downsize 1]]] [list 1 [list [back [downsize 1]]]]]
    expect_result $result [list [downsize 0]] [list $removal [downsize 1]]
}

# The removal and the promotion of its merged net go together whether the
# marker lies on the removal's own output net, on the merged net in either
# order of the two edits, or beside the removed cell. Either way the next
# route starts from the base.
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
        if {[catch {expect_passes [list [list base $edits] [list base [list [downsize 0]]]]} message]} {
            lappend problems "$what: $message"
        }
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

    # nor does one that the router stopped at an unreachable pin
    route [list [downsize 0] $removal] [list [pass_markers {}]] [dict create 0 [list $removal]]
    if {[dict exists $::reclaim::buffer_reasons $name] && [lindex [dict get $::reclaim::buffer_reasons $name] 0] eq "marker"} {
        ::unit::fail "$name, whose removal met no marker, is listed as 'marker'"
    }
}

# unreachable pins

# A route from the base, the first or one after a dropped removal, may drop
# the edits beside a held net's unreachable pin.
::unit::test pin_stop_from_base_drops_edits {
    loaded
    set edits [list [downsize 0] [downsize 1] [downsize 2]]
    set result [route $edits [list [pass_markers {}]] [dict create 0 [list [downsize 1]]]]
    expect_passes [list [list base $edits]]
    expect_result $result [list [downsize 0] [downsize 2]] [list [downsize 1]]

    set removal [removal_edit $buffer]
    set edits [list [downsize 0] [downsize 1] $removal]
    set plan [list [pass_markers [list $buffer]] [pass_markers {}]]
    set result [route $edits $plan [dict create 1 [list [downsize 1]]]]
    expect_passes [list [list base $edits] [list base [list [downsize 0] [downsize 1]]]]
    expect_result $result [list [downsize 0]] [list $removal [downsize 1]]
}

::unit::test pin_stop_while_taking_back_fails {
    loaded
    set edits [list [downsize 0] [downsize 1] [downsize 2]]
    set plan [list [pass_markers [lindex $cells 1]] [pass_markers {}]]
    lassign [::unit::raises {route $edits $plan [dict create 1 [list [back [downsize 1]]]]} "a take-back pass stopped at a pin"] message
    ::unit::matches {round_pass1\M.*\mpin\M} $message "error"
    ::unit::equal 2 [llength $::routes] "routes before the error"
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
        set expected [list [list base [lmap index {0 1 2 3 4} {downsize $index}]]]
        for {set pass 1} {$pass <= $passes} {incr pass} {
            lappend expected [list [expr {$pass - 1}] [list [back [downsize [expr {$pass - 1}]]]]]
        }
        if {[catch {expect_passes $expected} message]} {
            lappend problems "marker_passes $passes: $message"
            continue
        }
        set left [lmap index [lrange {0 1 2 3 4} $passes end] {downsize $index}]
        if {[dict get $result edits] ne $left} {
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
    expect_passes [list [list base $edits]]
    expect_result $result $edits {}
    ::unit::equal [last_checkpoint] [dict get $result checkpoint] "checkpoint of the round"
    ::unit::equal {} [dict get $result new] "new markers"
}

# The new marker lies on a net that no edit frees, 100 sites or more from
# every edited cell.
::unit::test unblamed_marker_stops {
    loaded
    set edits [list [downsize 0] [downsize 1] [removal_edit $buffer]]
    set marker [checker_marker [box_beside $quiet 2 y] [list [$unfreed getName]]]
    set result [route $edits [list [list $start_marker $marker] [pass_markers {}]]]
    expect_passes [list [list base $edits]]
    expect_result $result $edits {}
    ::unit::equal [list $marker] [dict get $result new] "new markers"
}

# The new markers stay in the result, so the round cannot pass as clean.
::unit::test every_edit_dropped_stops {
    loaded
    set edits [list [downsize 0] [downsize 1]]
    set result [route $edits [list [pass_markers [lrange $cells 0 1]] [pass_markers {}]]]
    expect_passes [list [list base $edits]]
    expect_result $result {} $edits
    ::unit::equal 2 [llength [dict get $result new]] "new markers"
}

# area

proc repair_entry {upsize} {
    set key [list slew [lindex $upsize 1]/Y]
    set ::reclaim::repair_tries [dict create $key [list [list upsize [lindex $upsize 1] -1.00 kept]]]
    set ::reclaim::repair_round [list [dict create edit $upsize key $key index 0 gain 2.0]]
    return $key
}

proc try_of {key} {
    return [lindex [dict get $::reclaim::repair_tries $key] 0]
}

proc area_marker {edit} {
    return [list $::start_marker [cell_marker [[ord::get_db_block] findInst [lindex $edit 1]]]]
}

# The marker drops the downsize that covers the upsize. The other downsize
# frees less than the upsize adds, so the upsize is taken back too and its
# try reads area.
::unit::test unpaid_upsize_dropped {
    loaded
    dict with area {}
    set key [repair_entry $upsize]
    set result [route [list $covering $short $upsize] [list [area_marker $covering] [pass_markers {}]]]
    expect_passes [list [list base [list $covering $short $upsize]] [list 0 [list [back $covering] [back $upsize]]]]
    expect_result $result [list $short] [list $covering $upsize]
    ::unit::equal area [lindex [try_of $key] 3] "outcome of the upsize's try"
}

::unit::test unpaid_upsize_figure_is_shortfall {
    loaded
    dict with area {}
    set key [repair_entry $upsize]
    set shortfall [expr {[::reclaim::edit_area $upsize] + [::reclaim::edit_area $short]}]
    route [list $covering $short $upsize] [list [area_marker $covering] [pass_markers {}]]
    ::unit::equal area [lindex [try_of $key] 3] "outcome of the upsize's try"
    ::unit::near $shortfall [lindex [try_of $key] 2] 1e-4 "figure of the upsize's try in um2"
}

# With a downsize left that frees as much as the upsize adds, it stays.
::unit::test paid_upsize_stays {
    loaded
    dict with area {}
    set key [repair_entry $upsize]
    set result [route [list $covering $paying $upsize] [list [area_marker $covering] [pass_markers {}]]]
    expect_passes [list [list base [list $covering $paying $upsize]] [list 0 [list [back $covering]]]]
    expect_result $result [list $paying $upsize] [list $covering]
    ::unit::equal kept [lindex [try_of $key] 3] "outcome of the upsize's try"
}

# A repair upsize frees its near-critical output net in the first route.
# Once the covering downsize is taken back, that net has routed clean and
# is held again.
::unit::test take_back_holds_clean_nets {
    loaded
    dict with area {}
    repair_entry $upsize
    set net [[output_net [[ord::get_db_block] findInst [lindex $upsize 1]]] getName]
    set ::reclaim::near_critical [dict create $net slew]
    set edits [list $covering $paying $upsize]
    route $edits [list [area_marker $covering] [pass_markers {}]]
    expect_passes [list [list base $edits] [list 0 [list [back $covering]]]]
    ::unit::true {$net ni [dict get [lindex $::routes 0] held]} "$net is held in the first route, which frees it"
    ::unit::true {$net in [dict get [lindex $::routes 1] held]} "$net, which routed clean, is not held in round_pass1"
}

# The removal pays for the upsize along with the short downsize. Once the
# removal is dropped, the next route from the base leaves the upsize out.
::unit::test unpaid_upsize_goes_with_removal {
    loaded
    dict with area {}
    set removal [removal_edit $buffer]
    set freed [expr {-[::reclaim::edit_area $removal] - [::reclaim::edit_area $short]}]
    if {$freed < [::reclaim::edit_area $upsize]} {
        ::unit::fail "[$buffer getName] and [lindex $short 1] free $freed um2, less than the upsize adds"
    }
    set key [repair_entry $upsize]
    set edits [list $short $removal $upsize]
    set result [route $edits [list [pass_markers [list $buffer]] [pass_markers {}]]]
    expect_passes [list [list base $edits] [list base [list $short]]]
    expect_result $result [list $short] [list $removal $upsize]
    ::unit::equal area [lindex [try_of $key] 3] "outcome of the upsize's try"
}

# A marker pass that leaves only the upsize drops it too, and that ends the
# passes.
::unit::test unpaid_upsize_alone_stops {
    loaded
    dict with area {}
    set key [repair_entry $upsize]
    set result [route [list $covering $upsize] [list [area_marker $covering] [pass_markers {}]]]
    expect_passes [list [list base [list $covering $upsize]]]
    expect_result $result {} [list $covering $upsize]
    ::unit::equal area [lindex [try_of $key] 3] "outcome of the upsize's try"
}

::unit::finish
