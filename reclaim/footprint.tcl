# footprint phase: downsizing, screening and the reroute round

namespace eval ::reclaim {
    variable footprint_edits {}
    variable buffer_reasons [dict create]
}

proc ::reclaim::footprint_count {kind} {
    variable footprint_edits
    set count 0
    foreach edit $footprint_edits {
        if {[lindex $edit 0] eq $kind} { incr count }
    }
    return $count
}

proc ::reclaim::master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight]}]
}

# Smaller sizes of the same family at the same flavour position.
proc ::reclaim::smaller_sizes {master} {
    variable master_family
    variable master_flavour
    variable family_sizes
    variable family_flavours
    if {![dict exists $master_family $master]} { return {} }
    set size [dict get $master_family $master]
    set family [lindex [split $size .] 0]
    set position [dict get $master_flavour $master]
    set area [master_area $master]
    set found {}
    foreach other [dict get $family_sizes $family] {
        if {$other eq $size} { continue }
        set flavours [dict get $family_flavours $other]
        if {[llength $flavours] != [llength [dict get $family_flavours $size]]} { continue }
        set candidate [lindex $flavours $position]
        if {![usable_master $candidate]} { continue }
        set candidate_area [master_area $candidate]
        if {$candidate_area < $area} { lappend found [list $candidate $candidate_area] }
    }
    return [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}]
}

proc ::reclaim::instance_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net]} { lappend nets [$net getName] }
    }
    return $nets
}

proc ::reclaim::downsize_candidates {} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[protection $name] ne ""} { continue }
        set master [[$inst getMaster] getName]
        set smaller [smaller_sizes $master]
        if {![llength $smaller]} { continue }
        set pin [output_pin $inst]
        if {$pin eq ""} { continue }
        set slack [get_property $pin slack_max]
        if {abs($slack) > 1e20} { set slack 1e6 }
        if {$slack < [slack_floor] + 2 * [setting vt_min_slack]} { continue }
        set target [lindex $smaller 0]
        set saving [expr {[master_leakage $master] - [master_leakage $target]}]
        lappend candidates [list $name $master $target $saving $slack]
    }
    return [lsort -real -decreasing -index 3 $candidates]
}

# Screen downsizes in the main session, with the start's parasitics on the
# nets, keeping no two edits on one net so that each reroute stays local.
proc ::reclaim::screen_downsizes {batch reserved} {
    variable swaps
    set block [ord::get_db_block]
    set used_nets [dict create]
    foreach net $reserved { dict set used_nets $net 1 }
    set chosen {}
    foreach candidate [downsize_candidates] {
        if {[llength $chosen] >= [setting footprint_batch_size]} { break }
        lassign $candidate name from to saving
        set nets [instance_nets [$block findInst $name]]
        set clash 0
        foreach net $nets {
            if {[dict exists $used_nets $net] || [net_is_protected $net]} { set clash 1 }
        }
        if {$clash} { continue }
        foreach net $nets { dict set used_nets $net 1 }
        lappend chosen $candidate
    }
    if {![llength $chosen]} { return {} }

    # the screening machinery of the Vt phase serves, with the downsizes
    # standing in as swaps of this batch
    set kept_swaps $swaps
    set swaps [dict create]
    set kept [vt_batch $batch $chosen]
    set resized {}
    dict for {name entry} $swaps {
        lappend resized [list resize $name [dict get $entry from] [dict get $entry to]]
    }
    foreach name [dict keys $swaps] { swap_master $name [dict get $swaps $name from] }
    set swaps $kept_swaps
    note "footprint batch $batch: $kept of [llength $chosen] downsizes pass screening"
    return $resized
}

# The pins named by the router's pin-access stops, as {instance terminal}
# pairs. The router prints "[ERROR DRT-1231] Pin INST/TERM does not have
# access point", and an instance name may hold slashes of its own.
proc ::reclaim::pin_access_stops {text} {
    set pins {}
    foreach {- pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        if {$slash <= 0 || $slash == [string length $pin] - 1} { continue }
        set entry [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
        if {$entry ni $pins} { lappend pins $entry }
    }
    return $pins
}

# The markers of a report of the router's checker, each as {type layer box
# sources}, with the sources as net names.
proc ::reclaim::drc_markers {text} {
    set markers {}
    foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        set type [string trim [lindex [split $block \n] 0]]
        if {![regexp {bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)} $block -> box layer]} {
            error "reclaim: marker without a box in the checker's report: [string range $block 0 80]"
        }
        set nets {}
        if {[regexp -line {srcs:(.*)$} $block -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
            }
        }
        lappend markers [list $type $layer $box $nets]
    }
    return $markers
}

# The reroute round runs in a child process on a copy of the last accepted
# checkpoint, so that a router failure leaves that checkpoint as it was.
proc ::reclaim::reroute_child {base edits work tag {free {}}} {
    set out [file join $work $tag.odb]
    set job_file [file join $work $tag.reroute.job]
    set steps [file join $work $tag.reroute.steps]
    write_job $job_file [dict create db $base edits $edits free_nets $free hold [setting hold_nets] out $out \
        drc [file join $work $tag.drc.rpt] steps $steps \
        protected_nets [dict keys $::reclaim::protected_nets] layer_rc $::reclaim::layer_rc_script \
        liberty [lsort -unique [concat {*}[lmap {name spec} $::reclaim::corners {dict get $spec liberty}]]]]
    run_children reroute.tcl [list $tag $job_file [file join $work $tag.reroute.log]] [setting threads] [setting reroute_timeout]
    note_steps $tag $steps
    return $out
}

proc ::reclaim::note_steps {tag steps} {
    set channel [open $steps]
    set times [join [lmap line [split [string trim [read $channel]] "\n"] {format "%s %.0f s" {*}$line}] ", "]
    close $channel
    note "$tag: $times"
}

# The router's markers on a database, counted in a child of their own. On the
# full tile the checker alone took 29 GB at 15 threads, so it gets half.
proc ::reclaim::count_markers {db_path work tag} {
    set report [file join $work $tag.drc.rpt]
    set job_file [file join $work $tag.count.job]
    write_job $job_file [dict create db $db_path edits {} free_nets {} hold 0 out "" drc $report \
        steps [file join $work $tag.count.steps] protected_nets {} layer_rc "" liberty {}]
    run_children reroute.tcl [list $tag $job_file [file join $work $tag.count.log]] \
        [expr {max(1, int([setting threads]) / 2)}]
    note_steps $tag [file join $work $tag.count.steps]
    set channel [open [file rootname $report].count]
    set count [string trim [read $channel]]
    close $channel
    return [list $count $report]
}

proc ::reclaim::new_marker_nets {start_report report} {
    set before [dict create]
    foreach marker [drc_markers [read_file $start_report]] { dict set before [lrange $marker 0 2] 1 }
    set nets [dict create]
    foreach marker [drc_markers [read_file $report]] {
        if {[dict exists $before [lrange $marker 0 2]]} { continue }
        foreach name [lindex $marker 3] { dict set nets $name 1 }
    }
    return [dict keys $nets]
}

proc ::reclaim::read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# A round and up to two later passes for the nets of markers that the round
# added, each counted on the written database. Returns {checkpoint count
# report}.
proc ::reclaim::route_round {base edits work tag start_report start_count} {
    set checkpoint [reroute_child $base $edits $work $tag]
    lassign [count_markers $checkpoint $work $tag] count report
    for {set pass 1} {$count > $start_count && $pass <= 2} {incr pass} {
        set nets [new_marker_nets $start_report $report]
        note "$tag: $count markers against $start_count; routing [llength $nets] nets of new markers again"
        if {![llength $nets]} { break }
        set checkpoint [reroute_child $checkpoint {} $work ${tag}_pass$pass $nets]
        lassign [count_markers $checkpoint $work ${tag}_pass$pass] count report
    }
    return [list $checkpoint $count $report]
}

# Nets of the start's slew violations that the start repair left open and
# that no protection covers. Their drivers have no faster flavour, and a
# larger driver would grow the area, so the wire is what can still change.
proc ::reclaim::promotion_candidates {} {
    variable repair_outcomes
    set nets {}
    dict for {key outcome} $repair_outcomes {
        lassign $key kind pin
        if {$kind ne "slew" || [dict get $outcome reason] in {mended clock protected}} { continue }
        set net [pin_net $pin]
        if {$net eq "" || [net_is_protected [$net getName]] || [$net getWire] eq "NULL"} { continue }
        if {[$net getName] ni $nets} { lappend nets [$net getName] }
    }
    return $nets
}

proc ::reclaim::apply_edits {edits direction} {
    foreach edit [expr {$direction eq "undo" ? [lreverse $edits] : $edits}] {
        lassign $edit kind name from to
        switch $kind {
            resize { swap_master $name [expr {$direction eq "undo" ? $from : $to}] }
            remove_buffer {
                if {$direction eq "undo"} {
                    restore_buffer $name
                } else {
                    estimate_net [remove_buffer $name]
                }
            }
            promote {
                # a removal's merged net is estimated on the pair it is promoted to
                if {$direction eq "do" && [merged_net $name]} {
                    estimate_net [[ord::get_db_block] findNet $name] [list $from $to]
                }
            }
        }
    }
}

proc ::reclaim::edit_lines {edits} {
    set lines {}
    foreach edit $edits {
        switch [lindex $edit 0] {
            resize { lappend lines [lreplace $edit 0 0 reclaim_resize] }
            promote { lappend lines [lreplace $edit 0 0 reclaim_promote] }
            remove_buffer { lappend lines [lreplace $edit 0 0 reclaim_remove_buffer] }
        }
    }
    return $lines
}

proc ::reclaim::failure_count {failures} {
    set count 0
    dict for {scene list} $failures { incr count [llength $list] }
    return $count
}

# Start violations that the Vt phase mended keep what they gained: hold
# counts from the Vt result, capped at zero, and slew and capacitance from
# the Vt result's own list. Otherwise a round could bring them back and still
# pass the start's floors.
proc ::reclaim::rebased_start {start current} {
    set rebased $start
    dict for {scene data} $start {
        if {![dict exists $current $scene]} { continue }
        foreach kind {slew capacitance} {
            dict set rebased $scene summary $kind [dict get $current $scene summary $kind]
        }
        dict for {pin slacks} [dict get $data endpoints] {
            lassign $slacks setup hold
            if {$hold eq "inf" || $hold >= 0 || ![dict exists $current $scene endpoints $pin]} { continue }
            set now [lindex [dict get $current $scene endpoints $pin] 1]
            if {$now eq "inf"} { continue }
            dict set rebased $scene endpoints $pin [list $setup [expr {max($hold, min($now, 0.0))}]]
        }
    }
    return $rebased
}

proc ::reclaim::footprint_phase {first_batch work base current} {
    variable footprint_edits
    variable start_accept
    set baseline [rebased_start $start_accept $current]
    set batch $first_batch
    set started [clock milliseconds]
    set edits {}
    set promoted {}
    if {[llength [set nets [promotion_candidates]]]} {
        lassign [promotion_layers] low high
        foreach net $nets {
            lappend edits [list promote $net $low $high]
            lappend promoted $net
        }
        note "footprint batch $batch: promoting [join $nets {, }] to $low and $high"
    }
    lappend edits {*}[screen_downsizes $batch $promoted]

    # buffer and hold-cell removals, screened with the downsizes in place
    lappend edits {*}[screen_removals $batch $edits]
    if {![llength $edits]} { return [list $base $current {}] }
    set tried [llength $edits]

    # Any failure of a child leaves the last accepted checkpoint as the result.
    if {[catch {count_markers $base $work start_drc} counted]} {
        set start_drc $counted
        note "footprint batch $batch: no marker count for the checkpoint ($start_drc); keeping the last accepted checkpoint"
        set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
        return [list $base $current [list [list $batch footprint $tried 0 $seconds]]]
    }
    lassign $counted start_drc start_report
    set dropped 0
    for {set round 0} {$round < 2} {incr round} {
        set tag footprint${batch}_$round[expr {$dropped ? "_again" : ""}]
        if {[catch {route_round $base $edits $work $tag $start_report $start_drc} routed]} {
            note "$tag: reroute failed ($routed)"
            set kept [edits_clear_of_stops $edits [file join $work $tag.reroute.log]]
            if {!$dropped && [llength $kept] && [llength $kept] < [llength $edits]} {
                note "$tag: dropping [expr {[llength $edits] - [llength $kept]}] edits on the nets of pins that the router could not reach"
                set edits $kept
                set dropped 1
                incr round -1
                continue
            }
            note "$tag: keeping the last accepted checkpoint"
            break
        }
        lassign $routed checkpoint drc drc_report
        set spefs [extract_checkpoint $checkpoint $work $tag]
        set result [accept_scenes $checkpoint $spefs $work $tag]
        set failures [judge $baseline $result 1]
        note "$tag: [llength $edits] edits, DRC markers $drc (start $start_drc), [failure_count $failures] failing checks"
        foreach {scene list} $failures {
            foreach failure [lrange $list 0 4] { note "  $scene $failure" }
        }
        set mends {}
        apply_edits $edits do

        # The first round's misses are mended by Vt steps, which change no
        # wire, so the round's own extraction still holds. Each target costs
        # a full screening pass or more, so a round with many misses goes
        # straight to the revert.
        set targets [dict size [mend_targets $failures]]
        if {!$round && $targets > [setting mend_limit]} {
            note "$tag: $targets checks to mend, more than mend_limit; no mending"
        }
        if {[failure_count $failures] && $drc <= $start_drc && !$round && $targets <= [setting mend_limit]} {
            set edited [lmap edit $edits {lindex $edit 1}]
            set mends [mend_failures $failures $edited $batch]
            note "$tag: [llength $mends] Vt steps to mend [failure_count $failures] failing checks"
            if {[llength $mends]} {
                if {[catch {
                    set mended [mend_checkpoint $checkpoint $mends $work ${tag}_mend]
                    set mended_result [accept_scenes $mended $spefs $work ${tag}_mend]
                } message]} {
                    note "${tag}_mend: $message"
                    set mended_result ""
                }
                if {$mended_result ne ""} {
                    set mended_failures [judge $baseline $mended_result 1]
                    note "${tag}_mend: [failure_count $mended_failures] failing checks"
                    foreach {scene list} $mended_failures {
                        foreach failure [lrange $list 0 4] { note "  $scene $failure" }
                    }
                    if {![failure_count $mended_failures]} {
                        set checkpoint $mended
                        set result $mended_result
                        set failures {}
                    }
                }
            }
        }
        if {![failure_count $failures] && $drc <= $start_drc} {
            lappend footprint_edits {*}$edits
            foreach edit $edits {
                if {[lindex $edit 0] eq "remove_buffer"} { commit_removal [lindex $edit 1] }
            }
            set lines [edit_lines $edits]
            foreach step $mends { lappend lines [list reclaim_swap {*}$step] }
            record_batch $batch footprint $lines
            set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
            return [list $checkpoint $result [list [list $batch footprint [llength $edits] 1 $seconds]]]
        }
        if {[llength $mends]} { unmend $mends }
        apply_edits $edits undo

        # second round: only revert, dropping the edits in the failing cones
        set drop [dict create]
        dict for {scene list} $failures {
            foreach failure $list {
                foreach name [fanin_instances [lindex $failure 0]] { dict set drop $name $scene }
            }
        }
        # A promoted net goes with its driver, or with the removal that
        # merged it. A removal whose merged net met a new marker is listed
        # for it.
        set marker_nets [expr {$drc > $start_drc ? [new_marker_nets $start_report $drc_report] : {}}]
        set removal_of [dict create]
        foreach edit $edits {
            if {[lindex $edit 0] eq "remove_buffer"} { dict set removal_of [lindex $edit 3] [lindex $edit 1] }
        }
        set kept {}
        foreach edit $edits {
            lassign $edit kind name
            set scene [expr {[dict exists $drop $name] ? [dict get $drop $name] : ""}]
            if {$kind eq "promote"} {
                set owner [expr {[dict exists $removal_of $name] ? [dict get $removal_of $name]
                    : [net_driver [[ord::get_db_block] findNet $name]]}]
                if {[dict exists $drop $owner] || $drc > $start_drc} { continue }
                lappend kept $edit
            } elseif {$kind eq "remove_buffer" && ([dict exists $drop $name] || $drc > $start_drc)} {
                set reason [expr {[lindex $edit 3] in $marker_nets ? "marker" : "acceptance"}]
                dict set ::reclaim::buffer_reasons $name [list $reason "" "" $scene]
            } elseif {[dict exists $drop $name] || $drc > $start_drc} {
                dict set ::reclaim::rejected $name [list acceptance "" $scene [lindex $edit 3]]
            } else {
                lappend kept $edit
            }
        }
        if {![llength $kept]} { break }

        # With no edit in a failing cone the failures come from nets that the
        # router moved on its own, and the same round would only repeat them.
        if {[llength $kept] == [llength $edits]} {
            note "$tag: no edit lies in a failing cone; keeping the last accepted checkpoint"
            break
        }
        set edits $kept
    }
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    return [list $base $current [list [list $batch footprint $tried 0 $seconds]]]
}

# A pin that the router cannot reach (DRT-1231) on a net that the round
# rerouted is the edits' own doing: a resized neighbour took its access. The
# edits on that net, and on the pin's own instance, are dropped.
proc ::reclaim::edits_clear_of_stops {edits log} {
    if {![file exists $log]} { return $edits }
    set block [ord::get_db_block]
    set blocked [dict create]
    foreach pin [pin_access_stops [read_file $log]] {
        lassign $pin inst_name term_name
        dict set blocked $inst_name 1
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { continue }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        foreach other [[$iterm getNet] getITerms] { dict set blocked [[$other getInst] getName] 1 }
    }
    set kept {}
    foreach edit $edits {
        lassign $edit kind name
        if {$kind eq "promote"} {
            set net [$block findNet $name]
            set touched 0
            foreach iterm [$net getITerms] {
                if {[dict exists $blocked [[$iterm getInst] getName]]} { set touched 1 }
            }
            if {$touched} { continue }
        } elseif {[dict exists $blocked $name]} {
            if {$kind eq "remove_buffer"} {
                dict set ::reclaim::buffer_reasons $name [list acceptance "" "" ""]
            } else {
                dict set ::reclaim::rejected $name [list acceptance "" "" [lindex $edit 3]]
            }
            continue
        }
        lappend kept $edit
    }
    return $kept
}

# Mending a failed round

# the largest shortfall of each failing check over the scenes,
# {pin check} -> {need scene slack}
proc ::reclaim::mend_targets {failures} {
    set targets [dict create]
    dict for {scene list} $failures {
        foreach failure $list {
            lassign $failure pin check slack floor
            if {$check eq "missing"} { continue }
            set need [expr {$floor - $slack}]
            set key [list $pin $check]
            if {![dict exists $targets $key] || $need > [lindex [dict get $targets $key] 0]} {
                dict set targets $key [list $need $scene $slack]
            }
        }
    }
    return $targets
}

# cells of the worst path that can step down, the ones this run raised first
proc ::reclaim::setup_mend_cells {pin_name skip} {
    variable swaps
    set block [ord::get_db_block]
    set raised {}
    set others {}
    foreach name [path_instances $pin_name setup 0] {
        if {[dict exists $skip $name] || [repair_blocker $name] ne ""} { continue }
        set master [[[$block findInst $name] getMaster] getName]
        set lower [lower_flavours $master]
        if {![llength $lower]} { continue }
        if {[dict exists $swaps $name] && [dict get $swaps $name saving] > 0} {
            lappend raised [list $name [dict get $swaps $name saving]]
        } else {
            lappend others [list $name [expr {[master_leakage [lindex $lower 0]] - [master_leakage $master]}]]
        }
    }
    return [concat [lmap entry [lsort -real -index 1 $raised] {lindex $entry 0}] \
        [lmap entry [lsort -real -index 1 $others] {lindex $entry 0}]]
}

proc ::reclaim::mend_cells {pin_name check skip} {
    switch $check {
        setup { return [setup_mend_cells $pin_name $skip] }
        hold {
            set cells {}
            foreach name [early_path_cells $pin_name] {
                if {![dict exists $skip $name] && [repair_blocker $name] eq ""} { lappend cells $name }
            }
            return $cells
        }
        default {
            set net [pin_net $pin_name]
            if {$net eq "" || [net_is_protected [$net getName]]} { return {} }
            set driver [net_driver $net]
            if {$driver eq "" || [dict exists $skip $driver] || [repair_blocker $driver] ne ""} { return {} }
            return [list $driver]
        }
    }
}

# Vt steps in the main session for the failing checks of a round's
# acceptance, {instance before after} in the order applied. The round's
# edits must already be applied, because the gains count from here.
proc ::reclaim::mend_failures {failures edited batch} {
    variable swaps
    variable rejected
    variable mend_snapshot [list $swaps $rejected]
    set skip [dict create]
    foreach name $edited { dict set skip $name 1 }

    # a cell that repairs a start violation keeps its step
    if {[info exists ::reclaim::repair_cells]} {
        foreach name [dict keys $::reclaim::repair_cells] { dict set skip $name 1 }
    }
    set block [ord::get_db_block]
    set steps {}
    dict for {key target} [mend_targets $failures] {
        lassign $key pin check
        lassign $target need scene slack
        set baseline [screen_all]
        set index [expr {$check eq "hold" ? 1 : 0}]
        set guard [expr {$check eq "hold" ? [setting hold_guard] : [setting setup_guard]}]
        set start [expr {$check in {setup hold} ? [lindex [pin_slacks $pin] $index] : 0.0}]
        foreach name [mend_cells $pin $check $skip] {
            set before [[[$block findInst $name] getMaster] getName]
            set flavours [expr {$check eq "hold" ? [higher_flavours $before] : [lower_flavours $before]}]
            if {![llength $flavours]} { continue }
            set after [lindex $flavours 0]
            if {[lindex [repair_step $name $after $batch $baseline] 0] ne ""} { continue }
            lappend steps [list $name $before $after]
            if {$check ne "hold"} {
                dict set rejected $name [list $check [format %.2f $slack] $scene $before]
            }
            if {$check ni {setup hold}} { break }
            set now [lindex [pin_slacks $pin] $index]
            if {$now ne "inf" && $start ne "inf" && $now - $start >= $need + $guard} { break }
        }
    }
    return $steps
}

proc ::reclaim::unmend {steps} {
    variable swaps
    variable rejected
    variable mend_snapshot
    foreach step [lreverse $steps] {
        lassign $step name before after
        swap_master $name $before
    }
    lassign $mend_snapshot swaps rejected
}

# The steps go onto a copy of the round's checkpoint in a child, which
# changes masters only.
proc ::reclaim::mend_checkpoint {checkpoint steps work tag} {
    set out [file join $work $tag.odb]
    set job_file [file join $work $tag.job]
    file delete -force $out
    write_job $job_file [dict create db $checkpoint steps $steps out $out]
    run_children mend.tcl [list $tag $job_file [file join $work $tag.log]] 1
    if {![file exists $out]} { error "reclaim: mending left no $out" }
    return $out
}
