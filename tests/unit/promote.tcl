# Layer pair and route guides of layer promotion

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

set layer_rc_script [file join $platform setRC.tcl]
set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        ::reclaim::read_inputs [::unit::start_file 6_final.odb] [::unit::scratch read]
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
}

# The expected pairs hold for wires on M1 to M6 only, which is what the
# reduced tile's router leaves: its start puts no wire on M7.
proc wire_layers {} {
    set used [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                dict set used [[$decoder getLayer] getName] 1
            }
        }
    }
    return [lsort [dict keys $used]]
}

proc routed_on_m1_to_m6 {} {
    loaded
    if {![info exists ::wire_layers]} { set ::wire_layers [wire_layers] }
    ::unit::equal {M1 M2 M3 M4 M5 M6} $::wire_layers "layers of the start's wires"
}

# The platform's layer RC comes back after every case, since set_layer_rc
# without -capacitance also clears the layer's capacitance.
proc pair_with {resistances} {
    try {
        foreach {layer value} $resistances { set_layer_rc -layer $layer -resistance $value }
        return [::reclaim::promotion_layers]
    } finally {
        source $::layer_rc_script
    }
}

# layer pair

# The reduced tile's wires use M1 to M6. M6 and M7 are the two lowest in the
# platform's setRC.tcl, but M7 carries no wire, so M5 and M6 (19.3 and 11.9)
# are the pair.
::unit::test platform_pair {
    routed_on_m1_to_m6
    ::unit::equal {M5 M6} [::reclaim::promotion_layers] "layer pair"
}

# With M6 at 50 ohm/um, M4 and M5 (20.3 and 19.3) are the best pair.
::unit::test pair_follows_layer_rc {
    routed_on_m1_to_m6
    ::unit::equal {M4 M5} [pair_with {M6 0.05}] "layer pair"
    ::unit::equal {M5 M6} [::reclaim::promotion_layers] "layer pair with the platform's RC back"
}

# Pairs by their larger layer: M3/M4 21, M4/M5 23, M5/M6 23. By the sum
# M5/M6 would win (28 against 42), and by the smaller layer M5/M6 too.
::unit::test pair_rated_by_larger_layer {
    routed_on_m1_to_m6
    ::unit::equal {M3 M4} [pair_with {M3 0.021 M4 0.021 M5 0.023 M6 0.005}] "layer pair"
}

# M7 to M9 carry no wire of the block, so 1 ohm/um there must not win.
::unit::test unused_layers_left_out {
    routed_on_m1_to_m6
    try {
        ::unit::equal {M5 M6} [pair_with {M7 0.001 M8 0.001 M9 0.001}] "layer pair"
    } finally {
        set_layer_rc -layer M8 -resistance 0
        set_layer_rc -layer M9 -resistance 0
    }
}

# A copy of the start whose every wire is one M2 stub still passes the input
# checks, but leaves a single routing layer to choose from. Both steps run in
# their own OpenROAD, since this session holds the start.
proc run_child {dir name text} {
    set script [file join $dir $name.tcl]
    ::unit::write_text $script $text
    set code [catch {exec openroad -no_init -no_splash -exit $script > [file join $dir $name.log] 2>@1} message options]
    set status [::unit::exit_status $code $message $options]
    if {$status ne "0"} {
        ::unit::fail "$name exited with $status: [string range [::unit::read_text [file join $dir $name.log]] end-400 end]"
    }
}

::unit::test one_used_layer_fails {
    loaded
    set dir [::unit::scratch one_layer]
    set database [file join $dir one_layer.odb]
    run_child $dir rewire [string map [list @START@ [list [::unit::start_file 6_final.odb]] @OUT@ [list $database]] {
        read_db @START@
        set layer [[[ord::get_db] getTech] findLayer M2]
        foreach net [[ord::get_db_block] getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} { continue }
            set box [$net getTermBBox]
            odb::dbWire_destroy $wire
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            $encoder newPath $layer ROUTED
            $encoder addPoint [$box xMin] [$box yMin]
            $encoder addPoint [expr {[$box xMin] + 144}] [$box yMin]
            $encoder end
        }
        write_db @OUT@
    }]

    set outcome [file join $dir outcome.txt]
    run_child $dir choose [string map [list @LOADER@ [list $::unit::loader] \
        @SETUP@ [list [file join $::unit::root tests unit lib setup.tcl]] \
        @DB@ [list $database] @WORK@ [list $dir] @OUT@ [list $outcome]] {
        source @LOADER@
        source @SETUP@
        slow_corner
        fast_corner
        reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
        layer_rc
        ::reclaim::read_inputs @DB@ @WORK@
        set code [catch {::reclaim::promotion_layers} result options]
        set channel [open @OUT@ w]
        puts $channel [list $code $result [expr {$code ? [dict get $options -errorcode] : ""}]]
        close $channel
    }]

    lassign [::unit::read_text $outcome] code result error_code
    if {$code == 0} { ::unit::fail "a block routed on M2 alone got the pair '$result'" }
    ::unit::equal RECLAIM [lindex $error_code 0] "error code of '$result'"
}

# promoted guides

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set gcell_size 540

# One gcell, and a run of gcells from one corner gcell to the other.
proc cell {layer col row} {
    return [span $layer $col $row $col $row]
}

proc span {layer col0 row0 col1 row1} {
    set size $::gcell_size
    return [list $layer [expr {$col0 * $size}] [expr {$row0 * $size}] \
        [expr {($col1 + 1) * $size}] [expr {($row1 + 1) * $size}]]
}

proc on_layers {layers box} {
    return [lmap layer $layers {lreplace $box 0 0 $layer}]
}

proc layers_between {low high} {
    return [lrange $::layer_order [lsearch $::layer_order $low] [lsearch $::layer_order $high]]
}

proc same_boxes {expected actual} {
    set unique [lsort -unique $actual]
    if {[llength $unique] != [llength $actual]} {
        ::unit::fail "[expr {[llength $actual] - [llength $unique]}] duplicate boxes in $actual"
    }
    set missing [lmap box $expected {if {$box in $actual} continue; set box}]
    set extra [lmap box $actual {if {$box in $expected} continue; set box}]
    if {[llength $missing] || [llength $extra]} {
        ::unit::fail "missing {$missing}, extra {$extra}"
    }
}

# Two M1 pins and an M2 run between them, as the global router leaves it.
# The run overlaps both pin gcells, but only its part inside them stays on
# M2, and that part is in the via stack already.
::unit::test straight_run {
    set pins [list [cell M1 0 0] [cell M1 5 0]]
    set guides [list [cell M1 0 0] [span M2 0 0 5 0] [cell M1 5 0]]
    set expected [concat \
        [on_layers [layers_between M1 M7] [cell - 0 0]] \
        [on_layers [layers_between M1 M7] [cell - 5 0]] \
        [on_layers {M6 M7} [span - 0 0 5 0]]]
    same_boxes $expected [::reclaim::promoted_guides $guides $pins $layer_order M6 M7]
}

::unit::test l_shape {
    set pins [list [cell M1 0 0] [cell M1 4 3]]
    set guides [list [cell M1 0 0] [span M2 0 0 4 0] [span M3 4 0 4 3] [cell M1 4 3]]
    set expected [concat \
        [on_layers [layers_between M1 M7] [cell - 0 0]] \
        [on_layers [layers_between M1 M7] [cell - 4 3]] \
        [on_layers {M6 M7} [span - 0 0 4 0]] \
        [on_layers {M6 M7} [span - 4 0 4 3]]]
    same_boxes $expected [::reclaim::promoted_guides $guides $pins $layer_order M6 M7]
}

# The M2 pin's stack starts at M2, so its gcell gets no M1 box.
::unit::test pins_on_m1_and_m2 {
    set pins [list [cell M1 0 0] [cell M2 3 0]]
    set guides [list [cell M1 0 0] [span M2 0 0 3 0]]
    set expected [concat \
        [on_layers [layers_between M1 M7] [cell - 0 0]] \
        [on_layers [layers_between M2 M7] [cell - 3 0]] \
        [on_layers {M6 M7} [span - 0 0 3 0]]]
    same_boxes $expected [::reclaim::promoted_guides $guides $pins $layer_order M6 M7]
}

# The corner gcells hold boxes on M2 and M3, which land once on each layer of
# the pair and leave nothing on M2 or M3.
::unit::test guide_repeated_across_layers {
    set pins [list [cell M2 0 0] [cell M2 6 2]]
    set guides [list [span M2 0 0 3 0] [cell M2 3 0] [cell M3 3 0] [span M3 3 0 3 2] \
        [cell M3 3 2] [cell M2 3 2] [span M2 3 2 6 2]]
    set expected [concat \
        [on_layers [layers_between M2 M7] [cell - 0 0]] \
        [on_layers [layers_between M2 M7] [cell - 6 2]] \
        [on_layers {M6 M7} [span - 0 0 3 0]] \
        [on_layers {M6 M7} [cell - 3 0]] \
        [on_layers {M6 M7} [span - 3 0 3 2]] \
        [on_layers {M6 M7} [cell - 3 2]] \
        [on_layers {M6 M7} [span - 3 2 6 2]]]
    same_boxes $expected [::reclaim::promoted_guides $guides $pins $layer_order M6 M7]
}

# An M1 box in an M2 pin's gcell is below the stack and stays as it was. The
# M4 box away from the pins goes.
::unit::test old_box_in_pin_gcell_stays {
    set pins [list [cell M2 0 0] [cell M2 2 0]]
    set guides [list [cell M1 0 0] [span M2 0 0 2 0] [cell M4 1 0]]
    set expected [concat \
        [list [cell M1 0 0]] \
        [on_layers [layers_between M2 M7] [cell - 0 0]] \
        [on_layers [layers_between M2 M7] [cell - 2 0]] \
        [on_layers {M6 M7} [span - 0 0 2 0]] \
        [on_layers {M6 M7} [cell - 1 0]]]
    same_boxes $expected [::reclaim::promoted_guides $guides $pins $layer_order M6 M7]
}

::unit::test two_pins_in_one_gcell {
    set pins [list [cell M1 0 0] [cell M2 0 0] [cell M1 2 0]]
    set guides [list [cell M1 0 0] [cell M2 0 0] [span M2 0 0 2 0] [cell M1 2 0]]
    set expected [concat \
        [on_layers [layers_between M1 M7] [cell - 0 0]] \
        [on_layers [layers_between M1 M7] [cell - 2 0]] \
        [on_layers {M6 M7} [span - 0 0 2 0]]]
    same_boxes $expected [::reclaim::promoted_guides $guides $pins $layer_order M6 M7]
}

::unit::test other_pair {
    set pins [list [cell M1 0 0] [cell M1 5 0]]
    set guides [list [cell M1 0 0] [span M2 0 0 5 0] [cell M1 5 0]]
    set expected [concat \
        [on_layers [layers_between M1 M5] [cell - 0 0]] \
        [on_layers [layers_between M1 M5] [cell - 5 0]] \
        [on_layers {M4 M5} [span - 0 0 5 0]]]
    same_boxes $expected [::reclaim::promoted_guides $guides $pins $layer_order M4 M5]
}

::unit::finish
