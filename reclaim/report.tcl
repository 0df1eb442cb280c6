# reasons.tsv and summary.json

package require json::write

proc ::reclaim::write_reasons {path} {
    variable rejected
    variable buffer_roles
    variable buffers_not_considered 0
    set block [ord::get_db_block]
    set channel [open $path w]
    puts $channel [join {instance master kind reason figure unit scene role} "\t"]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set kinds {}
        if {[llength [higher_flavours $master]]} { lappend kinds low_vt }
        if {[is_buffer_master $master]} { lappend kinds buffer }
        foreach kind $kinds {
            lassign [instance_reason $name $master $kind] reason figure unit scene
            set role ""
            if {$kind eq "buffer"} {
                if {![dict exists $buffer_roles $name]} { dict set buffer_roles $name [lindex [buffer_role $name] 0] }
                set role [dict get $buffer_roles $name]
                if {$reason eq "not_considered"} { incr buffers_not_considered }
            }
            puts $channel [join [list $name $master $kind $reason $figure $unit $scene $role] "\t"]
        }
    }
    close $channel
}

proc ::reclaim::instance_reason {name master kind} {
    variable rejected
    set protection [protection $name]
    if {$protection ne ""} { return [list $protection "" "" ""] }
    if {$kind eq "buffer" && ![setting footprint_phase]} {
        return [list not_considered "" "" ""]
    }
    if {$kind eq "low_vt" && ![setting swap_registers] && [is_register_master $master]} {
        return [list register "" "" ""]
    }
    if {$kind eq "buffer"} {
        variable buffer_reasons
        if {[dict exists $buffer_reasons $name]} { return [dict get $buffer_reasons $name] }
        variable buffer_untried
        variable removals_screened
        if {!$removals_screened || [dict exists $buffer_untried $name]} { return [list not_considered "" "" ""] }
        error "reclaim: buffer $name has no reason"
    }
    variable repair_cells
    if {[dict exists $repair_cells $name]} { return [dict get $repair_cells $name] }
    variable untried
    if {[info exists untried] && [dict exists $untried $name]} { return [list not_considered "" "" ""] }
    if {[dict exists $rejected $name] && [lindex [dict get $rejected $name] 0] ne "batch"} {
        lassign [dict get $rejected $name] reason figure scene
        set unit [expr {$figure eq "" ? "" : ($reason eq "capacitance" ? "fF" : "ps")}]
        return [list $reason $figure $unit $scene]
    }
    set pin [output_pin [[ord::get_db_block] findInst $name]]
    if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {abs($slack) < 1e20} {
            return [list setup [format %.2f $slack] ps ""]
        }
    }
    return [list not_considered "" "" ""]
}

# Fast-corner Liberty leakage saved by each kept edit kind, in uW.
proc ::reclaim::leakage_saved {} {
    variable swaps
    variable footprint_edits
    set vt 0.0
    dict for {name entry} $swaps {
        set vt [expr {$vt + [master_leakage [dict get $entry from]] - [master_leakage [dict get $entry to]]}]
    }
    set downsizes 0.0
    foreach edit $footprint_edits {
        lassign $edit kind name from to
        if {$kind eq "resize"} { set downsizes [expr {$downsizes + [master_leakage $from] - [master_leakage $to]}] }
    }
    return [dict create vt_swaps [expr {$vt * 1e-6}] downsizes [expr {$downsizes * 1e-6}] \
        buffer_removals [removal_saving repeater] hold_removals [removal_saving hold_fix] promotions 0.0]
}

proc ::reclaim::json_number {value} {
    if {$value eq "inf"} { return null }
    return [format %.4f $value]
}

proc ::reclaim::scene_json {summary} {
    set fields {}
    foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
        lappend fields $key [json_number [dict get $summary $key]]
    }
    foreach key {slew_violations capacitance_violations} {
        lappend fields $key [dict get $summary $key]
    }
    return [json::write object {*}$fields]
}

proc ::reclaim::area_um2 {} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} { continue }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($scale * $scale)}]
    }
    return $area
}

# Fast-corner Liberty leakage saved by the kept edits of each kind, in uW,
# with the keys of the summary's edits.
proc ::reclaim::kind_savings {} {
    variable swaps
    set saved [dict create vt_swaps 0.0 register_swaps 0.0 downsizes 0.0 buffer_removals 0.0 hold_removals 0.0 promotions 0.0 upsizes 0.0 repair_steps 0.0]
    dict for {name entry} $swaps {
        set key [expr {[is_register_master [dict get $entry to]] ? "register_swaps" : "vt_swaps"}]
        dict set saved $key [expr {[dict get $saved $key] + [edit_saving [list swap $name [dict get $entry from] [dict get $entry to]]] * 1e-6}]
    }
    foreach edit $::reclaim::footprint_edits {
        switch [lindex $edit 0] {
            resize { set key [dict get {upsize upsizes downsize downsizes step repair_steps} [resize_kind $edit]] }
            remove_buffer {
                set key [expr {[dict get $::reclaim::buffer_roles [lindex $edit 1]] eq "hold_fix" ? "hold_removals" : "buffer_removals"}]
            }
            promote { set key promotions }
            default { error "reclaim: no summary key for edit [lindex $edit 0]" }
        }
        dict set saved $key [expr {[dict get $saved $key] + [edit_saving $edit] * 1e-6}]
    }
    return $saved
}

proc ::reclaim::write_summary {path fingerprint start result area_before area_after edits batches result_kind} {
    variable settings
    variable step_seconds
    set scene_fields {}
    dict for {scene data} $start {
        lappend scene_fields $scene [json::write object \
            before [scene_json [dict get $data summary]] \
            after [scene_json [dict get $result $scene summary]]]
    }
    set fast "[lindex [dict keys $::reclaim::modes] 0]_[lindex [corners_with_role fast] 0]"
    set before_fast [dict get $start $fast summary]
    set after_fast [dict get $result $fast summary]
    set setting_fields {}
    dict for {key value} $settings { lappend setting_fields $key $value }
    set batch_list {}
    foreach batch $batches {
        lassign $batch index kind count accepted seconds
        lappend batch_list [json::write object index $index kind [json::write string $kind] \
            edits $count accepted [expr {$accepted ? "true" : "false"}] seconds [format %.1f $seconds]]
    }
    set seconds_fields {}
    set total 0.0
    dict for {step seconds} $step_seconds {
        lappend seconds_fields $step [format %.1f $seconds]
        set total [expr {$total + $seconds}]
    }
    lappend seconds_fields total [format %.1f $total]
    set edit_fields {}
    dict for {key value} $edits { lappend edit_fields $key $value }
    set saved [kind_savings]
    set saved_fields {}
    dict for {key value} $edits {
        if {[dict exists $saved $key]} { lappend saved_fields $key [format %.6f [dict get $saved $key]] }
    }
    set open_list {}
    foreach entry [open_start_violations $start $result] {
        lassign $entry scene kind pin before after reason
        set tries {}
        if {[dict exists $::reclaim::repair_tries [list $kind $pin]]} {
            foreach try [dict get $::reclaim::repair_tries [list $kind $pin]] {
                lassign $try edit object figure outcome
                lappend tries [json::write object edit [json::write string $edit] object [json::write string $object] \
                    figure [expr {$figure eq "" ? "null" : [json_number $figure]}] outcome [json::write string $outcome]]
            }
        }
        lappend open_list [json::write object scene [json::write string $scene] kind [json::write string $kind] \
            pin [json::write string $pin] start [json_number $before] \
            end [expr {$after eq "" ? "null" : [json_number $after]}] \
            reason [json::write string $reason] tries [json::write array {*}$tries]]
    }
    set round_list {}
    foreach entry $::reclaim::rounds {
        set fields [list tag [json::write string [dict get $entry tag]]]
        foreach key {edits held_nets protected_nets_compared protected_nets_changed markers_start markers_new markers_gone failing_checks} {
            set value [dict get $entry $key]
            lappend fields $key [expr {$value eq "" ? "null" : $value}]
        }
        lappend fields kept [expr {[dict get $entry kept] ? "true" : "false"}]
        lappend round_list [json::write object {*}$fields]
    }
    set text [json::write object \
        fingerprint [json::write string $fingerprint] \
        settings [json::write object {*}$setting_fields] \
        scenes [json::write object {*}$scene_fields] \
        leakage_fast_uw [json::write object \
            scene [json::write string $fast] \
            logic_before [json_number [dict get $before_fast leakage_logic_uw]] \
            logic_after [json_number [dict get $after_fast leakage_logic_uw]] \
            physical_before [json_number [dict get $before_fast leakage_physical_uw]] \
            physical_after [json_number [dict get $after_fast leakage_physical_uw]]] \
        area_um2 [json::write object before [json_number $area_before] after [json_number $area_after]] \
        edits [json::write object {*}$edit_fields] \
        leakage_saved_uw [json::write object {*}$saved_fields] \
        rounds [json::write array {*}$round_list] \
        buffers_not_considered $::reclaim::buffers_not_considered \
        batches [json::write array {*}$batch_list] \
        seconds [json::write object {*}$seconds_fields] \
        start_violations [json::write array {*}$open_list] \
        result [json::write string $result_kind]]
    set channel [open $path w]
    puts $channel $text
    close $channel
}
