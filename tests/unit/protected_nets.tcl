# Cells on protected nets on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source [file join $::unit::root tests unit lib reclaim_case.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

# One mode keeps the read short. The candidate searches read the start
# acceptance only for its slow-corner WNS, which is given as zero here.
slow_corner
fast_corner
reclaim_mode func -sdc [file join $block_dir sdc func.sdc]
layer_rc

proc candidate_names {candidates} {
    set names [dict create]
    foreach entry $candidates { dict set names [lindex $entry 0] [lrange $entry 1 end] }
    return $names
}

proc net_instances {net} {
    return [lsort -unique [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# a data net with candidates as driver and load
proc pick_data_net {} {
    set block [ord::get_db_block]
    dict for {name entry} $::downsize_before {
        set net [output_net [$block findInst $name]]
        if {$net eq "" || [$net getSigType] ne "SIGNAL" || [::reclaim::net_is_protected [$net getName]]} { continue }
        if {[llength [$net getBTerms]]} { continue }
        set members [net_instances $net]
        if {[llength $members] < 3} { continue }
        set clean 1
        set candidate_load ""
        foreach member $members {
            if {[::reclaim::protection $member] ne ""} { set clean 0 }
            if {$member ne $name && ([dict exists $::downsize_before $member] || [dict exists $::vt_before $member])} {
                set candidate_load $member
            }
        }
        if {$clean && $candidate_load ne ""} {
            return [dict create net [$net getName] driver $name loads [lsearch -all -inline -not -exact $members $name] \
                edit [list resize $name {*}[lrange $entry 0 1]]]
        }
    }
    error "no unprotected data net has a downsize candidate as driver and a candidate among its loads"
}

# protected nets from the database and OpenSTA
proc sram_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
        }
    }
    return [dict values $nets]
}

proc dont_touch_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} { lappend nets $net }
    }
    return $nets
}

# clock network cells other than registers
proc clock_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::registers [$inst getName]]} { continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin ni {"" NULL} && [sta::is_clock $pin]} { dict set cells [$inst getName] 1 }
        }
    }
    return [dict keys $cells]
}

proc listed {items} {
    set text [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} { append text " and [expr {[llength $items] - 5}] more" }
    return $text
}

proc absent_from {names candidates what} {
    set found {}
    foreach name $names {
        if {[dict exists $candidates $name]} { lappend found $name }
    }
    if {[llength $found]} { ::unit::fail "[llength $found] $what: [listed $found]" }
}

set setup_error ""
set database [::unit::start_file 6_final.odb]
if {[file exists $database] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        set dir [::unit::scratch read]
        ::reclaim::read_inputs $database $dir
        ::reclaim::find_protected
        reclaim_set threads 2
        set registers [dict create]
        foreach inst [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $inst] getName] 1 }
        set summary [dict create setup_wns_ps 0.0 slew {} capacitance {}]
        set ::reclaim::start_accept [dict create func_slow [dict create endpoints {} summary $summary] \
            func_fast [dict create endpoints {} summary $summary]]

        # candidates before and after one data net is made dont_touch
        set downsize_before [candidate_names [::reclaim::downsize_candidates]]
        set vt_before [candidate_names [::reclaim::vt_candidates]]
        set chosen [pick_data_net]
        puts "chosen net: $chosen"
        [[ord::get_db_block] findNet [dict get $chosen net]] setDoNotTouch 1
        ::reclaim::find_protected
        set downsize_after [candidate_names [::reclaim::downsize_candidates]]
        set vt_after [candidate_names [::reclaim::vt_candidates]]
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
}

# dont-touch net made at test time

::unit::test dont_touch_net_protected {
    loaded
    set net [dict get $chosen net]
    if {![::reclaim::net_is_protected $net]} { ::unit::fail "net $net is not protected" }
    set wrong {}
    foreach name [concat [list [dict get $chosen driver]] [dict get $chosen loads]] {
        set reason [::reclaim::protection $name]
        if {$reason ne "dont_touch"} { lappend wrong "$name ('$reason')" }
    }
    if {[llength $wrong]} { ::unit::fail "instances on $net without reason dont_touch: [listed $wrong]" }
}

::unit::test dont_touch_net_cells_not_downsized {
    loaded
    set names [concat [list [dict get $chosen driver]] [dict get $chosen loads]]
    absent_from $names $downsize_after "instances on [dict get $chosen net] still downsize candidates"
}

::unit::test dont_touch_net_cells_not_swapped {
    loaded
    absent_from [concat [list [dict get $chosen driver]] [dict get $chosen loads]] $vt_after \
        "instances on [dict get $chosen net] still Vt candidates"
}

# protected nets of the start

::unit::test sram_interface_cells_not_candidates {
    loaded
    set nets [sram_nets]
    if {![llength $nets]} { ::unit::fail "no SRAM interface nets in the start" }
    set names [lsort -unique [concat {*}[lmap net $nets {net_instances $net}]]]
    absent_from $names $downsize_before "instances on SRAM interface nets are downsize candidates"
    absent_from $names $vt_before "instances on SRAM interface nets are Vt candidates"
}

::unit::test dont_touch_cells_not_candidates {
    loaded
    set nets [dont_touch_nets]
    if {![llength $nets]} { ::unit::fail "no dont_touch nets found, not even the one made here" }
    set names [lsort -unique [concat {*}[lmap net $nets {net_instances $net}]]]
    absent_from $names $downsize_after "instances on dont_touch nets are downsize candidates"
    absent_from $names $vt_after "instances on dont_touch nets are Vt candidates"
}

::unit::test clock_cells_not_candidates {
    loaded
    set names [clock_cells]
    if {![llength $names]} { ::unit::fail "no clock network cells in the start" }
    absent_from $names $downsize_before "clock network cells are downsize candidates"
    absent_from $names $vt_before "clock network cells are Vt candidates"
}

# reroute round

# The child gets an edit that the package itself never makes, a downsize of
# the dont_touch net's own driver.
::unit::test reroute_refuses_protected_net {
    loaded
    set work [::unit::scratch reroute]
    set base [file join $work base.odb]
    file copy [::unit::start_file 6_final.odb] $base
    set base_sum [::unit::checksum $base]
    set tag protected
    set failed [catch {::reclaim::reroute_child $base [list [dict get $chosen edit]] $work $tag} message]
    set log [file join $work $tag.reroute.log]
    ::unit::equal $base_sum [::unit::checksum $base] "checksum of the round's base database"
    if {!$failed} { ::unit::fail "the reroute round finished with [dict get $chosen edit] on dont_touch net [dict get $chosen net]" }
    if {[file exists [file join $work $tag.odb]]} { ::unit::fail "the refused round wrote a checkpoint" }
    if {![file exists $log]} { ::unit::fail "the reroute round left no log ($message)" }
    # The refusal names the first protected net of the edit that the round
    # reaches, which can be the cell's clock net as well as the dont_touch one.
    set net [dict get $chosen net]
    set named {}
    foreach line [split [::unit::read_text $log] "\n"] {
        if {![regexp -nocase {error.*refusing to destroy the wires of protected net (\S+)} $line -> name]} { continue }
        if {[::reclaim::net_is_protected $name]} { lappend named $line }
    }
    if {![llength $named]} {
        ::unit::fail "no error line in the round's log names a protected net of the edit on $net; the run said: $message"
    }
}

::unit::finish
