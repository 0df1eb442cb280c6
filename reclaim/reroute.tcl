# One reroute round in a fresh OpenROAD. RECLAIM_JOB sets job: db, edits, out,
# drc, threads, protected_nets, layer_rc, liberty.

source $::env(RECLAIM_JOB)
read_db [dict get $job db]
foreach path [dict get $job liberty] { read_liberty $path }
if {[dict get $job layer_rc] ne ""} { source [dict get $job layer_rc] }
set block [ord::get_db_block]
set db [ord::get_db]
set protected [dict create]
foreach name [dict get $job protected_nets] { dict set protected $name 1 }
set edits [dict get $job edits]

proc signal_nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

set drc_file [dict get $job drc]
if {[llength $edits]} {
    global_route -start_incremental

    # edits
    set dirty [dict create]
    set edited [dict create]
    foreach edit $edits {
        lassign $edit kind name from to
        if {$kind ne "resize"} { error "reclaim: reroute round has no edit $kind" }
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $from} { error "reclaim: $name is not $from" }
        $inst swapMaster [$db findMaster $to]
        dict set edited $name 1
        foreach net [signal_nets_of $inst] { dict set dirty [$net getName] $net }
    }

    # fillers, then legalisation of the edited cells alone
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [[$inst getMaster] getName]
            odb::dbInst_destroy $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $edited [$inst getName]]} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set fillers [lsort -unique $fillers]
    if {[llength $fillers]} { filler_placement $fillers }

    # wires of every net whose pins moved
    dict for {name net} $dirty {
        if {[dict exists $protected $name]} { error "reclaim: refusing to destroy the wires of protected net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    # A pin-access stop of the router (DRT-1231) is retried once after the
    # wires of every net it names are destroyed.
    if {[catch {detailed_route -output_drc $drc_file -verbose 0} message]} {
        puts "reclaim: detailed_route stopped: $message"
        set again 0
        foreach {- name} [regexp -all -inline {net\s+(\S+)} $message] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![dict exists $protected $name] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                set again 1
            }
        }
        if {!$again} { error "reclaim: detailed route failed: $message" }
        detailed_route -output_drc $drc_file -verbose 0
    }
    global_connect
    write_db [dict get $job out]
}

# markers from the router's own checker, on the start and on every round alike
drt::check_drc -output_file $drc_file

set count 0
if {[file exists $drc_file]} {
    set channel [open $drc_file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $channel
}
set channel [open [file rootname $drc_file].count w]
puts $channel $count
close $channel
puts "reclaim: reroute done, $count markers"
