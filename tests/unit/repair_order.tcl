# Order of the repair rows on a chain of nets of the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

set slow_scene func_slow
set fast_scene func_fast

proc pin_name {iterm} {
    return [get_full_name [sta::find_pin [$iterm getName]]]
}

proc data_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![::reclaim::net_is_protected [$net getName]]
        && ![llength [$net getBTerms]]}]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_iterms {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Three data nets, each driven by a cell that the one before it loads, and
# each with a load of its own. The chain is walked from every driven data
# net until one fits.
proc find_chain {} {
    foreach first [[ord::get_db_block] getNets] {
        if {![data_net $first] || [driver_iterm $first] eq ""} { continue }
        set chain [list $first]
        while {[llength $chain] < 3} {
            set next ""
            foreach load [load_iterms [lindex $chain end]] {
                set net [output_net [$load getInst]]
                if {[data_net $net] && [llength [load_iterms $net]] && $net ni $chain} { set next $net; break }
            }
            if {$next eq ""} { break }
            lappend chain $next
        }
        if {[llength $chain] == 3} { return $chain }
    }
    error "no chain of three data nets"
}

# Endpoints for the hold rows, off the chain's cones.
proc hold_endpoints {count} {
    set found {}
    dict for {pin slacks} $::reclaim::start_main {
        if {[lindex $slacks 1] eq "inf" || [::reclaim::pin_net $pin] eq ""} { continue }
        if {[[::reclaim::pin_net $pin] getName] in $::chain_names} { continue }
        lappend found $pin
        if {[llength $found] == $count} { return $found }
    }
    error "only [llength $found] endpoints with a hold check"
}

# Start and Vt acceptances that both show the given violations, each as
# {kind pin scene}, in the given scene order, with a repair outcome for
# each so that every one is still open.
proc plant {violations scenes} {
    set ::reclaim::repair_outcomes [dict create]
    set accepted [dict create]
    foreach scene $scenes {
        dict set accepted $scene [dict create endpoints [dict create] summary [dict create setup_wns_ps 0.0 \
            hold_wns_ps 0.0 slew {} capacitance {}]]
    }
    foreach violation $violations {
        lassign $violation kind pin scene
        if {$kind eq "hold"} {
            dict set accepted $scene endpoints $pin {500.0 -4.0}
        } else {
            set list [dict get $accepted $scene summary $kind]
            lappend list [list $pin 10.0 12.0 -2.0]
            dict set accepted $scene summary $kind $list
        }
        dict set ::reclaim::repair_outcomes [list $kind $pin] [dict create reason no_flavour cells {} slack -2.0 \
            scene $scene short ""]
    }
    set ::reclaim::start_accept $accepted
    return $accepted
}

proc ordered_keys {violations scenes} {
    return [dict keys [::reclaim::repair_targets [plant $violations $scenes]]]
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set found {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend found [concat [list $item] $rest]
        }
    }
    return $found
}

proc key_of {violation} {
    return [lrange $violation 0 1]
}

set setup_error ""
if {[file exists [::unit::start_file 6_final.odb]] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        read_start_session
        set chain [find_chain]
        set chain_names [lmap net $chain {$net getName}]
        set loads [lmap net $chain {pin_name [lindex [load_iterms $net] 0]}]
        set drivers [lmap net $chain {pin_name [driver_iterm $net]}]
        set holds [hold_endpoints 2]
        puts "chain: $chain_names, loads $loads, drivers $drivers, hold endpoints $holds"
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
}

proc report {problems} {
    if {[llength $problems]} { ::unit::fail "[llength $problems] problems: [join [lrange $problems 0 5] {; }]" }
}

# Problems with an ordering: a key out of place against the expected
# order, which is given as groups whose members may come in any order.
proc order_problems {keys groups what} {
    set expected [concat {*}$groups]
    if {[lsort $keys] ne [lsort $expected]} { return [list "$what: rows '$keys', expected '$expected'"] }
    set position 0
    foreach group $groups {
        set part [lrange $keys $position [expr {$position + [llength $group] - 1}]]
        if {[lsort $part] ne [lsort $group]} { return [list "$what: rows '$keys'"] }
        incr position [llength $group]
    }
    return {}
}

# net depths

::unit::test chain_depths_grow {
    loaded
    set keys [lmap pin $loads {list slew $pin}]
    set depths [::reclaim::target_net_depths $keys]
    set figures [lmap name $chain_names {expr {[dict exists $depths $name] ? [dict get $depths $name] : "none"}}]
    foreach figure $figures {
        if {![string is integer -strict $figure]} { ::unit::fail "depths of $chain_names: $figures" }
    }
    lassign $figures first second third
    if {!($first < $second && $second < $third)} { ::unit::fail "depths of $chain_names upstream first: $figures" }
}

# row order

# Slew rows on the three nets, listed in every order, come out upstream
# first.
::unit::test slew_rows_upstream_first {
    loaded
    set problems {}
    set rows [lmap pin $loads {list slew $pin $slow_scene}]
    foreach order [permutations $rows] {
        set keys [ordered_keys $order [list $slow_scene $fast_scene]]
        lappend problems {*}[order_problems $keys [lmap row $rows {list [key_of $row]}] "input [lmap row $order {lindex $row 1}]"]
    }
    report $problems
}

# A capacitance row at the first net's driver pin and a slew row on the
# second net's load. Within a scene slew rows are read before capacitance
# rows, so the two sit in different scenes and the scene order decides
# which is read first.
::unit::test capacitance_before_downstream_slew {
    loaded
    set upstream [list capacitance [lindex $drivers 0] $fast_scene]
    set downstream [list slew [lindex $loads 1] $slow_scene]
    set problems {}
    foreach scenes [list [list $slow_scene $fast_scene] [list $fast_scene $slow_scene]] {
        set keys [ordered_keys [list $upstream $downstream] $scenes]
        lappend problems {*}[order_problems $keys [list [list [key_of $upstream]] [list [key_of $downstream]]] \
            "scenes $scenes"]
    }
    report $problems
}

# The hold rows are read from the fast scene, which comes second or first
# in the acceptance, and lead whatever the order of the slew rows.
::unit::test hold_rows_first {
    loaded
    set rows [list [list slew [lindex $loads 1] $slow_scene] [list slew [lindex $loads 0] $slow_scene]]
    set hold_rows [lmap pin $holds {list hold $pin $fast_scene}]
    set groups [list [lmap row $hold_rows {key_of $row}] [list [key_of [lindex $rows 1]]] [list [key_of [lindex $rows 0]]]]
    set problems {}
    foreach scenes [list [list $slow_scene $fast_scene] [list $fast_scene $slow_scene]] {
        foreach order [list [concat $rows $hold_rows] [concat [lreverse $rows] [lreverse $hold_rows]]] {
            set keys [ordered_keys $order $scenes]
            lappend problems {*}[order_problems $keys $groups "scenes $scenes"]
        }
    }
    report $problems
}

::unit::finish
