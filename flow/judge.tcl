#!/usr/bin/env tclsh
# usage: judge.tcl run VARIANT [-config FILE] [-D NAME=VALUE ...] | collect VARIANT
#        judge.tcl bars BLOCK START RESULT [-noise_ps N] [-tns_noise_ps N] [-leakage gate|report]
#        judge.tcl noise REPLAY_TSV

package require json
package require json::write
package require sha256

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set config signoff/compute_tile.toml
set checks {slack electrical placement routing drc power equiv frozen}
set leakage_bar_pct 20.0
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set set_rc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

proc fail {text} {
    puts stderr "judge: error: $text"
    exit 2
}

proc read_json {path} {
    if {[catch {json::json2dict [read_text $path]} value]} { fail "$path does not parse: $value" }
    return $value
}

proc read_text {path} {
    if {![file exists $path]} { fail "missing file: $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc number {value what} {
    if {![string is double -strict $value]} { fail "$what is not a number: '$value'" }
    return $value
}

# scene session
# Filled in per scene and run in a throwaway openroad. Every figure is printed
# as a JUDGE line, and a missing line is an error on the reading side.
set scene_body {
proc read_parasitics {path} {
    # signoff writes '|' as the divider when the flat names hold slashes
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
    read_spef $path
    sta::set_path_divider /
}

read_db $odb
set block [ord::get_db_block]

# libraries
set used {}
foreach inst [$block getInsts] { dict incr used [$inst getMaster] }
set flavours {RVT}
set macros {}
dict for {master count} $used {
    if {[regexp {_ASAP7_75t_(SL|L|SRAM)$} [$master getName] -> tag]} {
        lappend flavours [dict get {L LVT SL SLVT SRAM SRAM} $tag]
    }
    if {[string match BLOCK* [$master getType]]} { lappend macros [$master getName] }
}
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour [lsort -unique $flavours] {
    foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $libdir/asap7sc7p5t_[format $part $flavour $corner]
    }
}
foreach macro [lsort -unique $macros] {
    if {![file exists $libdir/$macro.lib]} { error "no Liberty file for macro $macro" }
    read_liberty $libdir/$macro.lib
}

# masters
dict for {master count} $used {
    set signals 0
    foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
    set liberty [llength [get_lib_cells -quiet */[$master getName]]]
    puts "JUDGE master [$master getName] [$master getType] $signals [expr {$liberty > 0}] $count"
}

# parasitics and constraints
read_parasitics $spef
set ::clock_tree_built 1
foreach file $sdc { read_sdc $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# derates
# The SDC's own derates stand if they cover cell and net delays early and
# late by at least 5%. Partial or weaker ones stop the run, since adding ours
# on top would replace them.
write_sdc $sdc_out
set channel [open $sdc_out]
set lines [lsearch -all -inline [split [read $channel] \n] {set_timing_derate *}]
close $channel
set covered {}
foreach line $lines {
    set words [lrange [regexp -all -inline {\S+} $line] 1 end]
    set types [lsearch -all -inline $words {-*_delay}]
    if {[lsearch -regexp $words {^-(data|clock|rise|fall|cell_check)$}] >= 0} continue
    foreach side {early late} {
        set at [lsearch $words -$side]
        if {$at < 0 || $at + 2 != [llength $words]} continue
        set value [lindex $words end]
        if {($side eq "early" && $value > 0.95 + 1e-6) || ($side eq "late" && $value < 1.05 - 1e-6)} continue
        foreach type [expr {[llength $types] ? $types : {-cell_delay -net_delay}}] { lappend covered $type$side }
    }
}
if {[llength [lsort -unique $covered]] == 4} {
    puts "JUDGE derate sdc"
} elseif {![llength $lines]} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    puts "JUDGE derate judge"
} else {
    error "the SDC sets derates that do not cover cell and net delays by 5% early and late: [join $lines {; }]"
}

# Arrivals that the SDC asked for keep reduced wire models, so the parasitics
# are read again once it has been read, as signoff does.
read_parasitics $spef
# Unannotated drivers with no load (the tree's dummy loads) carry no delay.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "unannotated driver $name is neither a pin nor a port" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr loaded
    }
}
puts "JUDGE unannotated_loaded $loaded"

# figures
puts "JUDGE setup_wns_s [sta::worst_slack_cmd max]"
puts "JUDGE setup_tns_s [sta::total_negative_slack_cmd max]"
puts "JUDGE setup_violations [sta::endpoint_violation_count max]"
puts "JUDGE hold_wns_s [sta::worst_slack_cmd min]"
puts "JUDGE hold_violations [sta::endpoint_violation_count min]"
puts "JUDGE slew_violations [sta::max_slew_violation_count]"
puts "JUDGE capacitance_violations [sta::max_capacitance_violation_count]"
puts "JUDGE end"
}

set extract_body {
read_db $odb
dict for {layer ohms} $cuts {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut ne "NULL" && [$cut getResistance] == 0} { $cut setResistance $ohms }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
}

proc openroad_run {script log} {
    set start [clock milliseconds]
    if {[catch {exec openroad -no_splash -threads 4 -exit $script >& $log}]} {
        fail "openroad stopped on $script; see $log"
    }
    return [expr {([clock milliseconds] - $start) / 1000.0}]
}

# signoff run
proc run_signoff {variant config defines} {
    global checks
    set out build/judge/$variant
    set work build/judge/$variant.sta
    file mkdir $work
    set command [list signoff run $config -D variant=$variant {*}$defines --only [join $checks ,] --out $out -j 4]
    puts "judge: [join $command]"
    set log [open $work/signoff.log w]
    set start [clock seconds]
    write_text $work/signoff.start $start
    set pipe [open |[list {*}$command 2>@1] r]
    set last ""
    while {[gets $pipe line] >= 0} {
        puts $line
        puts $log $line
        if {[string trim $line] ne ""} { set last $line }
    }
    set status 0
    if {[catch {close $pipe} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} { fail "signoff did not finish: $message" }
        set status [lindex $code 2]
    }
    close $log
    write_text $work/signoff.seconds [expr {[clock seconds] - $start}]
    # FAIL is a verdict on the design and is read from the report. ERROR means
    # the configuration or the command could not be read at all.
    if {$status ni {0 1} || ![regexp {^SIGNOFF (PASS|OPEN|PARTIAL|FAIL) } $last]} {
        fail "signoff run $variant ended with status $status: $last"
    }
}

# report reading
proc item_of {report check name} {
    foreach item [dict get $report checks $check items] {
        if {[dict get $item name] eq $name} { return $item }
    }
    fail "signoff's $check check has no item $name"
}

proc misses {item} {
    set text [dict get $item text]
    if {[regexp {(\d+) of \d+ endpoints miss} $text -> count]} { return $count }
    if {[dict get $item status] eq "pass" && ![string match *miss* $text]} { return 0 }
    fail "unparsed slack item [dict get $item name]: $text"
}

proc pins_over {item} {
    if {[regexp {^(\d+) pins over} [dict get $item text] -> count]} { return $count }
    fail "unparsed electrical item [dict get $item name]: [dict get $item text]"
}

proc figure_of {report name} {
    if {![dict exists $report figures $name]} { fail "signoff's report has no figure $name" }
    return [number [dict get $report figures $name] "figure $name"]
}

proc role_of {corner} {
    foreach {role pattern} {slow {ss|slow|wc} typical {tt|typ|tc} fast {ff|fast|bc}} {
        if {[regexp -nocase "(^|\[^a-z\])($pattern)(\[^a-z\]|$)" $corner]} { return $role }
    }
    fail "corner $corner has no role"
}

# Rerun noise from a no-edit replay: the largest drop of setup WNS and TNS
# over the slow scenes, printed as options for bars. A gain counts as zero.
proc noise {path} {
    set lines [split [string trim [read_text $path]] \n]
    if {[lindex $lines 0] ne [join {scene setup_wns_start setup_wns_replay setup_tns_start setup_tns_replay worst_endpoint_loss} \t]} {
        fail "$path is not a replay table"
    }
    set wns 0.0
    set tns 0.0
    set slow 0
    foreach line [lrange $lines 1 end] {
        lassign [split $line \t] scene wns_start wns_replay tns_start tns_replay
        if {[role_of [lindex [split $scene _] end]] ne "slow"} { continue }
        incr slow
        set wns [expr {max($wns, [number $wns_start "$scene WNS"] - [number $wns_replay "$scene WNS"])}]
        set tns [expr {max($tns, [number $tns_start "$scene TNS"] - [number $tns_replay "$scene TNS"])}]
    }
    if {!$slow} { fail "$path has no slow scene" }
    puts [format "-noise_ps %.4f -tns_noise_ps %.4f" $wns $tns]
}

proc collect {variant} {
    global checks rcx_rules set_rc scene_body extract_body
    set out build/judge/$variant
    set work build/judge/$variant.sta
    file mkdir $work
    set report [read_json $out/report.json]

    # check states
    set states {}
    set seconds {}
    foreach check $checks {
        if {![dict exists $report checks $check]} { fail "signoff's report has no check $check" }
        set result [dict get $report checks $check]
        set errors {}
        set state [dict get $result status]
        foreach item [dict get $result items] {
            if {[dict get $item status] ne "error"} continue
            # A result that is the start itself has nothing to compare, and a
            # tool row says so. The databases are compared byte for byte in bars.
            if {$check eq "frozen" && [dict exists $item pending] && [string match "tool:*" [dict get $item pending]]
                && [string match "*frozen.start is the final layout itself*" [dict get $item text]]} {
                set state equal_to_start
                continue
            }
            lappend errors "[dict get $item name]: [dict get $item text]"
        }
        if {[llength $errors]} { fail "signoff's $check check could not run: [join $errors {; }]" }
        dict set states $check $state
        dict set seconds $check [dict get $result seconds]
    }

    # scenes
    set scenes {}
    foreach folder [lsort [glob -nocomplain -type d $out/timing/*/*]] {
        lappend scenes [list [file tail [file dirname $folder]] [file tail $folder]]
    }
    if {![llength $scenes]} { fail "signoff timed no scene in $out/timing" }
    set odb $out/layout/final.odb
    if {![file exists $odb]} { fail "missing file: $odb" }

    # The mode's SDC files are taken as signoff read them for that scene.
    set sdc_of {}
    foreach scene $scenes {
        lassign $scene mode corner
        set script $out/timing/$mode/$corner/sta.tcl
        if {![file exists $script] || ![regexp -line {^set ::so::sdc (\[list .*\])$} [read_text $script] -> files]} {
            fail "signoff's session for $mode/$corner names no SDC in $script"
        }
        dict set sdc_of $mode [subst $files]
    }

    # The fresh sessions read the constraints again, so they must be the ones
    # that signoff read. They are named by folder and file only, so that runs
    # from two checkouts compare by content.
    set started [number [read_text $work/signoff.start] "signoff start time"]
    set constraints {}
    foreach folder [lsort -unique [lmap file [concat {*}[dict values $sdc_of]] { file dirname $file }]] {
        foreach file [lsort [glob -nocomplain -type f $folder/*]] {
            if {[file mtime $file] >= $started} {
                fail "$file changed after signoff started reading the constraints; run the variant again"
            }
            set name [file tail $folder]/[file tail $file]
            if {[dict exists $constraints $name]} { fail "two constraint files are both named $name; the comparison needs them apart" }
            dict set constraints $name [sha2::sha256 -hex -file $file]
        }
    }

    # parasitics
    set notes {}
    set spef_of {}
    foreach corner [lsort -unique [lmap scene $scenes { lindex $scene 1 }]] {
        set spef [file normalize $out/parasitics/$corner.spef]
        if {![file exists $spef]} {
            lappend notes "signoff left no SPEF for $corner, so it was extracted here with OpenRCX"
            set spef [file normalize $work/$corner.spef]
            set cuts {}
            foreach line [split [read_text $set_rc] \n] {
                if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
                    dict set cuts $layer [expr {$kohms * 1000.0}]
                }
            }
            write_text $work/extract_$corner.tcl [join [list [list set odb [file normalize $odb]] [list set rules $rcx_rules] \
                [list set spef $spef] [list set cuts $cuts] $extract_body] \n]
            openroad_run $work/extract_$corner.tcl $work/extract_$corner.log
            if {![file exists $spef]} { fail "extraction for $corner wrote no SPEF; see $work/extract_$corner.log" }
        }
        dict set spef_of $corner $spef
    }

    # fresh timing per scene
    set figures {}
    set masters {}
    foreach scene $scenes {
        lassign $scene mode corner
        set label ${mode}_$corner
        set script $work/$label.tcl
        write_text $script [join [list [list set odb [file normalize $odb]] [list set corner $corner] \
            [list set spef [dict get $spef_of $corner]] [list set sdc [dict get $sdc_of $mode]] \
            [list set sdc_out [file normalize $work/$label.sdc]] $scene_body] \n]
        set elapsed [openroad_run $script $work/$label.log]
        set text [read_text $work/$label.log]
        if {![string match "*JUDGE end*" $text]} { fail "scene $label did not finish; see $work/$label.log" }
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            fail "scene $label printed no parasitic annotation; see $work/$label.log"
        }
        set fresh [dict create seconds $elapsed unannotated $unannotated partially_unannotated $partial]
        foreach line [split $text \n] {
            if {[regexp {^JUDGE master (\S+) (\S+) (\d+) (\d) (\d+)$} $line -> name type signals liberty count]} {
                dict set masters $name [dict create type $type signals $signals liberty $liberty count $count]
            } elseif {[regexp {^JUDGE (\w+) (\S+)$} $line -> key value] && $key ni {end master}} {
                dict set fresh $key $value
            }
        }
        foreach key {derate unannotated_loaded setup_wns_s setup_tns_s setup_violations hold_wns_s hold_violations slew_violations capacitance_violations} {
            if {![dict exists $fresh $key]} { fail "scene $label printed no $key; see $work/$label.log" }
        }
        if {[dict get $fresh unannotated_loaded] > 0} {
            fail "scene $label: [dict get $fresh unannotated_loaded] loaded drivers have no parasitics in the SPEF; see $work/$label.log"
        }

        # signoff's view of the same scene
        set signoff_wns [expr {[figure_of $report setup_slack_${mode}_${corner}_ns] * 1000.0}]
        set hold [misses [item_of $report slack hold/$mode/$corner]]
        foreach item [dict get $report checks slack items] {
            if {[dict get $item name] in [lmap kind {output_hold removal gating_hold} { string cat $kind/$mode/$corner }]} {
                incr hold [misses $item]
            }
        }
        set fresh_wns [expr {[number [dict get $fresh setup_wns_s] "$label WNS"] * 1e12}]
        if {abs($fresh_wns - $signoff_wns) > 1.0} {
            fail "$variant $label: the fresh setup WNS [format %.1f $fresh_wns] ps differs from signoff's [format %.1f $signoff_wns] ps"
        }
        dict set figures $label [dict create mode $mode corner $corner role [role_of $corner] \
            setup_wns_ps $fresh_wns \
            setup_tns_ps [expr {[number [dict get $fresh setup_tns_s] "$label TNS"] * 1e12}] \
            signoff_setup_wns_ps $signoff_wns hold_violations $hold \
            slew_violations [pins_over [item_of $report electrical slew/$mode/$corner]] \
            capacitance_violations [pins_over [item_of $report electrical capacitance/$mode/$corner]] \
            fresh $fresh]
    }

    # leakage by class
    set power_item [item_of $report power total]
    if {![regexp {corner (\S+)} [dict get $power_item text] -> power_corner] || [role_of $power_corner] ne "fast"} {
        fail "signoff's power was not taken at the fast corner: [dict get $power_item text]"
    }
    set table $out/power/instances.tsv
    if {![file exists $table]} { fail "missing file: $table" }
    set channel [open $table]
    set rows [lrange [split [string trimright [read $channel] \n] \n] 1 end]
    close $channel
    set leakage [dict create logic_uw 0.0 macro_uw 0.0 physical {} logic_cells 0 macro_cells 0]
    foreach row $rows {
        set fields [split $row \t]
        if {[llength $fields] != 6} { fail "unparsed line of $table: $row" }
        lassign $fields instance cell
        set watts [number [lindex $fields 4] "leakage of $instance"]
        if {![dict exists $masters $cell]} { fail "$table names a cell that the database lacks: $cell" }
        set master [dict get $masters $cell]
        if {[string match BLOCK* [dict get $master type]]} {
            dict set leakage macro_uw [expr {[dict get $leakage macro_uw] + $watts * 1e6}]
            dict incr leakage macro_cells
        } elseif {[dict get $master signals] == 0} {
            set type [dict get $master type]
            if {![dict exists $leakage physical $type]} { dict set leakage physical $type {cells 0 modelled 0 uw 0.0} }
            dict with leakage physical $type {
                incr cells
                incr modelled [dict get $master liberty]
                set uw [expr {$uw + $watts * 1e6}]
            }
        } elseif {![dict get $master liberty]} {
            fail "logic cell $instance ($cell) has no Liberty view at the fast corner"
        } else {
            dict set leakage logic_uw [expr {[dict get $leakage logic_uw] + $watts * 1e6}]
            dict incr leakage logic_cells
        }
    }
    set placed 0
    dict for {name master} $masters { incr placed [dict get $master count] }
    if {[llength $rows] != $placed} { fail "$table has [llength $rows] instances and the database $placed" }

    # summary
    set summary [dict create variant $variant verdict [dict get $report verdict] states $states seconds $seconds \
        signoff_seconds [number [read_text $work/signoff.seconds] "signoff wall time"] scenes $figures leakage $leakage \
        power_corner $power_corner cell_area_um2 [figure_of $report cell_area_um2] \
        drc_violations [figure_of $report drc_violations] drc_stock_markers [figure_of $report drc_stock_markers] \
        router_violations [figure_of $report router_violations] notes $notes constraints $constraints \
        signoff_version [dict get $report version]]
    write_text $work/summary.txt $summary
    puts "judge: $variant collected, [llength $scenes] scenes"
}

# bars
proc ps {value} { format %.1f $value }

proc verdict {ok} { expr {$ok ? "PASS" : "FAIL"} }

proc row {name before after target verdict} {
    upvar 1 rows rows failed failed
    lappend rows [list $name $before $after $target $verdict]
    if {[string match FAIL* $verdict]} { set failed 1 }
}

proc bars {block start_variant result_variant noise tns_noise leakage_gate} {
    global leakage_bar_pct
    set sides {}
    foreach {side variant} [list start $start_variant result $result_variant] {
        set path build/judge/$variant.sta/summary.txt
        if {![file exists $path]} { fail "missing file: $path (run the variant first)" }
        dict set sides $side [read_text $path]
    }
    set start [dict get $sides start]
    set result [dict get $sides result]
    foreach key {constraints signoff_version} {
        foreach side {start result} {
            if {![dict exists $sides $side $key]} { fail "the $side summary has no $key; run it again" }
        }
        if {[dict get $start $key] ne [dict get $result $key]} {
            fail "$start_variant and $result_variant were judged with different $key; run both again"
        }
    }
    set rows {}
    set failed 0
    set disagreements {}

    # leakage
    set before [dict get $start leakage logic_uw]
    set after [dict get $result leakage logic_uw]
    if {$before <= 0} { fail "the start's standard-cell leakage is not positive ($before uW)" }
    set saved [expr {100.0 * ($before - $after) / $before}]
    # The leakage bar is the full tile's; on the reduced tile it is shown
    # with its verdict but does not fail the table.
    set leakage_verdict "[verdict [expr {$saved >= $leakage_bar_pct}]] ([format %.1f $saved]%)"
    set leakage_target "at least ${leakage_bar_pct}% below start"
    if {!$leakage_gate} {
        set leakage_verdict "reported, $leakage_verdict"
        append leakage_target " (full-size bar)"
    }
    row "Standard-cell leakage, [dict get $result power_corner] (uW)" [format %.3f $before] [format %.3f $after] \
        $leakage_target $leakage_verdict
    foreach side {start result} {
        set modelled {}
        set unmodelled {}
        dict for {type entry} [dict get $sides $side leakage physical] {
            set cells [dict get $entry cells]
            if {[dict get $entry modelled] < $cells} {
                lappend unmodelled "$type [expr {$cells - [dict get $entry modelled]}]"
            } else {
                lappend modelled "$type [format %.3f [dict get $entry uw]] uW"
            }
        }
        if {[llength $unmodelled]} { lappend modelled "no Liberty: [join $unmodelled {, }]" }
        dict set physical $side [join $modelled "; "]
    }
    row "Physical cells (tap, fill, decap), apart" [dict get $physical start] [dict get $physical result] "not counted" "-"
    row "Macros, left out" {*}[lmap side {start result} {
        format "%d cells, %.3f uW" [dict get $sides $side leakage macro_cells] [dict get $sides $side leakage macro_uw]
    }] "not counted" "-"

    # setup at the slow corner
    dict for {label scene} [dict get $result scenes] {
        if {![dict exists $start scenes $label]} { fail "the start has no scene $label" }
        set was [dict get $start scenes $label]
        if {[dict get $scene role] ne "slow"} continue
        foreach {key name allowance} [list setup_wns_ps "Setup WNS" $noise setup_tns_ps "Setup TNS" $tns_noise] {
            set before [dict get $was $key]
            set after [dict get $scene $key]
            row "$name, $label (ps)" [ps $before] [ps $after] "no worse than start less $allowance ps" \
                [verdict [expr {$after >= $before - $allowance - 1e-6}]]
        }
    }

    # hold, slew and capacitance everywhere
    dict for {label scene} [dict get $result scenes] {
        set was [dict get $start scenes $label]
        foreach {key name} {hold_violations "Hold violations" slew_violations "Max slew violations"
                            capacitance_violations "Max capacitance violations"} {
            row "$name, $label" [dict get $was $key] [dict get $scene $key] "0" [verdict [expr {[dict get $scene $key] == 0}]]
        }
    }

    # area, DRC, legality, equivalence, frozen
    set before [dict get $start cell_area_um2]
    set after [dict get $result cell_area_um2]
    row "Standard-cell area (um2)" [format %.3f $before] [format %.3f $after] "not larger" [verdict [expr {$after <= $before + 1e-6}]]
    # A marker count stands only if its check found nothing else wrong, such
    # as a GDS that is not the database's.
    foreach {key check name} {drc_violations drc "DRC markers beyond stock rules" router_violations routing "Router checker markers"} {
        set cells {}
        foreach side {start result} {
            set state [dict get $sides $side states $check]
            lappend cells "[dict get $sides $side $key][expr {$state eq "pass" ? "" : " ($check check: $state)"}]"
        }
        row $name {*}$cells "no more than start, check passed" \
            [verdict [expr {[dict get $result $key] <= [dict get $start $key] && [dict get $result states $check] eq "pass"}]]
    }
    row "DRC markers in stock rules (not judged)" [dict get $start drc_stock_markers] [dict get $result drc_stock_markers] "-" "-"
    foreach {check name} {placement "Legal placement" equiv "Logic equal to synthesis"} {
        row $name [dict get $start states $check] [dict get $result states $check] "pass" \
            [verdict [expr {[dict get $result states $check] eq "pass"}]]
    }
    set frozen [dict get $result states frozen]
    if {$frozen eq "n/a"} { fail "the result variant $result_variant freezes nothing" }
    if {$frozen eq "equal_to_start"} {
        set pair [list build/judge/$start_variant/layout/final.odb build/judge/$result_variant/layout/final.odb]
        if {[catch {exec cmp -s {*}$pair}]} { fail "signoff found the result equal to its start, but [join $pair { and }] differ" }
        set frozen "pass (byte-equal to start)"
    }
    row "Frozen logic, ports, pins, outline" [dict get $start states frozen] $frozen "pass" \
        [verdict [string match pass* $frozen]]

    # cross-checks against signoff
    foreach {side variant} [list start $start_variant result $result_variant] {
        dict for {label scene} [dict get $sides $side scenes] {
            set fresh [dict get $scene fresh]
            foreach key {hold_violations slew_violations capacitance_violations} {
                if {[dict get $fresh $key] != [dict get $scene $key]} {
                    lappend disagreements "$variant $label: $key is [dict get $scene $key] in signoff and [dict get $fresh $key] in the fresh session"
                }
            }
        }
        foreach note [dict get $sides $side notes] { lappend disagreements "$variant: $note" }
    }

    # table
    set header [list Bar "Start ($start_variant)" "Result ($result_variant)" Target Verdict]
    set widths {}
    foreach column {0 1 2 3 4} {
        set width [string length [lindex $header $column]]
        foreach entry $rows { set width [expr {max($width, [string length [lindex $entry $column]])}] }
        lappend widths $width
    }
    set lines {}
    foreach entry [list $header [lmap width $widths { string repeat - $width }] {*}$rows] {
        set cells {}
        foreach value $entry width $widths { lappend cells [format %-*s $width $value] }
        lappend lines "| [join $cells { | }] |"
    }
    set markdown "# $block bars\n\n[join $lines \n]\n"
    append markdown "\nSetup WNS and TNS come from a fresh OpenSTA session per scene on signoff's SPEF;"
    append markdown " the other figures come from signoff's report.\n"
    if {[llength $disagreements]} {
        append markdown "\n## Disagreements\n\n"
        foreach note $disagreements { append markdown "- $note\n" }
    }
    append markdown "\n## Signoff checks\n\nEach cell gives the check's state and its time in seconds.\n\n"
    append markdown "| Check | $start_variant | $result_variant |\n| --- | --- | --- |\n"
    foreach check [dict keys [dict get $start seconds]] {
        set cells {}
        foreach side {start result} {
            lappend cells "[dict get $sides $side states $check], [dict get $sides $side seconds $check] s"
        }
        append markdown "| $check | [join $cells { | }] |\n"
    }
    append markdown "| whole run (wall) | [dict get $start signoff_seconds] s | [dict get $result signoff_seconds] s |\n"
    set cells {}
    foreach side {start result} {
        set total 0.0
        dict for {label scene} [dict get $sides $side scenes] { set total [expr {$total + [dict get $scene fresh seconds]}] }
        lappend cells "[format %.0f $total] s"
    }
    append markdown "| fresh OpenSTA, all scenes | [join $cells { | }] |\n"

    file mkdir build/judge/$block
    write_text build/judge/$block/bars.md $markdown
    set objects [lmap entry $rows {
        json::write object bar [json::write string [lindex $entry 0]] start [json::write string [lindex $entry 1]] \
            result [json::write string [lindex $entry 2]] target [json::write string [lindex $entry 3]] \
            verdict [json::write string [lindex $entry 4]]
    }]
    write_text build/judge/$block/bars.json [json::write object block [json::write string $block] \
        start [json::write string $start_variant] result [json::write string $result_variant] \
        passed [expr {$failed ? "false" : "true"}] bars [json::write array {*}$objects] \
        disagreements [json::write array {*}[lmap note $disagreements { json::write string $note }]]]\n
    puts $markdown
    puts "judge: [expr {$failed ? "BARS FAIL" : "BARS PASS"}] $block, table in build/judge/$block/bars.md"
    return $failed
}

# command line
# An unexpected Tcl error must not exit with 1, which means a failed bar.
if {[catch {
    set command [lindex $argv 0]
    switch -- $command {
        run {
            set variant [lindex $argv 1]
            if {$variant eq "" || [string match -* $variant]} { fail "run needs a variant" }
            set defines {}
            foreach {flag value} [lrange $argv 2 end] {
                switch -- $flag {
                    -config { set config $value }
                    -D { lappend defines -D $value }
                    default { fail "run takes -config FILE and -D NAME=VALUE, not $flag" }
                }
            }
            run_signoff $variant $config $defines
            collect $variant
        }
        collect {
            collect [lindex $argv 1]
        }
        bars {
            lassign $argv - block start result
            if {$result eq ""} { fail "bars needs BLOCK START RESULT" }
            set options [dict merge {-noise_ps 0 -tns_noise_ps 0 -leakage gate} [lrange $argv 4 end]]
            if {[dict get $options -leakage] ni {gate report}} { fail "-leakage takes gate or report" }
            exit [bars $block $start $result [number [dict get $options -noise_ps] -noise_ps] [number [dict get $options -tns_noise_ps] -tns_noise_ps] \
                [expr {[dict get $options -leakage] eq "gate"}]]
        }
        noise {
            if {[llength $argv] != 2} { fail "noise needs REPLAY_TSV" }
            noise [lindex $argv 1]
        }
        default {
            fail "usage: judge.tcl run VARIANT \[-config FILE\] \[-D NAME=VALUE ...\] | collect VARIANT | bars BLOCK START RESULT \[-noise_ps N\] \[-tns_noise_ps N\] | noise REPLAY_TSV"
        }
    }
} message]} {
    fail "internal error: $message"
}
