# Screening margin of footprint edits and the time budget of a round's routes

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]
source [file join $::unit::root tests unit lib stubs.tcl]

slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

namespace eval ::fake {
    variable now 1700000000000
    variable seen {}
}

# The guard is off by default, so the cases set it to the 2 ps that the
# reduced tile was measured with.
proc fresh_settings {} {
    set ::reclaim::settings $::reclaim::defaults
    reclaim_set wire_guard 2
    set ::reclaim::deadline ""
    set ::reclaim::screen_margin 0.0
    set ::reclaim::screen_reference [dict create]
}

proc report {problems} {
    if {[llength $problems]} { ::unit::fail "[llength $problems] problems: [join [lrange $problems 0 5] {; }]" }
}

# screen_endpoint on made-up slacks

# One endpoint, r0/D. At func_slow the start's WNS is 2 ps, so its setup
# floor there is min(s, 3), and at func_fast it is min(s, 1). Hold starts at
# 20 ps in both scenes, a floor of 3 ps. The main session read setup main
# and hold 50 ps at the run's start, and setup reference when the footprint
# phase began.
proc endpoint_case {slow fast main reference {margin 15.0}} {
    fresh_settings
    set ::reclaim::start_main [dict create r0/D [list $main 50.0]]
    set ::reclaim::screen_reference [dict create r0/D [list $reference 50.0]]
    set ::reclaim::screen_margin $margin
    set ::reclaim::start_accept [dict create \
        func_slow [dict create endpoints [dict create r0/D [list $slow 20.0]] summary [dict create setup_wns_ps 2.0]] \
        func_fast [dict create endpoints [dict create r0/D [list $fast 20.0]] summary [dict create setup_wns_ps 2.0]]]
}

# Screening of r0/D at each {setup hold expected} row, where expected lists
# {scene check predicted floor} with the figures to 1e-6.
proc screen_rows {rows} {
    set problems {}
    foreach {setup hold expected} $rows {
        set failures [::reclaim::screen_endpoint r0/D [list $setup $hold]]
        set same [expr {[llength $failures] == [llength $expected]}]
        foreach failure $failures wanted $expected {
            if {!$same} { break }
            lassign $failure scene check predicted floor
            lassign $wanted want_scene want_check want_predicted want_floor
            if {$scene ne $want_scene || $check ne $want_check
                    || abs($predicted - $want_predicted) > 1e-6 || abs($floor - $want_floor) > 1e-6} {
                set same 0
            }
        }
        if {!$same} { lappend problems "setup $setup and hold $hold give '$failures', expected '$expected'" }
    }
    report $problems
}

# The edit takes 20 ps off an endpoint that starts 30 ps above zero. It
# reaches 10 ps, above the plain floor of 3 ps and under 18 ps.
::unit::test lowered_endpoint_takes_margin {
    endpoint_case 30.0 300.0 100.0 100.0
    screen_rows {
        80.0  50.0 {{func_slow setup 10.0 18.0}}
        87.99 50.0 {{func_slow setup 17.99 18.0}}
        88.0  50.0 {}
        95.0  50.0 {}
    }
}

# The floor at func_fast ignores the WNS, so it takes the margin on 1 ps.
::unit::test margin_at_fast_corner {
    endpoint_case 300.0 12.0 100.0 100.0
    screen_rows {
        95.0 50.0 {{func_fast setup 7.0 16.0}}
        99.0 50.0 {{func_fast setup 11.0 16.0}}
    }
}

# An endpoint that starts inside the margin keeps its plain floor as long
# as the edit does not lower it.
::unit::test untouched_endpoint_plain_floor {
    endpoint_case 10.0 300.0 100.0 100.0
    screen_rows {
        100.0 50.0 {}
        99.0  50.0 {{func_slow setup 9.0 18.0}}
    }
}

# The second endpoint lost 5 ps in the Vt phase and gains 1 ps or more from
# the edit, which leaves it under its plain floor or above it.
::unit::test faster_endpoint_plain_floor {
    endpoint_case 10.0 300.0 100.0 100.0
    screen_rows {
        104.0 50.0 {}
        100.5 50.0 {}
    }
    endpoint_case 5.0 300.0 100.0 95.0
    screen_rows {
        96.0 50.0 {{func_slow setup 1.0 3.0}}
        98.5 50.0 {}
    }
}

# The Vt phase took 10 ps off the endpoint before the footprint phase. The
# prediction still counts from the run's start, while the margin applies
# only to what the footprint edit itself takes.
::unit::test margin_counts_from_phase_start {
    endpoint_case 25.0 300.0 100.0 90.0
    screen_rows {
        90.0 50.0 {}
        91.0 50.0 {}
        89.0 50.0 {{func_slow setup 14.0 18.0}}
    }
    endpoint_case 30.0 300.0 100.0 90.0
    screen_rows {
        88.0 50.0 {}
        86.0 50.0 {{func_slow setup 16.0 18.0}}
    }
}

# The margin is for setup only. Hold falls 16 ps to 4 ps above zero
# against its floor of 3 ps while setup falls too.
::unit::test hold_floor_without_margin {
    endpoint_case 30.0 300.0 100.0 100.0
    screen_rows {
        99.0 34.0 {}
        99.0 32.5 {{func_slow hold 2.5 3.0} {func_fast hold 2.5 3.0}}
    }
}

::unit::test zero_margin_plain_floor {
    endpoint_case 30.0 300.0 100.0 100.0 0.0
    screen_rows {
        80.0 50.0 {}
        73.0 50.0 {}
        72.5 50.0 {{func_slow setup 2.5 3.0}}
    }
}

# repair rows

# try_resize for a target, with screen_upsize recording the margin that it
# sees. The target's figure rises with every kept resize.
proc resize_margins {key raise} {
    set ::fake::seen {}
    set ::fake::raise $raise
    set ::fake::figure -2.0
    with_procs {
        ::reclaim::repair_figure {key start} { return $::fake::figure }
        ::reclaim::swap_master {name master} {}
        ::reclaim::screen_upsize {inst_name to_master batch} {
            lappend ::fake::seen $::reclaim::screen_margin
            if {$::fake::raise} { error "screening stopped" }
            set ::fake::figure [expr {$::fake::figure + 1.0}]
            return {kept ""}
        }
    } {
        set ::reclaim::repair_tries [dict create]
        set ::reclaim::repair_round {}
        set code [catch {::reclaim::try_resize $key -2.0 {resize u1 BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R} upsize 6} message]
    }
    if {$raise && !$code} { ::unit::fail "try_resize for $key did not pass on the error of screen_upsize" }
    if {!$raise && $code} { ::unit::fail "try_resize for $key: $message" }
    return $::fake::seen
}

::unit::test hold_row_screens_with_margin {
    fresh_settings
    set ::reclaim::screen_margin 15.0
    ::unit::equal {15.0} [resize_margins {hold r0/D} 0] "margin seen by a hold row's resize"
    ::unit::number 15.0 $::reclaim::screen_margin "margin after the resize"
}

::unit::test slew_row_screens_without_margin {
    fresh_settings
    set problems {}
    foreach kind {slew capacitance} {
        set ::reclaim::screen_margin 15.0
        set seen [resize_margins [list $kind u1/Y] 0]
        if {$seen ne {0.0}} { lappend problems "a $kind row's upsize screened with margin '$seen'" }
        if {$::reclaim::screen_margin != 15.0} { lappend problems "margin $::reclaim::screen_margin after a $kind row" }
    }
    report $problems
}

::unit::test margin_restored_after_error {
    fresh_settings
    set problems {}
    foreach {key seen} {{slew u1/Y} 0.0 {hold r0/D} 15.0} {
        set ::reclaim::screen_margin 15.0
        set got [resize_margins $key 1]
        if {$got ne $seen} { lappend problems "$key screened with '$got', expected $seen" }
        if {$::reclaim::screen_margin != 15.0} {
            lappend problems "margin $::reclaim::screen_margin after an error in the screening of $key"
        }
    }
    report $problems
}

# the footprint phase around screening

# The phase's screening steps record the margin and the reference that they
# see. A step named in fail raises an error.
proc screening_steps {fail} {
    set ::fake::seen {}
    set ::fake::fail $fail
    with_procs {
        ::reclaim::main_slacks {} { return {r0/D {100.0 50.0}} }
        ::reclaim::rebased_start {start current} { return {} }
        ::reclaim::repair_targets {current} { return {} }
        ::reclaim::repair_reserved_nets {targets} { return {} }
        ::reclaim::screen_downsizes {batch reserved} { return [screening_step downsizes] }
        ::reclaim::repair_violations {batch routine targets} { return [screening_step repairs] }
        ::reclaim::screen_removals {batch edits} { return [screening_step removals] }
    } {
        set code [catch {::reclaim::footprint_phase 4 /nowhere base.odb current} message]
    }
    if {$fail eq "" && $code} { ::unit::fail "the phase stopped: $message" }
    if {$fail ne "" && !$code} { ::unit::fail "the phase passed on no error from $fail" }
    return $::fake::seen
}

proc screening_step {name} {
    lappend ::fake::seen [list $name $::reclaim::screen_margin $::reclaim::screen_reference]
    if {$name eq $::fake::fail} { error "$name stopped" }
    return {}
}

::unit::test margin_during_screening_only {
    fresh_settings
    reclaim_set wire_guard 12.5
    set reference {r0/D {100.0 50.0}}
    set expected [list [list downsizes 12.5 $reference] [list repairs 12.5 $reference] \
        [list removals [list 12.5 [::reclaim::setting loss_guard]] $reference]]
    ::unit::equal $expected [screening_steps ""] "margin and reference of each screening step"
    ::unit::number 0.0 $::reclaim::screen_margin "margin after screening"
}

::unit::test margin_reset_after_error {
    set problems {}
    foreach step {downsizes repairs removals} {
        fresh_settings
        screening_steps $step
        if {$::reclaim::screen_margin != 0.0} {
            lappend problems "margin $::reclaim::screen_margin after an error in $step"
        }
    }
    report $problems
}

# time budget of the routes

proc advance {milliseconds} {
    set ::fake::now [expr {$::fake::now + $milliseconds}]
}

# The package calls clock unqualified, so a ::reclaim::clock shadows the
# built-in inside its namespace.
set fake_clock {
    ::reclaim::clock {args} {
        switch -- [lindex $args 0] {
            milliseconds { return $::fake::now }
            seconds { return [expr {$::fake::now / 1000}] }
            default { return [::clock {*}$args] }
        }
    }
}

# A 10-minute budget started now, with the clock then moved to the given
# share of it, or no budget at all.
proc budget_at {fraction} {
    fresh_settings
    if {$fraction eq ""} { return }
    ::reclaim::start_budget [dict create -time_budget 10]
    advance [expr {int(round($fraction * 600000))}]
}

# Route N of route_round takes entry N of route_seconds in the router and
# entry N of marker_seconds in the marker check, and finds a new marker on
# the net of the cell in entry N of blamed (none when the entry is empty).
# Each route is recorded as {start edits}, where start is base or the index
# of the route on whose checkpoint it starts.
set round_stubs [concat $fake_clock {
    ::reclaim::freed_nets {edits} {
        set freed [dict create]
        foreach edit $edits {
            lassign $edit kind name
            dict set freed [expr {$kind in {resize remove_buffer} ? "net_$name" : $name}] $edit
        }
        return $freed
    }
    ::reclaim::held_nets {freed} { return {} }
    ::reclaim::balance_area {edits} { return $edits }
    ::reclaim::reroute_child {base edits work tag {held ""}} {
        set index [llength $::fake::routes]
        set start [expr {$base eq "base.odb" ? "base" : [lsearch $::fake::checkpoints $base]}]
        lappend ::fake::routes [list $start [lmap edit $edits {lindex $edit 1}]]
        lappend ::fake::checkpoints $work/$tag.odb
        advance [expr {int([lindex $::fake::route_seconds $index] * 1000)}]
        return $work/$tag.odb
    }
    ::reclaim::reroute_result {work tag} {
        return [dict create held 0 held_moved {} protected_compared 0 protected_changed {} dropped {} fillers_back 0]
    }
    ::reclaim::read_markers {db_path work tag} {
        set index [expr {[llength $::fake::routes] - 1}]
        advance [expr {int([lindex $::fake::marker_seconds $index] * 1000)}]
        set cell [lindex $::fake::blamed $index]
        if {$cell eq ""} { return {} }
        return [list [list {Metal Spacing} M2 "(1.0000, 1.0000) - (1.0500, 1.0500)" [list net_$cell]]]
    }
}]

proc passes {fraction route_seconds marker_seconds} {
    set ::reclaim::protected_nets [dict create]
    set ::fake::routes {}
    set ::fake::checkpoints {}
    set ::fake::route_seconds $route_seconds
    set ::fake::marker_seconds $marker_seconds
    set ::fake::blamed {a b {}}
    set edits {{resize a A_x2 A_x1} {resize b B_x2 B_x1} {resize c C_x2 C_x1}}
    with_procs $::round_stubs {
        budget_at $fraction
        ::reclaim::route_round base.odb $edits /nowhere round {}
    }
    return $::fake::routes
}

set every_pass {{base {a b c}} {0 a} {1 b}}

::unit::test passes_with_no_budget {
    ::unit::equal $every_pass [passes "" {3000 3000 3000} {600 600 600}] "routes"
}

# The first route ends at 460 s, and another as long would end at 620 s,
# although its router alone would fit.
::unit::test pass_past_budget {
    ::unit::equal {{base {a b c}}} [passes 0.5 {100 100 100} {60 60 60}] "routes"
}

# The first route takes 250 s and the second 50 s, so the third would end
# at 350 s. Counted from the start of the round it would end at 600 s.
::unit::test pass_as_long_as_last {
    ::unit::equal $every_pass [passes 0.0 {200 40 40} {50 10 10}] "routes"
}

# The first route takes 60 s and the second 300 s, ending at 480 s, so the
# third would end at 780 s. As long as the first it would end at 540 s.
::unit::test pass_not_as_long_as_first {
    ::unit::equal {{base {a b c}} {0 a}} [passes 0.2 {50 250 50} {10 50 10}] "routes"
}

# The footprint phase screens three downsizes and routes them. The first
# route stops at a pin that the router cannot reach, beside b, and the
# second try routes a and c, which acceptance then passes.
set phase_stubs [concat $fake_clock {
    ::reclaim::rebased_start {start current} { return {} }
    ::reclaim::repair_targets {current} { return {} }
    ::reclaim::main_slacks {} { return {} }
    ::reclaim::repair_reserved_nets {targets} { return {} }
    ::reclaim::screen_downsizes {batch reserved} {
        advance $::fake::screen_ms
        return {{resize a A_x2 A_x1} {resize b B_x2 B_x1} {resize c C_x2 C_x1}}
    }
    ::reclaim::repair_violations {batch routine targets} { return {} }
    ::reclaim::screen_removals {batch edits} { return {} }
    ::reclaim::read_markers {args} { return {} }
    ::reclaim::route_round {base edits work tag start_markers held} {
        lappend ::fake::rounds [lmap edit $edits {lindex $edit 1}]
        advance $::fake::round_ms
        if {[llength $::fake::rounds] == 1} { error "reclaim: $tag stopped at an unreachable pin" }
        return [dict create checkpoint $work/$tag.odb edits $edits dropped {} new {} markers {} gone 0 child {}]
    }
    ::reclaim::reroute_result {work tag} { return {} }
    ::reclaim::record_round {args} {}
    ::reclaim::edits_clear_of_stops {edits log} {
        return [lmap edit $edits {expr {[lindex $edit 1] eq "b" ? [continue] : $edit}}]
    }
    ::reclaim::balance_area {edits} { return $edits }
    ::reclaim::extract_checkpoint {args} { return {} }
    ::reclaim::accept_scenes {args} { return {} }
    ::reclaim::judge {baseline result rerouted} { return {} }
    ::reclaim::apply_edits {edits direction} {}
    ::reclaim::settle_repair_tries {kept} {}
    ::reclaim::record_batch {args} {}
}]

proc second_try {fraction screen_seconds round_seconds} {
    set ::fake::screen_ms [expr {int($screen_seconds * 1000)}]
    set ::fake::round_ms [expr {int($round_seconds * 1000)}]
    set ::fake::rounds {}
    set kept_edits $::reclaim::footprint_edits
    try {
        with_procs $::phase_stubs {
            budget_at $fraction
            set result [::reclaim::footprint_phase 7 /nowhere base.odb current]
        }
    } finally {
        set ::reclaim::footprint_edits $kept_edits
    }
    set batches [lindex $result 2]
    if {[llength $batches] != 1} { ::unit::fail "the phase returned batches '$batches'" }
    set accepted [lindex $batches 0 3]
    if {$accepted != ([llength $::fake::rounds] == 2)} {
        ::unit::fail "batch accepted $accepted after rounds '$::fake::rounds'"
    }
    return $::fake::rounds
}

::unit::test second_try_with_no_budget {
    ::unit::equal {{a b c} {a c}} [second_try "" 0 36000] "rounds"
}

# The stopped route runs from 300 s to 440 s, so a second one would end at
# 580 s. Counted from the start of screening it would end at 700 s.
::unit::test second_try_fits {
    ::unit::equal {{a b c} {a c}} [second_try 0.3 120 140] "rounds"
}

# The stopped route ends at 500 s, and a second one would end at 700 s.
::unit::test second_try_past_budget {
    ::unit::equal {{a b c}} [second_try 0.5 0 200] "rounds"
}

# downsize screening on the reduced start

# The made-up start acceptance reads every endpoint the same amount below
# the main session, as the reduced start's own acceptance does by more than
# 50 ps at 382 of its endpoints. Hold reads as in the main session.
proc shifted_start {shift} {
    set endpoints [dict create]
    set wns 1e30
    dict for {pin slacks} $::reclaim::start_main {
        lassign $slacks setup hold
        if {$setup ne "inf"} {
            set setup [expr {$setup - $shift}]
            set wns [expr {min($wns, $setup)}]
        }
        dict set endpoints $pin [list $setup $hold]
    }
    set start [dict create]
    foreach scene {func_slow func_fast} {
        dict set start $scene [dict create endpoints $endpoints summary [dict create \
            setup_wns_ps $wns setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0 \
            slew_violations 0 capacitance_violations 0 slew {} capacitance {} area_um2 0.0]]
    }
    return $start
}

# The lowest endpoint that a downsize lowers, {pin before after}, or empty
proc lowest_lowered {reference now} {
    set lowest {}
    dict for {pin slacks} $now {
        set after [lindex $slacks 0]
        set before [lindex [dict get $reference $pin] 0]
        if {"inf" in [list $before $after] || $after >= $before - 1e-6} { continue }
        if {![llength $lowest] || $after < [lindex $lowest 2]} { set lowest [list $pin $before $after] }
    }
    return $lowest
}

proc plain_failures {now} {
    set failing [dict create]
    dict for {pin slacks} $now {
        set failures [::reclaim::screen_endpoint $pin $slacks]
        if {[llength $failures]} { dict set failing $pin $failures }
    }
    return $failing
}

# The predicted slack after the edit for an endpoint that the downsize takes
# drop ps from, or empty to pass the downsize over. A drop of 2 ps or more
# puts it at least 1 ps above floor plus margin before the edit and between
# 1 ps above the floor and 1 ps under floor plus margin after it.
proc margin_placement {floor drop} {
    if {$drop < 2.0} { return "" }
    set margin [::reclaim::setting wire_guard]
    return [expr {max($floor + 1.0, min($floor + $margin - 1.0, $floor + $margin + 1.0 - $drop))}]
}

# Downsize candidates are tried alone, lowest output slack first, among those
# that the round's screening would take (no held or protected net). The
# shift of the start acceptance puts the lowest lowered endpoint where the
# placement asks, and the downsize is taken when it then passes every check
# with no margin.
proc find_downsize {limit {placement margin_placement}} {
    set block [ord::get_db_block]
    set ::reclaim::start_accept [shifted_start 0.0]
    set held [dict create]
    foreach net [::reclaim::held_nets {}] { dict set held $net 1 }
    set reference [::reclaim::main_slacks]
    set ::reclaim::screen_reference $reference
    set ::reclaim::screen_margin 0.0
    set electrical [::reclaim::electrical_slacks]
    set tried 0
    foreach candidate [lsort -real -index 4 [::reclaim::downsize_candidates]] {
        lassign $candidate name from to
        set clash 0
        foreach net [::reclaim::instance_nets [$block findInst $name]] {
            if {[dict exists $held $net] || [::reclaim::net_is_protected $net]} { set clash 1 }
        }
        if {$clash} { continue }
        if {[incr tried] > $limit} { break }
        ::reclaim::swap_master $name $to
        try {
            set lowest [lowest_lowered $reference [::reclaim::main_slacks]]
            if {![llength $lowest]} { continue }
            lassign $lowest pin before after
            set floor [::reclaim::slack_floor]
            set predicted [$placement $floor [expr {$before - $after}]]
            if {$predicted eq ""} { continue }
            set shift [expr {$after - $predicted}]
            set ::reclaim::start_accept [shifted_start $shift]
            if {[dict size [plain_failures [::reclaim::main_slacks]]]} { continue }
            if {[llength [::reclaim::electrical_damage $electrical [::reclaim::electrical_slacks]]]} { continue }
            puts [format "downsize %s %s to %s, candidate %d: %s predicted from %.2f to %.2f ps against a floor of %.2f ps (shift %.2f ps)" \
                $name $from $to $tried $pin [expr {$before - $shift}] $predicted $floor $shift]
            return [dict create candidate $candidate start_accept $::reclaim::start_accept \
                pin $pin drop [expr {$before - $after}] predicted $predicted floor $floor]
        } finally {
            ::reclaim::swap_master $name $from
        }
    }
    error "none of $tried downsize candidates takes an endpoint inside the margin while passing without it"
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        read_start_session
        fresh_settings
        set found [find_downsize 300]
        set start_main $::reclaim::start_main
        set start_accept [dict get $found start_accept]

        # the held nets of the acceptance in force
        unset -nocomplain ::reclaim::near_critical
        ::reclaim::held_nets {}
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    fresh_settings
    set ::reclaim::start_main $::start_main
    set ::reclaim::start_accept $::start_accept
    set ::reclaim::swaps [dict create]
}

# The phase screens the found downsize alone and stops before any route.
# Removal screening records the edits that passed and the margin in force,
# and every screening undo is recorded with its reason and figure.
proc screened_downsizes {{candidate ""}} {
    if {$candidate eq ""} { set candidate [dict get $::found candidate] }
    set ::fake::candidate $candidate
    set ::fake::seen {}
    set ::fake::undone {}
    with_procs {
        ::reclaim::downsize_candidates {} { return [list $::fake::candidate] }
        ::reclaim::repair_targets {current} { return {} }
        ::reclaim::screen_removals {batch edits} {
            lappend ::fake::seen [list $::reclaim::screen_margin $edits]
            return {}
        }
        ::reclaim::undo_swap {inst_name reason {figure ""} {scene ""}} {
            lappend ::fake::undone [list $inst_name $reason $figure $scene]
            return [::reclaim::saved_undo_swap $inst_name $reason $figure $scene]
        }
        ::reclaim::read_markers {args} { error "no marker check here" }
        ::reclaim::route_round {args} { error "the round was routed" }
    } {
        ::reclaim::footprint_phase 9 [::unit::scratch phase] base.odb $::reclaim::start_accept
    }
    if {[llength $::fake::seen] != 1} { ::unit::fail "removal screening ran [llength $::fake::seen] times" }
    lassign $candidate name from
    ::unit::equal $from [master_of $name] "master of $name after screening"
    ::unit::number 0.0 $::reclaim::screen_margin "margin after screening"
    return [lindex $::fake::seen 0]
}

::unit::test margin_refuses_downsize {
    loaded
    reclaim_set loss_guard 0
    lassign [screened_downsizes] margin edits
    ::unit::equal [list [::reclaim::setting wire_guard] 0] $margin "margin and loss share during removal screening"
    ::unit::equal {} $edits "downsizes that passed screening"
    set name [lindex [dict get $found candidate] 0]
    set refusals [lsearch -all -inline -index 0 $::fake::undone $name]
    if {![llength $refusals]} { ::unit::fail "$name was never undone by screening" }
    lassign [lindex $refusals 0] - reason figure scene
    ::unit::equal setup $reason "reason of the undo"
    set floor [::reclaim::slack_floor]
    ::unit::true {[string is double -strict $figure] && $figure >= $floor - 0.005 && $figure < $floor + [::reclaim::setting wire_guard]} \
        "figure '$figure' of the undo lies outside the margin above the floor of $floor ps"
}

::unit::test zero_margin_passes_downsize {
    loaded
    reclaim_set wire_guard 0
    reclaim_set loss_guard 0
    lassign [screened_downsizes] margin edits
    ::unit::equal {0 0} $margin "margin and loss share during removal screening"
    lassign [dict get $found candidate] name from to
    ::unit::equal [list [list resize $name $from $to]] $edits "downsizes that passed screening"
}

# share of the loss on made-up slacks

# The plain setup floor of a pin in a scene, worked out from the start
# acceptance alone as min(s, max(W, 0) + setup_guard), with W taken at slow
# corners only and the floor never under min(s, 0).
proc start_floor {scene pin} {
    set data [dict get $::reclaim::start_accept $scene]
    set start [lindex [dict get $data endpoints $pin] 0]
    set corner [lindex [split $scene _] end]
    set wns 0.0
    if {[dict get $::reclaim::corners $corner role] eq "slow"} { set wns [dict get $data summary setup_wns_ps] }
    set floor [expr {min($start, max($wns, 0.0) + [::reclaim::setting setup_guard])}]
    return [expr {max($floor, min($start, 0.0))}]
}

# Screens r0/D at main session slack now against floor at func_slow, where
# side says whether the prediction from the start acceptance should miss it
# or pass. Returns a problem, or empty.
proc check_floor {now floor side} {
    set start [lindex [dict get $::reclaim::start_accept func_slow endpoints r0/D] 0]
    set main [lindex [dict get $::reclaim::start_main r0/D] 0]
    set predicted [expr {$start + $now - $main}]
    if {($predicted < $floor) != ($side eq "miss")} {
        return "the case puts $predicted ps on the wrong side of $floor ps"
    }
    set expected [expr {$side eq "miss" ? [list [list func_slow setup $predicted $floor]] : {}}]
    if {[catch {screen_rows [list $now 50.0 $expected]} message]} {
        regsub {^1 problems: } $message {} message
        return $message
    }
    return ""
}

# The margin of the footprint phase, as its settings give it
proc phase_margin {} {
    set ::reclaim::screen_margin [list [::reclaim::setting wire_guard] [::reclaim::setting loss_guard]]
}

# We rebuild the endpoint of the release attempt of commit 83fbda5, with a
# floor of 42.13 ps at func_slow and 97.51 ps predicted when the phase began,
# after the Vt phase took 10 ps off it in the main session. At the default
# share it must keep 51.4 ps, and the boundary is solved from the start
# acceptance.
::unit::test loss_share_boundary {
    endpoint_case 107.51 300.0 200.0 190.0
    dict set ::reclaim::start_accept func_slow summary setup_wns_ps 41.13
    reclaim_set wire_guard 0
    phase_margin
    set share 0.2
    set start [lindex [dict get $::reclaim::start_accept func_slow endpoints r0/D] 0]
    set main [lindex [dict get $::reclaim::start_main r0/D] 0]
    set reference [lindex [dict get $::reclaim::screen_reference r0/D] 0]
    set floor [start_floor func_slow r0/D]
    ::unit::near 42.13 $floor 1e-9 "plain floor"
    ::unit::near 97.51 [expr {$start + $reference - $main}] 1e-9 "prediction at the phase's start"

    # start + now - main = floor + share * (reference - now)
    set boundary [expr {($floor + $share * $reference - $start + $main) / (1.0 + $share)}]
    ::unit::near 51.4 [expr {$start + $boundary - $main}] 0.05 "least prediction that passes"
    set problems {}
    foreach {offset side} {-0.001 miss 0.001 pass} {
        set now [expr {$boundary + $offset}]
        set problem [check_floor $now [expr {$floor + $share * ($reference - $now)}] $side]
        if {$problem ne ""} { lappend problems $problem }
    }
    report $problems
}

# The Vt phase took 5 ps off the endpoint, and the edit leaves it there or
# gives 1 ps back. Its start slack puts it 0.001 ps either side of the plain
# floor, which holds with or without a fixed part.
::unit::test unlowered_endpoint_any_share {
    set problems {}
    foreach margin {{0 0.2} {0 1.0} {0 5.0} {2 0.2} {2 5.0}} {
        foreach now {95.0 96.0} {
            foreach {offset side} {-0.001 miss 0.001 pass} {
                endpoint_case [expr {3.0 + 100.0 - $now + $offset}] 300.0 100.0 95.0 $margin
                set problem [check_floor $now [start_floor func_slow r0/D] $side]
                if {$problem ne ""} { lappend problems "margin $margin: $problem" }
            }
        }
    }
    report $problems
}

# A loss of 0.1 ps at the default share raises the floor by 0.02 ps.
::unit::test small_loss_small_margin {
    set problems {}
    foreach {offset side} {-0.001 miss 0.001 pass} {
        endpoint_case [expr {3.0 + 0.1 + 0.02 + $offset}] 300.0 100.0 100.0
        reclaim_set wire_guard 0
        phase_margin
        set problem [check_floor 99.9 [expr {[start_floor func_slow r0/D] + 0.02}] $side]
        if {$problem ne ""} { lappend problems $problem }
    }
    report $problems
}

# With no share the floor rises by wire_guard alone, whatever the loss.
::unit::test zero_share_fixed_margin {
    set problems {}
    foreach loss {0.1 20.0 60.0} {
        foreach {offset side} {-0.001 miss 0.001 pass} {
            endpoint_case [expr {3.0 + 2.0 + $loss + $offset}] 300.0 100.0 100.0
            reclaim_set loss_guard 0
            phase_margin
            set floor [expr {[start_floor func_slow r0/D] + [::reclaim::setting wire_guard]}]
            set problem [check_floor [expr {100.0 - $loss}] $floor $side]
            if {$problem ne ""} { lappend problems "loss $loss: $problem" }
        }
    }
    report $problems
}

# share of the loss around screening

# The setup floor that a margin gives at func_slow to an endpoint that has
# lost 60 ps since the phase began, predicted far under any floor
proc lost_floor {margin} {
    endpoint_case 30.0 300.0 100.0 100.0 $margin
    set failures [::reclaim::screen_endpoint r0/D {40.0 50.0}]
    return [lindex [lsearch -inline -index 0 $failures func_slow] 3]
}

# The phase screens with wire_guard 0.5 and loss_guard 0.35. The downsizes
# and repair rows take the fixed part alone, 3.5 ps for the lost endpoint,
# and removal screening both, 24.5 ps. Swapped, the two parts would give
# 33.35 ps.
::unit::test phase_screens_with_share {
    set plain [lost_floor 0.0]
    ::unit::number 3.0 $plain "floor with no margin"
    set problems {}
    foreach fail {"" downsizes repairs removals} {
        fresh_settings
        reclaim_set wire_guard 0.5
        reclaim_set loss_guard 0.35
        set seen [screening_steps $fail]
        set after $::reclaim::screen_margin
        set steps [lmap entry $seen {lindex $entry 0}]
        set last [expr {$fail eq "" ? "end" : [lsearch {downsizes repairs removals} $fail]}]
        if {$steps ne [lrange {downsizes repairs removals} 0 $last]} {
            lappend problems "steps '$steps' with an error in '$fail'"
        }
        foreach entry $seen {
            lassign $entry step margin
            set floor [lost_floor $margin]
            set expected [expr {$step eq "removals" ? $plain + 0.5 + 0.35 * 60.0 : $plain + 0.5}]
            if {![string is double -strict $floor] || abs($floor - $expected) > 1e-6} {
                lappend problems "floor '$floor' during $step with an error in '$fail'"
            }
        }
        set floor [lost_floor $after]
        if {![string is double -strict $floor] || abs($floor - $plain) > 1e-6} {
            lappend problems "floor '$floor' after the phase with an error in '$fail'"
        }
    }
    report $problems
}

# A hold row screens with both parts and a slew or capacitance row with
# neither, and each leaves the phase's margin in place, also after an error.
::unit::test repair_rows_with_share {
    set plain [lost_floor 0.0]
    set full [expr {$plain + 0.5 + 0.35 * 60.0}]
    set problems {}
    foreach {key during} [list {hold r0/D} $full {slew u1/Y} $plain {capacitance u1/Y} $plain] {
        foreach raise {0 1} {
            fresh_settings
            set ::reclaim::screen_margin {0.5 0.35}
            set seen [resize_margins $key $raise]
            set after $::reclaim::screen_margin
            if {[llength $seen] != 1} { lappend problems "$key screened [llength $seen] times" }
            foreach margin $seen {
                set floor [lost_floor $margin]
                if {![string is double -strict $floor] || abs($floor - $during) > 1e-6} {
                    lappend problems "$key screened with floor '$floor', expected $during"
                }
            }
            set floor [lost_floor $after]
            if {![string is double -strict $floor] || abs($floor - $full) > 1e-6} {
                lappend problems "floor '$floor' after $key with raise $raise"
            }
        }
    }
    report $problems
}

# try_resize_with_steps for a target, with screen_all recording the margin
# that it sees. The size breaks hold, so it takes no steps and is given back.
proc stepped_margins {key raise} {
    set ::fake::seen {}
    set ::fake::raise $raise
    with_procs {
        ::reclaim::repair_figure {key start} { return -2.0 }
        ::reclaim::swap_master {name master} {}
        ::reclaim::electrical_slacks {} { return {} }
        ::reclaim::screen_all {} {
            lappend ::fake::seen $::reclaim::screen_margin
            if {$::fake::raise && [llength $::fake::seen] == 2} { error "screening stopped" }
            return {}
        }
        ::reclaim::new_failures {baseline failing {first 0}} { return {{r0/D hold func_fast 1.0 3.0}} }
    } {
        set code [catch {::reclaim::try_resize_with_steps $key -2.0 {resize u1 BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R} 6 {}} message]
    }
    if {$raise && !$code} { ::unit::fail "try_resize_with_steps for $key did not pass on the error of screen_all" }
    if {!$raise && $code} { ::unit::fail "try_resize_with_steps for $key: $message" }
    if {!$raise && $message ne ""} { ::unit::fail "try_resize_with_steps for $key kept '$message'" }
    return $::fake::seen
}

::unit::test stepped_rows_without_share {
    set plain [lost_floor 0.0]
    set full [expr {$plain + 0.5 + 0.35 * 60.0}]
    set problems {}
    foreach key {{slew u1/Y} {capacitance u1/Y}} {
        foreach raise {0 1} {
            fresh_settings
            set ::reclaim::screen_margin {0.5 0.35}
            set seen [stepped_margins $key $raise]
            set after $::reclaim::screen_margin
            if {[llength $seen] != 2} { lappend problems "$key screened [llength $seen] times" }
            foreach margin $seen {
                set floor [lost_floor $margin]
                if {![string is double -strict $floor] || abs($floor - $plain) > 1e-6} {
                    lappend problems "$key screened with floor '$floor', expected $plain"
                }
            }
            set floor [lost_floor $after]
            if {![string is double -strict $floor] || abs($floor - $full) > 1e-6} {
                lappend problems "floor '$floor' after $key with raise $raise"
            }
        }
    }
    report $problems
}

# share of the loss on a downsize of the reduced start

# The endpoint starts 1.1 times its drop above the floor, so the downsize
# takes ten elevenths of that slack and leaves a tenth of the drop, half of
# what the default share keeps. A drop of 5 ps or more leaves 0.5 ps or more
# either side.
proc share_placement {floor drop} {
    if {$drop < 5.0} { return "" }
    return [expr {$floor + 0.1 * $drop}]
}

# A uniform shift of the start acceptance moves no endpoint against its
# scene's WNS, so the held nets of the first search still hold.
set share_error ""
if {$setup_error eq "" && [info exists start_main]} {
    if {[catch {
        fresh_settings
        set ::reclaim::start_main $start_main
        set ::reclaim::swaps [dict create]
        set share_found [find_downsize 300 share_placement]
    } message]} {
        set share_error $message
    }
}

proc share_loaded {} {
    loaded
    if {$::share_error ne ""} { ::unit::fail $::share_error }
    reclaim_set wire_guard 0
    set ::reclaim::start_accept [dict get $::share_found start_accept]
}

# The found endpoint alone first, under removal screening's margin, which
# holds it to its floor plus the share of its loss. The downsize batch takes
# no share, so the phase keeps the downsize at the default share.
::unit::test share_spares_downsize {
    share_loaded
    set candidate [dict get $share_found candidate]
    lassign $candidate name from to
    set pin [dict get $share_found pin]
    set reference [::reclaim::main_slacks]
    ::reclaim::swap_master $name $to
    try {
        set now [::reclaim::pin_slacks $pin]
    } finally {
        ::reclaim::swap_master $name $from
    }
    set ::reclaim::screen_reference $reference
    phase_margin
    set loss [expr {[lindex [dict get $reference $pin] 0] - [lindex $now 0]}]
    set floor [expr {[start_floor func_slow $pin] + 0.2 * $loss}]
    set failure [lsearch -inline -index 0 [::reclaim::screen_endpoint $pin $now] func_slow]
    lassign $failure - check predicted got
    ::unit::equal setup $check "check of $pin at func_slow"
    ::unit::near [dict get $share_found predicted] $predicted 1e-6 "predicted slack of $pin"
    ::unit::near $floor $got 1e-6 "floor of $pin after a loss of $loss ps"

    lassign [screened_downsizes $candidate] margin edits
    ::unit::equal [list [list resize $name $from $to]] $edits "downsizes that passed screening"
}

::unit::test no_share_passes_downsize {
    share_loaded
    reclaim_set loss_guard 0
    set candidate [dict get $share_found candidate]
    lassign [screened_downsizes $candidate] margin edits
    lassign $candidate name from to
    ::unit::equal [list [list resize $name $from $to]] $edits "downsizes that passed screening"
}

::unit::finish
