# Declarations of the reduced compute tile for test setups

set unit_root [file normalize [file join [file dirname [info script]] .. .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set block_dir [file join $unit_root tests cases compute_tile]

# Each input can be replaced through the environment, so that a setup gives
# exactly one bad input.
proc given {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set start_dir [given UNIT_START [file join $unit_root build stock compute_tile_reduced results asap7 compute_tile_reduced base]]

proc corner_libs {tag} {
    global lib_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram7_256x32.lib
    return $files
}

# Vt families from the fast-corner Liberty, without the SRAM view
proc read_fast_families {} {
    set files [lrange [corner_libs FF] 0 end-1]
    foreach path $files { read_liberty $path }
    set libraries {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} { lappend libraries [$iterator next] }
    $iterator finish
    set ::reclaim::leakage_pw [::reclaim::read_liberty_leakage $files]
    ::reclaim::build_families $libraries
}

proc slow_corner {} {
    global start_dir platform
    reclaim_corner slow -role slow -liberty [given UNIT_LIBERTY_SLOW [corner_libs SS]] \
        -spef [given UNIT_SPEF_SLOW $start_dir/6_final.spef] \
        -rcx_rules [given UNIT_RULES $platform/rcx_patterns.rules]
}

proc fast_corner {} {
    global start_dir platform
    reclaim_corner fast -role fast -liberty [given UNIT_LIBERTY_FAST [corner_libs FF]] \
        -spef [given UNIT_SPEF_FAST $start_dir/6_final.spef] \
        -rcx_rules [given UNIT_RULES $platform/rcx_patterns.rules]
}

proc both_modes {} {
    global block_dir
    reclaim_mode func -sdc [given UNIT_SDC_FUNC $block_dir/sdc/func.sdc]
    reclaim_mode div -sdc [given UNIT_SDC_DIV $block_dir/sdc/div.sdc]
}

proc layer_rc {} {
    global platform
    reclaim_layer_rc [given UNIT_LAYER_RC $platform/setRC.tcl]
}

# Runs reclaim_run, with -time_budget when UNIT_BUDGET is set, or reclaim_replay
# when UNIT_CHANGES names a change list.
proc run_start {} {
    global start_dir
    foreach {key value} [given UNIT_SETTINGS {threads 1}] { reclaim_set $key $value }
    set db [given UNIT_DB $start_dir/6_final.odb]
    if {[info exists ::env(UNIT_CHANGES)]} {
        reclaim_replay -db $db -changes $::env(UNIT_CHANGES) -out $::env(UNIT_OUT)
    } else {
        set budget [expr {[info exists ::env(UNIT_BUDGET)] ? [list -time_budget $::env(UNIT_BUDGET)] : {}}]
        reclaim_run -db $db -out $::env(UNIT_OUT) {*}$budget
    }
}

# A made-up start acceptance for the given scenes. Every timed endpoint of
# the main session gets 500 ps of setup and 100 ps of hold, far from any
# floor, except for the given {scene pin index value} entries. The summary
# is worked out from the endpoints, so that a scene's WNS is always the slack
# of one of its endpoints.
proc made_up_start {scenes entries} {
    set start [dict create]
    foreach scene $scenes {
        set endpoints [dict create]
        dict for {pin slacks} $::reclaim::start_main {
            lassign $slacks setup hold
            dict set endpoints $pin [list [expr {$setup eq "inf" ? "inf" : 500.0}] [expr {$hold eq "inf" ? "inf" : 100.0}]]
        }
        foreach entry $entries {
            lassign $entry where pin index value
            if {$where eq $scene} { dict set endpoints $pin [lreplace [dict get $endpoints $pin] $index $index $value] }
        }
        set worst {1e30 1e30}
        set total {0.0 0.0}
        dict for {pin slacks} $endpoints {
            foreach index {0 1} {
                set value [lindex $slacks $index]
                if {$value eq "inf"} { continue }
                lset worst $index [expr {min([lindex $worst $index], $value)}]
                if {$value < 0} { lset total $index [expr {[lindex $total $index] + $value}] }
            }
        }
        dict set start $scene [dict create endpoints $endpoints summary [dict create \
            setup_wns_ps [lindex $worst 0] setup_tns_ps [lindex $total 0] \
            hold_wns_ps [lindex $worst 1] hold_tns_ps [lindex $total 1] \
            slew_violations 0 capacitance_violations 0 slew {} capacitance {} area_um2 0.0]]
    }
    return $start
}

# The reduced start in the main session with its protected objects and its
# endpoint slacks, returning the worst setup slack over the endpoints
proc read_start_session {} {
    ::reclaim::read_inputs [::unit::start_file 6_final.odb] [::unit::scratch read]
    ::reclaim::find_protected
    reclaim_set threads 2
    set ::reclaim::start_main [::reclaim::main_slacks]
    set wns 1e9
    dict for {pin slacks} $::reclaim::start_main {
        if {[lindex $slacks 0] ne "inf"} { set wns [expr {min($wns, [lindex $slacks 0])}] }
    }
    return $wns
}

# masters by instance

proc master_of {name} {
    return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

proc all_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# "NAME FROM -> TO" for every instance whose master differs from before
proc changed_masters {before} {
    set changed {}
    dict for {name master} [all_masters] {
        if {$master ne [dict get $before $name]} { lappend changed "$name [dict get $before $name] -> $master" }
    }
    return $changed
}

# A case starts on the start's masters, with the set-up error, if any, as
# its failure.
proc start_loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    set changed [changed_masters $::start_masters]
    if {[llength $changed]} { ::unit::fail "an earlier case left masters changed: [lrange $changed 0 4]" }
}
