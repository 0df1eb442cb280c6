# One scene of acceptance, in a fresh OpenROAD. RECLAIM_JOB names a Tcl file
# that sets job: db, liberty, spef, sdc, extra_sdc, out.

source $::env(RECLAIM_JOB)

read_db [dict get $job db]
foreach path [dict get $job liberty] {
    read_liberty $path
}
# Port budgets in the SDC count from the built tree's mean arrival, which
# needs the parasitics in place before the SDC is read.
read_spef [dict get $job spef]
set ::clock_tree_built 1
foreach path [dict get $job sdc] {
    read_sdc $path
}
foreach path [dict get $job extra_sdc] {
    read_sdc $path
}

# endpoints
set channel [open [dict get $job out].endpoints w]
set setup_wns 1e30
set setup_tns 0.0
set hold_wns 1e30
set hold_tns 0.0
foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || abs($setup) > 1e20} { set setup inf }
    if {![string is double -strict $hold] || abs($hold) > 1e20} { set hold inf }
    if {$setup ne "inf"} {
        set setup_wns [expr {min($setup_wns, $setup)}]
        if {$setup < 0} { set setup_tns [expr {$setup_tns + $setup}] }
    }
    if {$hold ne "inf"} {
        set hold_wns [expr {min($hold_wns, $hold)}]
        if {$hold < 0} { set hold_tns [expr {$hold_tns + $hold}] }
    }
    puts $channel "[get_full_name $pin]\t$setup\t$hold"
}
close $channel

# electrical checks
proc violators {kind} {
    set found {}
    # report_check_types prints its report and returns nothing
    utl::redirectStringBegin
    report_check_types -$kind -violators
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            lappend found [list $pin $limit $value $slack]
        }
    }
    return $found
}

set slew [violators max_slew]
set capacitance [violators max_capacitance]
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]

set summary [dict create \
    setup_wns_ps [expr {$setup_wns > 1e29 ? 0.0 : $setup_wns}] \
    setup_tns_ps $setup_tns \
    hold_wns_ps [expr {$hold_wns > 1e29 ? 0.0 : $hold_wns}] \
    hold_tns_ps $hold_tns \
    slew_violations $slew_count \
    capacitance_violations $capacitance_count \
    slew $slew \
    capacitance $capacitance]
if {[llength $slew] != $slew_count || [llength $capacitance] != $capacitance_count} {
    puts stderr "reclaim: error: violator report gave [llength $slew] slew and [llength $capacitance] capacitance lines for counts $slew_count and $capacitance_count"
    exit 3
}

# leakage at this scene, standard cells only
set leakage_logic 0.0
set leakage_physical 0.0
set scene [sta::cmd_scene]
set unmatched 0
foreach sta_inst [get_cells *] {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || $inst eq ""} { incr unmatched; continue }
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set leakage [lindex [sta::instance_power $sta_inst [sta::find_scene $scene]] 2]
    if {[$master getType] eq "CORE"} {
        set leakage_logic [expr {$leakage_logic + $leakage}]
    } else {
        set leakage_physical [expr {$leakage_physical + $leakage}]
    }
}
if {$unmatched} {
    puts stderr "reclaim: error: $unmatched timing instances have no database instance"
    exit 3
}
dict set summary leakage_logic_uw [expr {$leakage_logic * 1e6}]
dict set summary leakage_physical_uw [expr {$leakage_physical * 1e6}]

# standard-cell area, counted as in the summary
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($scale * $scale)}]
}
dict set summary area_um2 $area

set channel [open [dict get $job out].summary w]
puts $channel $summary
close $channel
puts "reclaim: scene done"
