# footprint phase: downsizing, screening and the reroute round

namespace eval ::reclaim {
    variable footprint_edits {}
    variable buffer_reasons [dict create]
    variable rounds {}
}

# Kept footprint edits of a kind, with a resize counted as a downsize or an
# upsize.
proc ::reclaim::footprint_count {kind} {
    variable footprint_edits
    set count 0
    foreach edit $footprint_edits {
        set edit_kind [lindex $edit 0]
        if {$edit_kind eq "resize"} { set edit_kind [resize_kind $edit] }
        if {$edit_kind eq $kind} { incr count }
    }
    return $count
}

proc ::reclaim::master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight]}]
}

# Other sizes of the same family at the same flavour position, nearest
# first: smaller ones largest first, larger ones smallest first.
proc ::reclaim::other_sizes {master direction} {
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
        if {$direction eq "smaller" ? $candidate_area < $area : $candidate_area > $area} {
            lappend found [list $candidate $candidate_area]
        }
    }
    set order [expr {$direction eq "smaller" ? "-decreasing" : "-increasing"}]
    return [lmap entry [lsort -integer $order -index 1 $found] {lindex $entry 0}]
}

proc ::reclaim::smaller_sizes {master} { return [other_sizes $master smaller] }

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
        if {$slack < [slack_floor] + [setting footprint_margin]} { continue }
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

    # held nets keep their wires
    foreach net [held_nets {}] { dict set used_nets $net 1 }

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

    # The screening machinery of the Vt phase serves, with the downsizes
    # standing in as swaps of this batch. A downsize refused here leaves the
    # instance's own Vt reason in place, because that row explains why the
    # cell stays at a low Vt.
    set kept_swaps $swaps
    set kept_rejected $::reclaim::rejected
    set swaps [dict create]
    set kept [vt_batch $batch $chosen]
    set resized {}
    dict for {name entry} $swaps {
        lappend resized [list resize $name [dict get $entry from] [dict get $entry to]]
    }
    foreach name [dict keys $swaps] { swap_master $name [dict get $swaps $name from] }
    set swaps $kept_swaps
    set ::reclaim::rejected $kept_rejected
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
# Without a held list the round holds what held_nets gives for its edits.
proc ::reclaim::reroute_child {base edits work tag {held ""}} {
    if {$held eq ""} { set held [held_nets [dict keys [freed_nets $edits]]] }

    # Vt steps go to the child as plain swaps, which leave every wire alone
    set edits [lmap edit $edits {
        expr {[lindex $edit 0] eq "resize" && [resize_kind $edit] eq "step" ? [lreplace $edit 0 0 swap] : $edit}
    }]
    set out [file join $work $tag.odb]
    set job_file [file join $work $tag.reroute.job]
    set steps [file join $work $tag.reroute.steps]
    set result [file join $work $tag.reroute.result]
    file delete -force $result
    write_job $job_file [dict create mode route db $base edits $edits held_nets $held hold_all [expr {[setting hold_nets] >= 2}] out $out \
        drc [file join $work $tag.drc.rpt] steps $steps result $result access_sites [setting access_sites] \
        protected_nets [dict keys $::reclaim::protected_nets] layer_rc $::reclaim::layer_rc_script \
        liberty [lsort -unique [concat {*}[lmap {name spec} $::reclaim::corners {dict get $spec liberty}]]]]
    run_children reroute.tcl [list $tag $job_file [file join $work $tag.reroute.log]] [setting threads] [setting reroute_timeout]
    note_steps $tag $steps
    return $out
}

# What the round's child found: held, held_moved, protected_compared,
# protected_changed, dropped and fillers_back. A child that stopped before
# its route wrote nothing, and that gives an empty dict.
proc ::reclaim::reroute_result {work tag} {
    set path [file join $work $tag.reroute.result]
    if {![file exists $path]} { return {} }
    return [string trim [read_file $path]]
}

proc ::reclaim::note_steps {tag steps} {
    set channel [open $steps]
    set times [join [lmap line [split [string trim [read $channel]] "\n"] {format "%s %.0f s" {*}$line}] ", "]
    close $channel
    note "$tag: $times"
}

# The router's markers on a database, read in a child of their own, because
# in the routing process the checker found fewer than on the written wires.
# On the full tile the checker alone took 29 GB at 15 threads, so it gets
# half.
proc ::reclaim::read_markers {db_path work tag} {
    set report [file join $work $tag.drc.rpt]
    set job_file [file join $work $tag.markers.job]
    file delete -force $report
    write_job $job_file [dict create mode markers db $db_path drc $report steps [file join $work $tag.markers.steps]]
    run_children reroute.tcl [list $tag $job_file [file join $work $tag.markers.log]] \
        [expr {max(1, int([setting threads]) / 2)}]
    note_steps $tag [file join $work $tag.markers.steps]
    if {![file exists $report]} { error "reclaim: the marker check of $tag left no report" }
    return [drc_markers [read_file $report]]
}

# Markers with no start marker of the same rule, layer and box
proc ::reclaim::new_markers {start_markers markers} {
    set before [dict create]
    foreach marker $start_markers { dict set before [lrange $marker 0 2] 1 }
    set new {}
    foreach marker $markers {
        if {![dict exists $before [lrange $marker 0 2]]} { lappend new $marker }
    }
    return $new
}

proc ::reclaim::read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc ::reclaim::rule_counts {markers} {
    set counts [dict create]
    foreach marker $markers { dict incr counts [lindex $marker 0] }
    return [join [lmap {rule count} $counts {format "%s %d" $rule $count}] ", "]
}

# held plus the nets of more that no edit frees
proc ::reclaim::with_held {held more freed} {
    set all [dict create]
    foreach name $held { dict set all $name 1 }
    set free [dict create]
    foreach name $freed { dict set free $name 1 }
    foreach name $more {
        if {![dict exists $free $name]} { dict set all $name 1 }
    }
    return [lsort [dict keys $all]]
}

# The edits that a new marker blames: the edit that freed one of its nets,
# or, for a marker on no freed net, each resized or removed cell within
# access_sites of its box.
proc ::reclaim::marker_edits {marker freed edits} {
    set blamed {}
    foreach name [lindex $marker 3] {
        if {![dict exists $freed $name]} { continue }

        # an upsize and a promotion can free the same net
        foreach edit $edits {
            if {[dict exists [freed_nets [list $edit]] $name] && $edit ni $blamed} { lappend blamed $edit }
        }
    }
    if {[llength $blamed]} { return $blamed }
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [lindex $marker 2] -> x0 y0 x1 y1]} {
        return {}
    }
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
    set reach [expr {[setting access_sites] * [site_width]}]
    foreach edit $edits {
        if {[lindex $edit 0] ni {resize remove_buffer} || ([lindex $edit 0] eq "resize" && [resize_kind $edit] eq "step")} {
            continue
        }
        set inst [$block findInst [lindex $edit 1]]
        if {$inst ne "NULL" && [boxes_within $box [inst_box $inst] $reach]} { lappend blamed $edit }
    }
    return $blamed
}

# A round and up to marker_passes later routes. Every net that no edit frees
# is held, so a new marker comes from the edits, and the next pass takes
# back the edits that the new markers blame. Routing a marker's nets again
# does not help, because the router's own check passes what the checker
# flags. Returns a dict: checkpoint, edits (those still in the round),
# dropped, markers, new, gone, child (the first route's result), compared,
# changed.
proc ::reclaim::route_round {base edits work tag start_markers {more_held {}}} {
    set dropped {}
    set changed {}
    set from $base
    set pass_edits $edits
    for {set pass 0} {1} {incr pass} {
        set pass_started [clock milliseconds]
        set pass_tag [expr {$pass ? "${tag}_pass$pass" : $tag}]
        set freed [dict keys [freed_nets $pass_edits]]
        set held [with_held [held_nets $freed] $more_held $freed]
        note "$pass_tag: [llength $pass_edits] edits free [llength $freed] nets; holding [llength $held] nets ([dict size $::reclaim::protected_nets] protected)[expr {[setting hold_nets] >= 2 ? " and every other net" : ""}]"
        set checkpoint [reroute_child $from $pass_edits $work $pass_tag $held]
        set child [reroute_result $work $pass_tag]
        if {![dict size $child]} { error "reclaim: $pass_tag left no result" }
        if {!$pass} {
            set first $child
            set compared [dict get $child protected_compared]
        }
        lappend changed {*}[dict get $child protected_changed]
        set stopped [dict get $child dropped]
        if {[llength $stopped] && $from ne $base} {
            error "reclaim: $pass_tag stopped at a pin that it could not reach while taking back edits"
        }
        if {[llength $stopped]} {
            note "$pass_tag: [llength $stopped] edits beside a held net's unreachable pin went back, [dict get $child fillers_back] fillers with them"
            set edits [lmap edit $edits {expr {$edit in $stopped ? [continue] : $edit}}]
            lappend dropped {*}$stopped
        }
        set markers [read_markers $checkpoint $work $pass_tag]
        set new [new_markers $start_markers $markers]
        note "$pass_tag: [llength $markers] markers against [llength $start_markers] at the start, [llength $new] new ([rule_counts $new])"
        if {![llength $new] || $pass >= [setting marker_passes]} { break }
        if {![round_fits [expr {[clock milliseconds] - $pass_started}]]} {
            note "$tag: another pass would end past the time budget"
            break
        }

        # the next pass
        set freed_edits [freed_nets $edits]
        set drop {}
        foreach marker $new {
            foreach edit [marker_edits $marker $freed_edits $edits] {
                if {$edit ni $drop} { lappend drop $edit }
            }
        }
        if {![llength $drop]} {
            note "$tag: no edit lies at the new markers"
            break
        }

        # a removal and the promotion of its merged net go together
        set merged [dict create]
        foreach edit $edits {
            if {[lindex $edit 0] eq "remove_buffer"} { dict set merged [lindex $edit 3] $edit }
        }
        foreach edit $edits {
            if {[lindex $edit 0] ne "promote" || ![dict exists $merged [lindex $edit 1]]} { continue }
            set removal [dict get $merged [lindex $edit 1]]
            if {($edit in $drop) != ($removal in $drop)} { lappend drop [expr {$edit in $drop ? $removal : $edit}] }
        }

        # A dropped downsize leaves the cell's Vt reason in reasons.tsv,
        # since that row explains its Vt, not its size.
        set kept [balance_area [lmap edit $edits {expr {$edit in $drop ? [continue] : $edit}}]]
        set drop [lmap edit $edits {expr {$edit in $kept ? [continue] : $edit}}]
        set edits $kept
        lappend dropped {*}$drop
        foreach edit $drop {
            if {[lindex $edit 0] eq "remove_buffer"} {
                dict set ::reclaim::buffer_reasons [lindex $edit 1] [list marker "" "" ""]
            }
        }
        if {![llength $edits]} {
            note "$tag: pass [expr {$pass + 1}] would drop every edit"
            break
        }

        # The clean nets keep their wires when the pass resizes the dropped
        # cells back on this checkpoint and reroutes the promoted nets on
        # their own guides. A removal cannot be taken back there, so a pass
        # that drops one routes the round again from its base.
        if {"remove_buffer" in [lmap edit $drop {lindex $edit 0}]} {
            note "$tag: pass [expr {$pass + 1}] drops [llength $drop] edits at new markers and routes the round again from its base"
            set from $base
            set pass_edits $edits
        } else {
            note "$tag: pass [expr {$pass + 1}] takes back [llength $drop] edits at new markers on the round's checkpoint"
            set from $checkpoint
            set pass_edits [lmap edit $drop {
                lassign $edit kind name before after
                expr {$kind eq "resize" ? [list resize $name $after $before] : [list reroute $name]}
            }]
        }
    }
    set gone [llength [new_markers $markers $start_markers]]
    return [dict create checkpoint $checkpoint edits $edits dropped $dropped markers $markers new $new gone $gone \
        child $first compared $compared changed [lsort -unique $changed]]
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
# the Vt result's own list of pins. Otherwise a round could bring them back
# and still pass the start's floors. A pin still on that list keeps the
# start's figure where it was worse, because the floor is no worse than the
# start, and a held net's slew still moves by a few hundredths of a ps with
# the coupling to its rerouted neighbours (0.07 ps on the reduced tile's
# reset net, whose repair the revert round had dropped).
proc ::reclaim::rebased_start {start current} {
    set rebased $start
    dict for {scene data} $start {
        if {![dict exists $current $scene]} { continue }
        foreach kind {slew capacitance} {
            set before [dict create]
            foreach entry [dict get $data summary $kind] { dict set before [lindex $entry 0] [lindex $entry 3] }
            set entries {}
            foreach entry [dict get $current $scene summary $kind] {
                set pin [lindex $entry 0]
                if {![dict exists $before $pin]} { continue }
                lset entry 3 [expr {min([lindex $entry 3], [dict get $before $pin])}]
                lappend entries $entry
            }
            dict set rebased $scene summary $kind $entries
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

# One entry of summary.json's rounds. The child's result gives the held and
# compared figures, and the round's own dict the markers; a round that
# failed before either has them as null.
proc ::reclaim::record_round {tag edits start_count child routed failing kept} {
    variable rounds
    set entry [dict create tag $tag edits [llength $edits] held_nets "" protected_nets_compared "" \
        protected_nets_changed "" markers_start $start_count markers_new "" markers_gone "" \
        failing_checks $failing kept $kept]
    if {[dict size $child]} {
        dict set entry held_nets [dict get $child held]
        dict set entry protected_nets_compared [dict get $child protected_compared]
        dict set entry protected_nets_changed [llength [dict get $child protected_changed]]
    }
    if {[dict size $routed]} {
        dict set entry protected_nets_changed [llength [dict get $routed changed]]
        dict set entry markers_new [llength [dict get $routed new]]
        dict set entry markers_gone [dict get $routed gone]
    }
    lappend rounds $entry
}

proc ::reclaim::footprint_phase {first_batch work base current} {
    variable footprint_edits
    variable start_accept
    set baseline [rebased_start $start_accept $current]
    set batch $first_batch
    set started [clock milliseconds]
    set targets [repair_targets $current]
    variable screen_reference [main_slacks]
    variable screen_margin [setting wire_guard]
    try {
        set edits [screen_downsizes $batch [repair_reserved_nets $targets]]
        lappend edits {*}[repair_violations $batch $edits $targets]

        # Buffer and hold-cell removals are screened with the downsizes and
        # repair edits in place. A merged net's estimate is off by a share of
        # the delay it adds, so removals keep that share above the floor.
        set screen_margin [list [setting wire_guard] [setting loss_guard]]
        lappend edits {*}[screen_removals $batch $edits]
    } finally {
        set screen_margin 0.0
    }
    if {![llength $edits]} { return [list $base $current {}] }
    set tried [llength $edits]

    # Any failure of a child leaves the last accepted checkpoint as the result.
    if {[catch {read_markers $base $work start_drc} start_markers]} {
        note "footprint batch $batch: no markers for the checkpoint ($start_markers); keeping the last accepted checkpoint"
        settle_repair_tries {}
        set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
        return [list $base $current [list [list $batch footprint $tried 0 $seconds]]]
    }
    note "footprint batch $batch: [llength $start_markers] markers on the checkpoint ([rule_counts $start_markers])"
    set dropped 0
    set cone_held [dict create]
    for {set round 0} {$round < 2} {incr round} {
        set tag footprint${batch}_$round[expr {$dropped ? "_again" : ""}]
        set round_started [clock milliseconds]
        if {[catch {route_round $base $edits $work $tag $start_markers [dict keys $cone_held]} routed]} {
            note "$tag: reroute failed ($routed)"
            record_round $tag $edits [llength $start_markers] [reroute_result $work $tag] {} "" 0
            set kept [edits_clear_of_stops $edits [file join $work $tag.reroute.log]]
            if {!$dropped && [llength $kept] && [llength $kept] < [llength $edits]
                    && [round_fits [expr {[clock milliseconds] - $round_started}]]} {
                note "$tag: dropping [expr {[llength $edits] - [llength $kept]}] edits on the nets of pins that the router could not reach"
                set edits [balance_area $kept]
                set dropped 1
                incr round -1
                continue
            }
            note "$tag: keeping the last accepted checkpoint"
            break
        }
        set checkpoint [dict get $routed checkpoint]
        set edits [dict get $routed edits]
        set clean [expr {![llength [dict get $routed new]]}]
        set spefs [extract_checkpoint $checkpoint $work $tag]
        set result [accept_scenes $checkpoint $spefs $work $tag]
        set failures [judge $baseline $result 1]
        note "$tag: [llength $edits] edits, [llength [dict get $routed markers]] markers with [llength [dict get $routed new]] new and [dict get $routed gone] gone, [failure_count $failures] failing checks"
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
        if {[failure_count $failures] && $clean && !$round && $targets <= [setting mend_limit]} {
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
                    # A mend that costs more leakage than the round saves
                    # goes to the revert like a failed one.
                    if {![failure_count $mended_failures]} {
                        if {[catch {mending_balance $edits $mends} balance]} {
                            note "${tag}_mend: $balance"
                            set balance {1 0}
                        }
                        lassign $balance added saved
                        note [format "%s_mend: the steps add %.1f pW of leakage, the edits save %.1f pW" $tag $added $saved]
                        if {$added < $saved} {
                            set checkpoint $mended
                            set result $mended_result
                            set failures {}
                        } else {
                            note "${tag}_mend: mend failed on leakage"
                        }
                    }
                }
            }
        }
        set kept_round [expr {![failure_count $failures] && $clean}]
        record_round $tag $edits [llength $start_markers] [dict get $routed child] $routed [failure_count $failures] $kept_round
        if {$kept_round} {
            settle_repair_tries $edits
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
        set block [ord::get_db_block]
        set edited [dict create]
        foreach edit $edits {
            lassign $edit kind name
            if {$kind eq "promote"} { set name [net_driver [$block findNet $name]] }
            dict set edited $name 1
        }
        set drop [dict create]
        set added 0
        dict for {scene list} $failures {
            foreach failure $list {
                set cone [fanin_instances [lindex $failure 0]]
                set own 0
                foreach name $cone {
                    dict set drop $name $scene
                    if {[dict exists $edited $name]} { set own 1 }
                }

                # The router alone moved this endpoint, so the second round,
                # which starts from the same checkpoint, holds its cone.
                if {!$own && $clean} {
                    foreach name $cone {
                        foreach net [instance_nets [$block findInst $name]] {
                            if {![dict exists $cone_held $net]} { dict set cone_held $net 1; incr added }
                        }
                    }
                }
            }
        }
        if {$added} { note "$tag: $added nets of failing cones with no edit are held in the next round" }

        # A promoted net goes with its driver, or with the removal that
        # merged it. A removal whose merged net met a new marker is listed
        # for it.
        set marker_nets {}
        foreach marker [dict get $routed new] { lappend marker_nets {*}[lindex $marker 3] }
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
                    : [net_driver [$block findNet $name]]}]
                if {[dict exists $drop $owner] || !$clean} { continue }
                lappend kept $edit
            } elseif {$kind eq "remove_buffer" && ([dict exists $drop $name] || !$clean)} {
                set reason [expr {[lindex $edit 3] in $marker_nets ? "marker" : "acceptance"}]
                dict set ::reclaim::buffer_reasons $name [list $reason "" "" $scene]
            } elseif {![dict exists $drop $name] && $clean} {
                lappend kept $edit
            }
        }
        set kept [balance_area $kept]
        if {![llength $kept]} { break }
        if {[llength $kept] == [llength $edits] && !$added} {
            note "$tag: no edit lies in a failing cone and no cone is left to hold; keeping the last accepted checkpoint"
            break
        }

        # The revert round takes about as long as the first, so it starts
        # only if it can end within the budget.
        if {![round_fits [expr {[clock milliseconds] - $round_started}]]} {
            note "$tag: a second round would end past the time budget; keeping the last accepted checkpoint"
            break
        }
        set edits $kept
    }
    settle_repair_tries {}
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
            if {$check in {missing area}} { continue }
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
