# A reroute round with hold_nets 2 leaves every net it does not free as it was

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]
source [file join $::unit::root tests unit lib net_signatures.tcl]

# One mode keeps the read short. The start acceptance only gives the
# candidates their slack floor, at a WNS of zero.
slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

# A downsize candidate of few pins whose nets are all routed, unprotected
# and off every port, so the round frees little and holds the rest.
proc pick_downsize {} {
    set block [ord::get_db_block]
    foreach entry [::reclaim::downsize_candidates] {
        lassign $entry name from to
        set nets [signal_nets [$block findInst $name]]
        set fit [expr {[llength $nets] >= 2}]
        foreach net $nets {
            if {[::reclaim::net_is_protected [$net getName]] || [llength [$net getBTerms]]
                    || [$net getWire] eq "NULL" || [llength [$net getITerms]] > 4} {
                set fit 0
            }
        }
        if {$fit} { return [list resize $name $from $to] }
    }
    error "no downsize candidate with routed, unprotected nets of four pins or fewer"
}

proc moved_copy {db net copy} {
    set log [file join $::work moved.log]
    ::unit::with_env [list UNIT_WIRES_LOADER $::unit::loader UNIT_WIRES_DB $db UNIT_WIRES_MOVE $net UNIT_WIRES_COPY $copy] {
        exec openroad -no_init -no_splash -exit $::unit::wires_script > $log 2>@1
    }
    return $copy
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        ::reclaim::read_inputs [::unit::start_file 6_final.odb] [::unit::scratch read]
        ::reclaim::find_protected
        set summary [dict create setup_wns_ps 0.0 slew {} capacitance {}]
        set ::reclaim::start_accept [dict create func_slow [dict create endpoints {} summary $summary] \
            func_fast [dict create endpoints {} summary $summary]]
        set edit [pick_downsize]
        set freed [dict keys [::reclaim::freed_nets [list $edit]]]
        puts "edit: $edit, freeing $freed"
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
}

# The round's child, on four threads, and the signatures of the base and
# of the checkpoint that it wrote.
proc routed {} {
    loaded
    if {[info exists ::round_error]} { ::unit::fail "the round did not finish: $::round_error" }
    if {[info exists ::round]} { return }
    set ::work [::unit::scratch round]
    set base [file join $::work base.odb]
    file copy [::unit::start_file 6_final.odb] $base
    reclaim_set threads 4

    # A stuck router fails the case well inside the runner's limit for the
    # file.
    reclaim_set reroute_timeout 540
    set started [clock seconds]
    if {[catch {
        set held [::reclaim::held_nets $::freed]
        set checkpoint [::reclaim::reroute_child $base [list $::edit] $::work round $held]
        set child [::reclaim::reroute_result $::work round]
        puts "round: [expr {[clock seconds] - $started}] s, child result $child"
        set ::round [dict create base $base checkpoint $checkpoint child $child \
            before [signatures_of $base $::work base] after [signatures_of $checkpoint $::work checkpoint]]
    } message]} {
        set ::round_error $message
        ::unit::fail "the round did not finish: $message"
    }
}

proc compared_nets {} {
    set names {}
    dict for {name signature} [dict get $::round before] {
        if {[llength $signature] && $name ni $::freed} { lappend names $name }
    }
    return $names
}

::unit::test default_holds_all {
    ::unit::number 2 [::reclaim::setting hold_nets] "hold_nets"
}

::unit::test freed_nets_routed {
    routed
    set problems {}
    foreach name $freed {
        if {![dict exists $round after $name] || ![llength [dict get $round after $name]]} {
            lappend problems "$name has no wire on the checkpoint"
        }
    }
    set dropped [dict get $round child dropped]
    if {[llength $dropped]} { lappend problems "the round dropped '$dropped'" }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

# The child's own count of held nets is every routed signal net but the
# freed ones.
::unit::test every_other_net_held {
    routed
    ::unit::equal [llength [compared_nets]] [dict get $round child held] "nets held by the round"
}

::unit::test unfreed_wires_unchanged {
    routed
    set names [compared_nets]
    if {[llength $names] < 1000} { ::unit::fail "only [llength $names] routed nets to compare" }
    set moved [moved_nets [dict get $round before] [dict get $round after] $names]
    puts "[llength $names] nets compared, [llength $moved] moved"
    if {[llength $moved]} { ::unit::fail "[llength $moved] of [llength $names] unfreed nets moved: [lrange $moved 0 9]" }
}

# The same comparison on a copy of the checkpoint with one straight segment
# of an unfreed net grown by a site must name that net and nothing else.
::unit::test planted_move_caught {
    routed
    set net ""
    foreach name [compared_nets] {
        set segments [lsearch -all -inline -not -index 0 [dict get $round before $name] via]
        if {[llength $segments] >= 3} { set net $name; break }
    }
    if {$net eq ""} { ::unit::fail "no unfreed net with three segments" }
    set copy [moved_copy [dict get $round checkpoint] $net [file join $work moved.odb]]
    set moved [moved_nets [dict get $round before] [signatures_of $copy $work moved] [compared_nets]]
    ::unit::equal [list $net] $moved "nets found moved on the copy with $net moved"
}

::unit::finish
