# Held nets, protected wires, pin-access drops, repair upsizes, register
# leaves and the leakage balance of a reroute round, on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

# One mode keeps the read short. The start acceptance is made up here from
# the endpoints of the main session, so that each case decides which
# endpoints lie near a floor.
slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

set slow_scene func_slow
set fast_scene func_fast

proc register_endpoints {} {
    set found {}
    dict for {pin slacks} $::reclaim::start_main {
        if {"inf" in $slacks} { continue }
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin in {"" NULL} || [$sta_pin is_top_level_port]} { continue }
        set inst [[sta::sta_to_db_inst [$sta_pin instance]] getName]
        if {[dict exists $::registers $inst] && [::reclaim::protection $inst] eq ""} { lappend found $pin }
    }
    return [lsort $found]
}

# timing paths

# Pins of the worst path to an endpoint, as names. Path objects do not
# outlive the next timing query, so the names are read at once.
proc path_pins {pin_name delay {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set names {}
    foreach end [find_timing_paths -to [::reclaim::endpoint_object $pin_name] -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1 {*}$options] {
        foreach pin [[$end path] pins] { lappend names [get_full_name $pin] }
    }
    return $names
}

# Data nets of a path, clock and other protected nets left out.
proc path_nets {pins} {
    set nets {}
    foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin in {"" NULL} || [sta::is_clock $pin]} { continue }
        set net [$pin net]
        if {$net in {"" NULL}} { continue }
        set net [sta::sta_to_db_net $net]
        if {$net in {"" NULL}} { continue }
        set net_name [$net getName]
        if {[::reclaim::net_is_protected $net_name] || $net_name in $nets} { continue }
        lappend nets $net_name
    }
    return $nets
}

# The path must be the same whichever scene is asked, so that the package
# finds it however it looks.
proc steady_path_nets {pin_name delay} {
    set all [path_pins $pin_name $delay]
    foreach scene [list $::slow_scene $::fast_scene] {
        if {[path_pins $pin_name $delay $scene] ne $all} { return {} }
    }
    return [path_nets $all]
}

proc disjoint {list others} {
    foreach item $list {
        if {$item in $others} { return 0 }
    }
    return 1
}

# Endpoints for the held set: one at the slow-corner WNS, one near its hold
# floor at the fast corner, and three whose nets must stay free (far from
# every floor, just beyond the margin, and at the fast corner's setup WNS).
# Every path has two data nets or more and shares no net with the others.
proc pick_held_case {} {
    set taken {}
    set picked [dict create]
    foreach role {critical hold far beyond fast} {
        foreach pin [register_endpoints] {
            if {$pin in [dict values $picked]} { continue }
            set setup_nets [steady_path_nets $pin max]
            set hold_nets [steady_path_nets $pin min]
            if {[llength $setup_nets] < 2 || [llength $hold_nets] < 2} { continue }
            if {![disjoint [concat $setup_nets $hold_nets] $taken]} { continue }
            dict set picked $role $pin
            dict set picked ${role}_setup_nets $setup_nets
            dict set picked ${role}_hold_nets $hold_nets
            lappend taken {*}$setup_nets {*}$hold_nets
            break
        }
        if {![dict exists $picked $role]} { error "no register endpoint for the $role role with a path of its own" }
    }
    return $picked
}

# The made-up start of the held case, for a margin of 5 ps and a hold guard
# of 3 ps. The critical endpoint sets WNS at 0, the hold endpoint sits 1 ps
# above its floor (4 ps from zero), the one beyond the margin is at 6 ps, and
# the fast one is at the fast corner's WNS of 400 ps.
proc held_start {} {
    dict with ::held_case {}
    return [made_up_start [list $::slow_scene $::fast_scene] [list \
        [list $::slow_scene $critical 0 0.0] \
        [list $::fast_scene $hold 1 4.0] \
        [list $::slow_scene $beyond 0 6.0] \
        [list $::fast_scene $fast 0 400.0]]]
}

# register leaves

proc clock_leaf {register} {
    foreach iterm [[[ord::get_db_block] findInst $register] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ni {"" NULL} && [sta::is_clock $pin]} { return [$iterm getNet] }
    }
    return ""
}

proc leaf_registers {net} {
    set names {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $::registers $name]} { lappend names $name }
    }
    return $names
}

proc register_pin {register direction} {
    foreach iterm [[[ord::get_db_block] findInst $register] getITerms] {
        if {[$iterm getNet] eq "NULL"} { continue }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin in {"" NULL} || [sta::is_clock $pin]} { continue }
        if {$direction eq "output" && [$iterm isOutputSignal]} { return [get_full_name $pin] }
        if {$direction eq "data" && [$iterm isInputSignal] && [dict exists $::reclaim::start_main [get_full_name $pin]]} {
            return [get_full_name $pin]
        }
    }
    return ""
}

proc launch_registers {pin_name} {
    set names {}
    foreach inst [get_fanin -to [::reclaim::endpoint_object $pin_name] -flat -only_cells] {
        set name [[sta::sta_to_db_inst $inst] getName]
        if {[dict exists $::registers $name]} { lappend names $name }
    }
    return $names
}

# A register that can take a Vt step up, on a leaf with a second register
# whose data input it does not drive. Its swap must move that input's slack
# by less than a hundredth of a picosecond. Leaves that hold a register of
# the held case are passed over.
proc pick_leaf_case {} {
    set avoid {}
    foreach role {critical hold} {
        set pin [dict get $::held_case $role]
        lappend avoid {*}[launch_registers $pin] [::reclaim::pin_instance $pin]
    }
    set endpoints [register_endpoints]
    set tried 0
    foreach pin $endpoints {
        set register [::reclaim::pin_instance $pin]
        set master [master_of $register]
        set higher [::reclaim::higher_flavours $master]
        if {![llength $higher]} { continue }
        set leaf [clock_leaf $register]
        if {$leaf eq "" || ![::reclaim::net_is_protected [$leaf getName]]} { continue }
        set neighbours [leaf_registers $leaf]
        if {![disjoint $neighbours $avoid]} { continue }
        foreach other $neighbours {
            if {$other eq $register} { continue }
            set captured [register_pin $other data]
            set output [register_pin $other output]
            if {$captured eq "" || $output eq "" || $register in [launch_registers $captured]} { continue }
            if {[incr tried] > 20} { error "no register leaf found in 20 tries" }
            set before [::reclaim::pin_slacks $captured]
            ::reclaim::swap_master $register [lindex $higher 0]
            set after [::reclaim::pin_slacks $captured]
            ::reclaim::swap_master $register $master
            if {abs([lindex $after 0] - [lindex $before 0]) >= 0.01} { continue }

            # an endpoint launched on the leaf, and one with nothing on it
            set launched ""
            foreach end [get_fanout -from [sta::find_pin $output] -flat -endpoints_only] {
                set name [get_full_name $end]
                if {[dict exists $::reclaim::start_main $name] && $name ne $captured} { set launched $name; break }
            }
            if {$launched eq ""} { continue }
            set elsewhere ""
            foreach candidate $endpoints {
                set owner [::reclaim::pin_instance $candidate]
                if {$owner in $neighbours || ![disjoint [launch_registers $candidate] $neighbours]} { continue }
                set elsewhere $candidate
                break
            }
            if {$elsewhere eq ""} { continue }
            return [dict create register $register master $master higher [lindex $higher 0] leaf [$leaf getName] \
                captured $captured launched $launched elsewhere $elsewhere]
        }
    }
    error "no register with a higher flavour shares a leaf with a register it does not drive"
}

# sizes

# The next larger master of the same family at the same flavour position.
proc next_larger {master} {
    if {![dict exists $::reclaim::master_family $master]} { return "" }
    set size [dict get $::reclaim::master_family $master]
    set family [lindex [split $size .] 0]
    set position [dict get $::reclaim::master_flavour $master]
    set area [::reclaim::master_area $master]
    set best ""
    foreach other [dict get $::reclaim::family_sizes $family] {
        set flavours [dict get $::reclaim::family_flavours $other]
        if {$other eq $size || [llength $flavours] != [llength [dict get $::reclaim::family_flavours $size]]} { continue }
        set candidate [lindex $flavours $position]
        set candidate_area [::reclaim::master_area $candidate]
        if {$candidate_area > $area && ($best eq "" || $candidate_area < [::reclaim::master_area $best])} {
            set best $candidate
        }
    }
    return $best
}

# An unprotected logic cell with a larger size, whose output net has one
# load pin or more.
proc pick_upsize_case {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[::reclaim::protection $name] ne "" || [dict exists $::registers $name]} { continue }
        set master [[$inst getMaster] getName]
        if {![::reclaim::is_buffer_master $master]} { continue }
        set larger [next_larger $master]
        if {$larger eq "" || ![::reclaim::usable_master $larger]} { continue }
        set output [::reclaim::output_pin $inst]
        if {$output eq ""} { continue }
        set net [sta::sta_to_db_net [$output net]]
        if {[::reclaim::net_is_protected [$net getName]]} { continue }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return [dict create driver $name master $master larger $larger net [$net getName] load [$iterm getName]]
            }
        }
    }
    error "no unprotected buffer has a larger size"
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        ::reclaim::read_inputs [::unit::start_file 6_final.odb] [::unit::scratch read]
        ::reclaim::find_protected
        reclaim_set threads 2
        set registers [dict create]
        foreach inst [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $inst] getName] 1 }
        set ::reclaim::start_main [::reclaim::main_slacks]
        set ::reclaim::start_accept [made_up_start [list $::slow_scene $::fast_scene] {}]
        set start_masters [all_masters]

        set held_case [pick_held_case]
        puts "held case: $held_case"
        set leaf_case [pick_leaf_case]
        puts "leaf case: $leaf_case"
        set upsize_case [pick_upsize_case]
        puts "upsize case: $upsize_case"
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    set ::reclaim::start_accept [held_start]
}

proc report {problems} {
    if {[llength $problems]} {
        ::unit::fail "[llength $problems] problems: [join [lrange $problems 0 5] {; }]"
    }
}

# near-critical and held nets

::unit::test margin_default {
    ::unit::number 5.0 [::reclaim::setting critical_margin] critical_margin
}

::unit::test setup_path_held {
    loaded
    set near [::reclaim::near_critical_nets]
    set problems {}
    foreach net [dict get $held_case critical_setup_nets] {
        if {![dict exists $near $net]} {
            lappend problems "$net of the worst path to [dict get $held_case critical] is missing"
        } elseif {[dict get $near $net] ne "setup"} {
            lappend problems "$net reads '[dict get $near $net]', not setup"
        }
    }
    report $problems
}

::unit::test hold_path_held {
    loaded
    set near [::reclaim::near_critical_nets]
    set problems {}
    foreach net [dict get $held_case hold_hold_nets] {
        if {![dict exists $near $net]} {
            lappend problems "$net of the early path to [dict get $held_case hold] is missing"
        } elseif {[dict get $near $net] ne "hold"} {
            lappend problems "$net reads '[dict get $near $net]', not hold"
        }
    }
    report $problems
}

# Far from every floor, 6 ps above the slow-corner WNS, and at the fast
# corner's setup WNS: none of these endpoints holds its nets.
::unit::test other_endpoints_free {
    loaded
    set near [::reclaim::near_critical_nets]
    set problems {}
    foreach role {far beyond fast} {
        foreach net [concat [dict get $held_case ${role}_setup_nets] [dict get $held_case ${role}_hold_nets]] {
            if {[dict exists $near $net]} {
                lappend problems "$net of the $role endpoint [dict get $held_case $role] is held for [dict get $near $net]"
            }
        }
    }
    report $problems
}

::unit::test held_set {
    loaded
    set held [::reclaim::held_nets {}]
    set problems {}
    foreach net [dict keys $::reclaim::protected_nets] {
        if {$net ni $held} { lappend problems "protected net $net is not held" }
    }
    foreach net [dict keys [::reclaim::near_critical_nets]] {
        if {$net ni $held} { lappend problems "near-critical net $net is not held" }
    }
    foreach net [dict get $held_case far_setup_nets] {
        if {$net in $held} { lappend problems "$net of the far endpoint is held" }
    }
    report $problems
}

::unit::test freed_net_leaves {
    loaded
    lassign [dict get $held_case critical_setup_nets] freed kept
    set held [::reclaim::held_nets [list $freed]]
    if {$freed in $held} { ::unit::fail "freed net $freed is still held" }
    if {$kept ni $held} { ::unit::fail "$kept, not freed, left the held set with $freed" }
}

::unit::test protected_net_never_leaves {
    loaded
    set leaf [dict get $leaf_case leaf]
    set held [::reclaim::held_nets [list $leaf]]
    if {$leaf ni $held} { ::unit::fail "protected clock net $leaf left the held set when freed" }
}

# A slew violation that the start repair left open, planted on a load pin of
# the hold endpoint's early path, frees that pin's net for the round.
::unit::test repair_nets_leave {
    loaded
    set saved [list $::reclaim::repair_outcomes $::reclaim::electrical_targets $::reclaim::repair_round]
    set pin ""
    foreach net [dict get $held_case hold_hold_nets] {
        foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
            if {[$iterm isInputSignal]} { set pin [$iterm getName] }
        }
        if {$pin ne ""} { break }
    }
    if {$pin eq ""} { ::unit::fail "no load pin on the early path to [dict get $held_case hold]" }
    try {
        dict set ::reclaim::repair_outcomes [list slew $pin] \
            [dict create reason no_flavour cells {} slack -4.0 scene $slow_scene short ""]
        dict set ::reclaim::electrical_targets [list slew $pin] \
            [dict create net $net accept [dict create $slow_scene -4.0] main [dict create]]
        set ::reclaim::repair_round [list [dict create edit [list promote $net M5 M6]]]
        set freed [::reclaim::repair_freed_nets]
        set held [::reclaim::held_nets $freed]
    } finally {
        lassign $saved ::reclaim::repair_outcomes ::reclaim::electrical_targets ::reclaim::repair_round
    }
    if {$net ni $freed} { ::unit::fail "the net $net of the open slew violation at $pin is not freed: '$freed'" }
    set problems {}
    foreach name $freed {
        if {[::reclaim::net_is_protected $name]} {
            if {$name ni $held} { lappend problems "protected net $name left the held set" }
        } elseif {$name in $held} {
            lappend problems "freed net $name is still held"
        }
    }
    report $problems
}

# protected wires

source [file join $::unit::root tests unit lib wire_ops.tcl]

# junction ids differ between encodings, so they are left out
proc comparable {ops} {
    return [lmap op $ops {
        switch -- [lindex $op 0] {
            point { lrange $op 0 2 }
            point_ext { lrange $op 0 3 }
            via - tech_via { lrange $op 0 1 }
            default { set op }
        }
    }]
}

# The last segment of the wire grows by one site (54 nm) along its own
# direction, so the net keeps its shape count.
proc moved_ops {ops} {
    for {set index [expr {[llength $ops] - 1}]} {$index > 0} {incr index -1} {
        lassign [lindex $ops $index] kind x y id
        lassign [lindex $ops [expr {$index - 1}]] previous px py
        if {$kind ne "point" || $previous ne "point"} { continue }
        if {$py == $y} {
            set x [expr {$x + ($x >= $px ? 54 : -54)}]
        } else {
            set y [expr {$y + ($y >= $py ? 54 : -54)}]
        }
        return [lreplace $ops $index $index [list point $x $y $id]]
    }
    error "no segment to move"
}

# A clock leaf whose wire the test can write again unchanged.
proc pick_wire_net {} {
    set block [ord::get_db_block]
    foreach name [lsort [dict keys $::reclaim::protected_nets]] {
        if {[dict get $::reclaim::protected_nets $name] ne "clock"} { continue }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 4} { continue }
        if {[catch {wire_ops [$net getWire]} ops]} { continue }
        return [list $net $ops]
    }
    error "no clock net with a wire that the test can rewrite"
}

proc protected_signatures {} {
    set signatures [dict create]
    foreach name [dict keys $::reclaim::protected_nets] {
        dict set signatures $name [::reclaim::wire_signature $name]
    }
    return $signatures
}

::unit::test unchanged_wires_pass {
    loaded
    set signatures [protected_signatures]
    if {![dict size $signatures]} { ::unit::fail "no protected nets" }
    ::reclaim::check_protected_wires $signatures
}

# The wire is written again unchanged first, which must keep its signature,
# and then with one segment moved, which must fail the round. The original
# goes back at the end.
::unit::test moved_clock_net_fails {
    loaded
    lassign [pick_wire_net] net ops
    set name [$net getName]
    set signatures [protected_signatures]
    try {
        write_wire $net $ops
        set again [wire_ops [$net getWire]]
        if {[comparable $again] ne [comparable $ops]} { ::unit::fail "rewriting $name changed its wire" }
        ::unit::equal [dict get $signatures $name] [::reclaim::wire_signature $name] "signature of $name written again"
        ::reclaim::check_protected_wires $signatures

        write_wire $net [moved_ops $ops]
        lassign [::unit::raises {::reclaim::check_protected_wires $signatures} "a moved segment of $name"] message
        ::unit::equal "reclaim: the round moved protected net $name" $message "error"
    } finally {
        write_wire $net $ops
    }
    ::reclaim::check_protected_wires $signatures
}

# pin access

# Instances in the row of a pin, by their distance from it in sites. The
# pin is an input of a logic cell with neighbours on both sides.
proc pick_access_case {} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set logic {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [::reclaim::protection [$inst getName]] ne ""} { continue }
        if {![llength [::reclaim::smaller_sizes [[$inst getMaster] getName]]] && ![llength [::reclaim::higher_flavours [[$inst getMaster] getName]]]} { continue }
        lappend logic $inst
    }
    foreach inst $logic {
        set pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set pin $iterm; break }
        }
        if {$pin eq ""} { continue }
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near {}
        set far {}
        set above {}
        foreach other $logic {
            if {$other eq $inst} { continue }
            set other_box [$other getBBox]
            set gap [expr {max([$other_box xMin] - $x, $x - [$other_box xMax], 0)}]
            set reach [expr {max(abs([$other_box xMin] - $x), abs([$other_box xMax] - $x))}]
            set same_row [expr {[$other_box yMin] <= $y && $y <= [$other_box yMax]}]
            if {$same_row && $reach <= 6 * $site} { lappend near [$other getName] }
            if {$same_row && $gap >= 20 * $site && $gap <= 40 * $site} { lappend far [$other getName] }
            if {!$same_row && [$other_box yMin] >= $y + 8 * $row_height && $gap == 0} { lappend above [$other getName] }
        }
        if {[llength $near] && [llength $far] && [llength $above]} {
            return [dict create inst [$inst getName] term [[$pin getMTerm] getName] near [lindex $near 0] \
                far [lindex $far 0] above [lindex $above 0]]
        }
    }
    error "no input pin has a neighbour within 6 sites, one 20 to 40 sites away and one 8 rows above"
}

proc resize_edit {name} {
    set master [master_of $name]
    set to [lindex [::reclaim::smaller_sizes $master] 0]
    if {$to eq ""} { set to [lindex [::reclaim::higher_flavours $master] 0] }
    return [list resize $name $master $to]
}

# The pin's own instance and a neighbour within 6 sites are dropped with
# access_sites at 10. Cells 20 sites or more along the row, or 8 rows above,
# are not.
::unit::test edits_near_pin {
    loaded
    set case [pick_access_case]
    puts "access case: $case"
    dict with case {}
    set edits [lmap name [list $far $inst $above $near] {resize_edit $name}]
    set found [::reclaim::edits_near_pin $edits $inst $term 10]
    ::unit::equal [lsort [list [resize_edit $inst] [resize_edit $near]]] [lsort $found] "edits near $inst/$term"
}

::unit::test access_sites_default {
    ::unit::number 10 [::reclaim::setting access_sites] access_sites
}

# repair upsizes

# The first edit for a slew violation is the next larger size of the net's
# driver, in its own flavour.
::unit::test upsize_candidates_for_slew {
    loaded
    dict with upsize_case {}
    set candidates [::reclaim::upsize_candidates $load slew]
    if {![llength $candidates]} { ::unit::fail "no candidates for a slew violation at $load" }
    set first [lindex $candidates 0]
    if {$driver ni $first || $larger ni $first} {
        ::unit::fail "first candidate '$first' is not $driver to $larger"
    }
}

# Nothing in this session has freed area, so an upsize must be refused and
# leave every master as it was.
::unit::test upsize_refused_without_freed_area {
    loaded
    dict with upsize_case {}
    set before [all_masters]
    set outcome [::reclaim::screen_upsize $driver $larger 41]
    set changed [changed_masters $before]
    foreach name [dict keys $before] {
        if {[dict get $before $name] ne [dict get $start_masters $name]} { ::reclaim::swap_master $name [dict get $start_masters $name] }
    }
    if {[llength $changed]} { ::unit::fail "upsize of $driver to $larger with no area freed ('$outcome') left [join $changed {, }]" }
}

# register leaves

::unit::test leaf_endpoints {
    loaded
    dict with leaf_case {}
    set found [::reclaim::leaf_endpoints $register]
    set problems {}
    foreach pin [list $captured $launched] {
        if {$pin ni $found} { lappend problems "$pin is missing" }
    }
    if {$elsewhere in $found} { lappend problems "$elsewhere, off the leaf $leaf, is listed" }
    report $problems
}

proc leaf_batch {margin} {
    dict with ::leaf_case {}
    set floor [::reclaim::setup_floor 500.0 0.0 1 0]
    set start [held_start]
    set endpoints [dict get $start $::slow_scene endpoints]
    dict set endpoints $captured [lreplace [dict get $endpoints $captured] 0 0 [expr {$floor + $margin}]]
    dict set start $::slow_scene endpoints $endpoints
    set ::reclaim::start_accept $start
    set saving [expr {[::reclaim::master_leakage $master] - [::reclaim::master_leakage $higher]}]
    set saved [list $::reclaim::swaps $::reclaim::rejected [::reclaim::setting swap_registers]]
    reclaim_set swap_registers 1
    try {
        set kept [::reclaim::vt_batch 51 [list [list $register $master $higher $saving 1.0]]]
        set now [master_of $register]
        set reason [expr {[dict exists $::reclaim::rejected $register] ? [dict get $::reclaim::rejected $register] : ""}]
    } finally {
        if {[master_of $register] ne $master} { ::reclaim::swap_master $register $master }
        lassign $saved ::reclaim::swaps ::reclaim::rejected swap_registers
        reclaim_set swap_registers $swap_registers
    }
    return [list $kept $now $reason]
}

# The data input of a second register on the leaf sits half of leaf_shift
# above its floor. Screening alone would pass the swap, since it moves that
# input by less than 0.01 ps.
::unit::test register_swap_refused_near_leaf_floor {
    loaded
    dict with leaf_case {}
    lassign [leaf_batch [expr {[::reclaim::setting leaf_shift] / 2.0}]] kept now reason
    if {$now ne $master} { ::unit::fail "$register became $now with $captured [expr {[::reclaim::setting leaf_shift] / 2.0}] ps above its floor" }
    ::unit::equal leaf [lindex $reason 0] "reason of $register"
}

# The same swap with the leaf far from its floors is kept.
::unit::test register_swap_kept_clear_of_leaf_floor {
    loaded
    dict with leaf_case {}
    lassign [leaf_batch 400.0] kept now reason
    ::unit::equal $higher $now "master of $register after the batch (reason '$reason')"
}

::unit::test leaf_shift_default {
    ::unit::number 0.1 [::reclaim::setting leaf_shift] leaf_shift
}

# slew cone

# A tight limit on the design gives slew violations at data pins. The
# revert round needs each one's net driver in its cone.
::unit::test slew_cone_has_driver {
    loaded
    set_max_transition 5 [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators -max_count 200
    set text [utl::redirectStringEnd]
    set_max_transition 1000 [current_design]
    set problems {}
    set checked 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} { continue }
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin in {"" NULL} || [$sta_pin is_top_level_port] || [sta::is_clock $sta_pin]} { continue }
        set net [::reclaim::pin_net $pin]
        if {$net eq "" || [::reclaim::net_is_protected [$net getName]]} { continue }
        set driver [::reclaim::net_driver $net]
        if {$driver eq ""} { continue }
        if {$driver ni [::reclaim::fanin_instances $pin]} { lappend problems "$driver, driver of $pin, is not in its cone" }
        if {[incr checked] >= 20} { break }
    }
    if {!$checked} { ::unit::fail "no slew violation on a data pin with a 5 ps limit" }
    report $problems
}

# leakage balance

# Unprotected logic cells whose masters make the balance plain: the edit
# saving most with the mend adding least, and the edit saving least with the
# two mends adding most. A promotion saves nothing either way.
proc pick_leakage_case {} {
    set resizes {}
    set steps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[::reclaim::protection $name] ne "" || [dict exists $::registers $name]} { continue }
        set master [[$inst getMaster] getName]
        set smaller [lindex [::reclaim::smaller_sizes $master] 0]
        if {$smaller ne ""} {
            set saving [expr {[::reclaim::master_leakage $master] - [::reclaim::master_leakage $smaller]}]
            if {$saving > 0} { lappend resizes [list [list resize $name $master $smaller] $saving] }
        }
        set lower [lindex [::reclaim::lower_flavours $master] 0]
        if {$lower ne ""} {
            set added [expr {[::reclaim::master_leakage $lower] - [::reclaim::master_leakage $master]}]
            if {$added > 0} { lappend steps [list [list $name $master $lower] $added] }
        }
    }
    set resizes [lsort -real -index 1 $resizes]
    set steps [lsort -real -index 1 $steps]
    if {[llength $resizes] < 2 || [llength $steps] < 3} { error "too few resizes or Vt steps in the start" }
    return [dict create big_edit [lindex $resizes end] small_mend [lindex $steps 0] \
        small_edit [lindex $resizes 0] big_mends [lrange $steps end-1 end]]
}

::unit::test mending_that_pays {
    loaded
    set case [pick_leakage_case]
    lassign [dict get $case big_edit] edit saving
    lassign [dict get $case small_mend] mend added
    if {$saving < 2 * $added} { ::unit::fail "the largest saving, $saving pW, is not twice the smallest step, $added pW" }
    set promote [list promote [dict get $upsize_case net] M6 M7]
    ::unit::equal 1 [::reclaim::mending_pays [list $edit $promote] [list $mend]] "edit $edit ($saving pW) against mend $mend ($added pW)"
}

::unit::test mending_that_costs {
    loaded
    set case [pick_leakage_case]
    lassign [dict get $case small_edit] edit saving
    set mends [lmap entry [dict get $case big_mends] {lindex $entry 0}]
    set added [tcl::mathop::+ {*}[lmap entry [dict get $case big_mends] {lindex $entry 1}]]
    if {$added < 2 * $saving} { ::unit::fail "the two largest steps, $added pW, are not twice the smallest saving, $saving pW" }
    set promote [list promote [dict get $upsize_case net] M6 M7]
    ::unit::equal 0 [::reclaim::mending_pays [list $edit $promote] $mends] "edit $edit ($saving pW) against mends $mends ($added pW)"
}

::unit::finish
