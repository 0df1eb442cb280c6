# Edits that a new router marker blames, on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]
source [file join $::unit::root tests unit lib round_edits.tcl]

# Three resizable cells and a buffer, 150 sites apart, so that a marker
# beside one of them is far out of reach of the others.
set database [::unit::start_file 6_final.odb]
set setup_error ""
if {![file exists $database]} {
    set setup_error "start database missing: $database"
} elseif {[catch {
    read_db $database
    read_fast_families
    lassign [spread_cells 3 150] near_cell far_cell driver
    set buffer [spread_buffer 150 [list $near_cell $far_cell $driver]]
    set unfreed [other_net [list $near_cell $far_cell $driver $buffer]]
    puts "cells: [lmap inst [list $near_cell $far_cell $driver $buffer] {$inst getName}], other net [$unfreed getName]"
} message]} {
    set setup_error $message
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    reclaim_set access_sites 10
}

proc round_edits {} {
    return [list [resize_edit $::near_cell] [resize_edit $::far_cell] [removal_edit $::buffer] \
        [promotion_edit [output_net $::driver]]]
}

proc blamed {marker edits} {
    return [lsort [::reclaim::marker_edits $marker [::reclaim::freed_nets $edits] $edits]]
}

proc expect_blamed {expected marker edits what} {
    ::unit::equal [lsort $expected] [blamed $marker $edits] "edits blamed by $what"
}

# freed nets

# The marker sits 3 sites beside another resized cell, which a marker on a
# freed net does not blame.
::unit::test freed_net_blames_its_edit {
    loaded
    set edits [round_edits]
    set marker [checker_marker [box_beside $far_cell 3 x] [list [[output_net $near_cell] getName]]]
    expect_blamed [list [resize_edit $near_cell]] $marker $edits "a marker on [[output_net $near_cell] getName]"
}

::unit::test removal_blamed_by_either_net {
    loaded
    set edits [round_edits]
    foreach net [list [input_net $buffer] [output_net $buffer]] {
        set marker [checker_marker [box_beside $far_cell 3 x] [list [$net getName]]]
        expect_blamed [list [removal_edit $buffer]] $marker $edits "a marker on [$net getName]"
    }
}

::unit::test promoted_net_blames_promotion {
    loaded
    set edits [round_edits]
    set net [output_net $driver]
    set marker [checker_marker [box_beside $far_cell 3 x] [list [$net getName] [$unfreed getName]]]
    expect_blamed [list [promotion_edit $net]] $marker $edits "a marker on [$net getName] and [$unfreed getName]"
}

proc has_larger {inst} {
    return [llength [::reclaim::larger_sizes [[$inst getMaster] getName]]]
}

# A slew row can upsize a driver and promote its net as well. A marker on
# that net blames both edits, whichever comes first in the round, and the
# marker lies beside a cell that no edit moves.
::unit::test shared_net_blames_upsize_and_promotion {
    loaded
    set sized [lindex [spread_cells 1 150 [list $near_cell $far_cell $driver $buffer] has_larger] 0]
    set net [output_net $sized]
    set upsize [resize_edit $sized [lindex [::reclaim::larger_sizes [[$sized getMaster] getName]] 0]]
    set promotion [promotion_edit $net]
    set others [list [resize_edit $near_cell] [removal_edit $buffer]]
    set marker [checker_marker [box_beside $far_cell 3 x] [list [$net getName] [$unfreed getName]]]
    expect_blamed [list $upsize $promotion] $marker [concat $others [list $upsize $promotion]] \
        "a marker on [$net getName], upsize first"
    expect_blamed [list $upsize $promotion] $marker [concat [list $promotion] $others [list $upsize]] \
        "a marker on [$net getName], promotion first"
}

# markers on no freed net

::unit::test cell_within_reach_blamed {
    loaded
    set edits [round_edits]
    set other [list [$unfreed getName]]
    expect_blamed [list [resize_edit $near_cell]] [checker_marker [box_beside $near_cell 9 x] $other] $edits \
        "a marker 9 sites right of [$near_cell getName]"
    expect_blamed [list [resize_edit $near_cell]] [checker_marker [box_beside $near_cell 9 x] {}] $edits \
        "an obstruction marker 9 sites right of [$near_cell getName]"
    expect_blamed [list [removal_edit $buffer]] [checker_marker [box_beside $buffer 9 y] $other] $edits \
        "a marker 9 sites above [$buffer getName]"
}

::unit::test cell_beyond_reach_not_blamed {
    loaded
    set edits [round_edits]
    set other [list [$unfreed getName]]
    expect_blamed {} [checker_marker [box_beside $near_cell 11 x] $other] $edits \
        "a marker 11 sites right of [$near_cell getName]"
    expect_blamed {} [checker_marker [box_beside $buffer 11 y] $other] $edits \
        "a marker 11 sites above [$buffer getName]"
}

# A promotion moves no cell, so a marker against the promoted net's driver
# blames the driver's own resize and nothing else.
::unit::test promotion_not_blamed_by_location {
    loaded
    set promotion [promotion_edit [output_net $driver]]
    set marker [checker_marker [box_beside $driver 0 x] [list [$unfreed getName]]]
    expect_blamed {} $marker [list $promotion [resize_edit $near_cell]] \
        "a marker against [$driver getName] with its net promoted"
    set resize [resize_edit $driver]
    expect_blamed [list $resize] $marker [list $promotion $resize [resize_edit $near_cell]] \
        "a marker against [$driver getName] with its net promoted and the cell resized"
}

::unit::test reach_follows_access_sites {
    loaded
    set edits [round_edits]
    set other [list [$unfreed getName]]
    try {
        reclaim_set access_sites 5
        expect_blamed {} [checker_marker [box_beside $near_cell 9 x] $other] $edits \
            "a marker 9 sites right of [$near_cell getName] with access_sites 5"
        expect_blamed [list [resize_edit $near_cell]] [checker_marker [box_beside $near_cell 4 x] $other] $edits \
            "a marker 4 sites right of [$near_cell getName] with access_sites 5"
    } finally {
        reclaim_set access_sites 10
    }
}

::unit::finish
