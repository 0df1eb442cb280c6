# Masters that replay lines expect, with and without edits

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

set database [::unit::start_file 6_final.odb]
set setup_error ""
if {![file exists $database]} {
    set setup_error "start database missing: $database"
} elseif {[catch {
    read_db $database
    read_fast_families
    namespace eval ::reclaim::replay [list reclaim_fingerprint [::reclaim::fingerprint]]
} message]} {
    set setup_error $message
}

# A logic cell with another flavour that itself has a smaller size, so
# that a swap and a later resize of the same cell are both plausible.
proc pick_instance {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach partner [concat [::reclaim::higher_flavours $master] [::reclaim::lower_flavours $master]] {
            set smaller [lindex [::reclaim::smaller_sizes $partner] 0]
            if {$smaller ne ""} { return [list $inst $master $partner $smaller] }
        }
    }
    return ""
}

# The top two routing layers that carry wires, and a routed signal net
proc pick_promotion {} {
    set layers {}
    foreach layer [::reclaim::routing_layers_by_level] {
        if {[::reclaim::routing_layer_in_use $layer]} { lappend layers [$layer getName] }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return [list [$net getName] {*}[lrange $layers end-1 end]]
        }
    }
    return ""
}

set chosen ""
set promotion ""
if {$setup_error eq ""} {
    set chosen [pick_instance]
    set promotion [pick_promotion]
}
lassign $chosen inst start_master partner smaller
lassign $promotion promoted_net low_layer high_layer

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    if {$::chosen eq ""} { ::unit::fail "no instance with a flavour that has a smaller size" }
    if {$::promotion eq ""} { ::unit::fail "no routed signal net" }
}

proc begin {no_edits} {
    loaded
    set ::reclaim::replay::no_edits $no_edits
    set ::reclaim::replay::skipped_masters [dict create]
    set ::reclaim::replay::batch_edits {}
}

proc replay {args} {
    namespace eval ::reclaim::replay $args
}

proc master_now {} {
    return [[$::inst getMaster] getName]
}

proc put_back {} {
    if {[master_now] ne $::start_master} {
        $::inst swapMaster [[ord::get_db] findMaster $::start_master]
    }
}

# a skipped or applied swap to the partner flavour, then a footprint batch
proc swapped_into_footprint {name} {
    replay reclaim_batch 1 vt
    replay reclaim_swap $name $::start_master $::partner
    replay reclaim_batch_end 1
    replay reclaim_batch 2 footprint
}

proc last_edit {} {
    return [lindex $::reclaim::replay::batch_edits end]
}

proc refused {command what} {
    lassign [::unit::raises [list replay {*}$command] $what] message code
    ::unit::equal RECLAIM [lindex $code 0] "error code of $what"
    ::unit::true {[string first [$::inst getName] $message] >= 0} \
        "refusal of $what does not name [$::inst getName]: $message"
}

# without edits

::unit::test no_edits_swap_keeps_start_master {
    begin 1
    try {
        replay reclaim_batch 1 vt
        replay reclaim_swap [$inst getName] $start_master $partner
        ::unit::equal $start_master [master_now] "master after a skipped swap"
        replay reclaim_batch_end 1
        ::unit::equal $start_master [master_now] "master after the Vt batch"
    } finally {
        put_back
    }
}

::unit::test no_edits_resize_after_swap_uses_start_master {
    begin 1
    try {
        set name [$inst getName]
        swapped_into_footprint $name
        replay reclaim_resize $name $partner $smaller
        ::unit::equal [list resize $name $start_master $start_master] [last_edit] "resize entry"
        ::unit::equal $start_master [master_now] "master after the resize line"
    } finally {
        put_back
    }
}

::unit::test no_edits_resize_without_swap_uses_start_master {
    begin 1
    set name [$inst getName]
    set start_smaller [lindex [::reclaim::smaller_sizes $start_master] 0]
    if {$start_smaller eq ""} { set start_smaller $smaller }
    replay reclaim_batch 2 footprint
    replay reclaim_resize $name $start_master $start_smaller
    ::unit::equal [list resize $name $start_master $start_master] [last_edit] "resize entry"
}

# Swapping back to the start master in a later batch must leave the resize
# expecting the start master again.
::unit::test no_edits_chained_swaps {
    begin 1
    try {
        set name [$inst getName]
        replay reclaim_batch 1 vt
        replay reclaim_swap $name $start_master $partner
        replay reclaim_batch_end 1
        replay reclaim_batch 2 vt
        replay reclaim_swap $name $partner $start_master
        replay reclaim_batch_end 2
        ::unit::equal $start_master [master_now] "master after two skipped swaps"
        replay reclaim_batch 3 footprint
        refused [list reclaim_resize $name $partner $smaller] "a resize from the first swap's master"
        replay reclaim_resize $name $start_master $smaller
        ::unit::equal [list resize $name $start_master $start_master] [last_edit] "resize entry"
    } finally {
        put_back
    }
}

::unit::test no_edits_resize_from_other_master_fails {
    begin 1
    try {
        set name [$inst getName]
        swapped_into_footprint $name
        refused [list reclaim_resize $name $smaller $partner] "a resize from $smaller"
        ::unit::equal {} $::reclaim::replay::batch_edits "edits after the refused resize"
    } finally {
        put_back
    }
}

# The run had already given the cell the swap's new master, so the start
# master is the wrong one to name here.
::unit::test no_edits_resize_from_start_master_after_swap_fails {
    begin 1
    try {
        set name [$inst getName]
        swapped_into_footprint $name
        refused [list reclaim_resize $name $start_master $smaller] "a resize from the start master"
    } finally {
        put_back
    }
}

::unit::test no_edits_swap_from_other_master_fails {
    begin 1
    try {
        replay reclaim_batch 1 vt
        refused [list reclaim_swap [$inst getName] $partner $start_master] "a swap from $partner"
    } finally {
        put_back
    }
}

::unit::test no_edits_promote_reroutes {
    begin 1
    replay reclaim_batch 2 footprint
    replay reclaim_promote $promoted_net $low_layer $high_layer
    ::unit::equal [list [list reroute $promoted_net]] $::reclaim::replay::batch_edits "batch edits"
}

# with edits

::unit::test edits_swap_then_resize {
    begin 0
    try {
        set name [$inst getName]
        replay reclaim_batch 1 vt
        replay reclaim_swap $name $start_master $partner
        ::unit::equal [list swap $name $start_master $partner] [last_edit] "swap entry"
        ::unit::equal $partner [master_now] "master after the swap"
        replay reclaim_batch_end 1
        replay reclaim_batch 2 footprint
        refused [list reclaim_resize $name $start_master $smaller] "a resize from the start master"
        replay reclaim_resize $name $partner $smaller
        ::unit::equal [list [list resize $name $partner $smaller]] $::reclaim::replay::batch_edits "batch edits"
    } finally {
        put_back
    }
}

::unit::test edits_promote_keeps_layers {
    begin 0
    replay reclaim_batch 2 footprint
    replay reclaim_promote $promoted_net $low_layer $high_layer
    ::unit::equal [list [list promote $promoted_net $low_layer $high_layer]] $::reclaim::replay::batch_edits "batch edits"
}

::unit::finish
