#!/usr/bin/env tclsh
# Draws faults into the fault table (usage: tclsh tests/faults/draw.tcl [-dry] COUNT)

set root [file normalize [file join [file dirname [info script]] .. ..]]
set table_path [file join $root tests faults table.tsv]
set header [list id file line operator replacement check state]

# targets: file, procedures (or * for every line), check, group
set targets {
    {reclaim/floors.tcl {setup_floor hold_floor scene_failures} unit/floors package}
    {reclaim/vt.tcl {screen_endpoint screen_all} unit package}
    {reclaim/accept.tcl {judge} unit package}
    {reclaim/changes.tcl {fingerprint} unit/fingerprint package}
    {reclaim/changes.tcl {replay::reclaim_fingerprint replay::check_fingerprint} unit/replay package}
    {reclaim/protect.tcl {protect protection protect_net net_is_protected find_protected
        find_synchronizers clocks_asynchronous clock_source driver_through_buffers
        find_reset_synchronizers reaches_port_combinationally} unit package}
    {reclaim/protect.tcl {is_buffer_master} unit/buffers package}
    {reclaim/settings.tcl * unit/settings settings}
    {reclaim/footprint.tcl {new_markers} unit/markers footprint}
    {tests/cases/compute_tile/sdc/func.sdc * signoff-sdc constraints}
    {tests/cases/compute_tile/sdc/div.sdc * signoff-sdc constraints}
    {tests/cases/compute_tile/sdc/common.tcl * signoff-sdc constraints}
    {tests/cases/compute_tile/sdc/budget.tcl * signoff-sdc constraints}
}

set operators {
    relational_flip boundary_shift min_max_swap constant_scaled constant_zeroed
    condition_negated exit_dropped index_shifted command_dropped
}

# Park-Miller generator, so that a draw is the same on every Tcl
set base_seed 20011

proc next_random {} {
    global random_state
    set random_state [expr {($random_state * 48271) % 2147483647}]
    return $random_state
}

proc pick {items} {
    return [lindex $items [expr {[next_random] % [llength $items]}]]
}

proc read_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

# Tcl text scanning

proc matching_close {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        set char [string index $text $index]
        if {$char eq "\\"} { incr index; continue }
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} { return $index }
        }
    }
    return -1
}

# End (exclusive) of the Tcl word that starts at start.
proc word_end {text start} {
    set length [string length $text]
    set first [string index $text $start]
    if {$first eq "\{"} {
        set close [matching_close $text $start]
        return [expr {$close < 0 ? -1 : $close + 1}]
    }
    set depth 0
    set quoted [expr {$first eq "\""}]
    for {set index [expr {$start + $quoted}]} {$index < $length} {incr index} {
        set char [string index $text $index]
        if {$char eq "\\"} { incr index; continue }
        if {$char eq "\["} { incr depth; continue }
        if {$char eq "\]"} {
            if {$depth == 0} { return $index }
            incr depth -1
            continue
        }
        if {$depth > 0} { continue }
        if {$quoted && $char eq "\""} { return [expr {$index + 1}] }
        if {!$quoted && [string is space $char]} { return $index }
        if {!$quoted && $char in {; \}}} { return $index }
    }
    return [expr {$quoted ? -1 : $length}]
}

# Spans {first last} of the braced conditions of if, elseif and while.
proc condition_spans {text} {
    set spans {}
    foreach match [regexp -all -inline -indices {(?:^|[\s\}])(?:if|elseif|while)\s+\{} $text] {
        set open [lindex $match 1]
        set close [matching_close $text $open]
        if {$close > $open + 1} { lappend spans [list [expr {$open + 1}] [expr {$close - 1}]] }
    }
    return $spans
}

# Spans of every expression: conditions and braced expr arguments.
proc expression_spans {text} {
    set spans [condition_spans $text]
    foreach match [regexp -all -inline -indices {\mexpr\s+\{} $text] {
        set open [lindex $match 1]
        set close [matching_close $text $open]
        if {$close > $open + 1} { lappend spans [list [expr {$open + 1}] [expr {$close - 1}]] }
    }
    return $spans
}

proc inside {position spans} {
    foreach span $spans {
        lassign $span first last
        if {$position >= $first && $position <= $last} { return 1 }
    }
    return 0
}

proc splice {text first last new} {
    return "[string range $text 0 [expr {$first - 1}]]$new[string range $text [expr {$last + 1}] end]"
}

# operators: each returns the lines that it can make of one line

proc relational_sites {text table} {
    set spans [expression_spans $text]
    set results {}
    foreach match [regexp -all -inline -indices {<=|>=|==|!=|<|>|\m(?:eq|ne|in|ni)\M} $text] {
        lassign $match first last
        if {![inside $first $spans]} { continue }
        set before [string index $text [expr {$first - 1}]]
        set after [string index $text [expr {$last + 1}]]
        if {$before in {< > - =} || $after in {< > =}} { continue }
        set token [string range $text $first $last]
        if {![dict exists $table $token]} { continue }
        lappend results [splice $text $first $last [dict get $table $token]]
    }
    return $results
}

proc op_relational_flip {text group} {
    return [relational_sites $text {< > > < <= >= >= <= == != != == eq ne ne eq in ni ni in}]
}

proc op_boundary_shift {text group} {
    return [relational_sites $text {< <= <= < > >= >= >}]
}

proc op_min_max_swap {text group} {
    set results {}
    set spans [expression_spans $text]
    foreach match [regexp -all -inline -indices {\m(?:min|max)\(} $text] {
        lassign $match first last
        if {![inside $first $spans]} { continue }
        set name [string range $text $first [expr {$first + 2}]]
        lappend results [splice $text $first [expr {$first + 2}] [expr {$name eq "min" ? "max" : "min"}]]
    }
    set swaps {-min -max -max -min -early -late -late -early -setup -hold -hold -setup}
    foreach match [regexp -all -inline -indices {(?:^|\s)-(?:min|max|early|late|setup|hold)(?=\s|$)} $text] {
        lassign $match first last
        if {[string is space [string index $text $first]]} { incr first }
        set option [string range $text $first $last]
        lappend results [splice $text $first $last [dict get $swaps $option]]
    }
    return $results
}

# Literal numbers, as {first last}, that are no part of a name, an index
# expression such as end-1 or a list index.
proc number_sites {text} {
    set indices [lmap site [index_sites $text] {lindex $site 0}]
    set sites {}
    foreach match [regexp -all -inline -indices {[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $text] {
        lassign $match first last
        set before [string index $text [expr {$first - 1}]]
        set after [string index $text [expr {$last + 1}]]
        if {[regexp {[\w.$%:]} $before] || [regexp {[\w.]} $after]} { continue }
        if {$before eq "-" && [regexp {[\w)\]]} [string index $text [expr {$first - 2}]]]} { continue }
        if {$before eq "#" || $first in $indices} { continue }
        lappend sites [list $first $last]
    }
    return $sites
}

proc scaled {literal} {
    if {[regexp {^([0-9.]+)([eE].*)$} $literal -> mantissa exponent]} {
        return "[scaled $mantissa]$exponent"
    }
    if {[regexp {^[0-9]+$} $literal]} { return [expr {2 * $literal}] }
    set places [string length [lindex [split $literal .] 1]]
    return [format %.${places}f [expr {2.0 * $literal}]]
}

proc op_constant_scaled {text group} {
    set results {}
    foreach site [number_sites $text] {
        lassign $site first last
        set literal [string range $text $first $last]
        if {$literal == 0} { continue }
        lappend results [splice $text $first $last [scaled $literal]]
    }
    return $results
}

proc op_constant_zeroed {text group} {
    set results {}
    foreach site [number_sites $text] {
        lassign $site first last
        set literal [string range $text $first $last]
        if {$literal == 0} { continue }
        lappend results [splice $text $first $last [expr {[string first . $literal] >= 0 ? "0.0" : "0"}]]
    }
    return $results
}

proc op_condition_negated {text group} {
    set results {}
    foreach span [condition_spans $text] {
        lassign $span first last
        lappend results [splice $text $first $last "!([string range $text $first $last])"]
    }
    return $results
}

# A continue, break or return, removed with its arguments.
proc op_exit_dropped {text group} {
    set results {}
    foreach {whole word} [regexp -all -inline -indices {(?:^\s*|\{\s*|;\s*)(continue|break|return)\M} $text] {
        lassign $word first last
        set end [expr {$last + 1}]
        while {$end < [string length $text]} {
            set char [string index $text $end]
            if {$char in {; \}}} { break }
            if {[string is space $char]} { incr end; continue }
            set end [word_end $text $end]
            if {$end < 0} { break }
        }
        if {$end < 0} { continue }
        set prefix [string trimright [string range $text 0 [expr {$first - 1}]]]
        set suffix [string trimleft [string range $text $end end]]
        if {[string index $prefix end] eq ";"} { set prefix [string range $prefix 0 end-1] }
        if {[string trim $prefix] eq "" && [string trim $suffix] eq ""} {
            lappend results ""
        } elseif {[string index $prefix end] eq "\{" && [string index $suffix 0] eq "\}"} {
            lappend results "$prefix$suffix"
        } else {
            lappend results "$prefix $suffix"
        }
    }
    return $results
}

# Literal list indices of lindex and lrange, as {first last value}.
proc index_sites {text} {
    set sites {}
    foreach match [regexp -all -inline -indices {\m(?:lindex|lrange)\s+} $text] {
        set start [expr {[lindex $match 1] + 1}]
        set end [word_end $text $start]
        if {$end < 0} { continue }
        if {![regexp -start $end -indices {\A\s+(\d+|end(?:-\d+)?)(?=[\s\]]|$)} $text -> index]} { continue }
        lassign $index first last
        lappend sites [list $first $last [string range $text $first $last]]
    }
    return $sites
}

proc op_index_shifted {text group} {
    set results {}
    foreach site [index_sites $text] {
        lassign $site first last value
        if {[string is integer -strict $value]} {
            set shifted [expr {$value + 1}]
        } elseif {$value eq "end"} {
            set shifted end-1
        } else {
            set shifted "end-[expr {[string range $value 4 end] + 1}]"
        }
        lappend results [splice $text $first $last $shifted]
    }
    return $results
}

# Constraint files only, and only commands at the top level of the file. A
# variable that the constraints read, or a sourced file, is left in place,
# because the SDC would no longer read without it.
proc op_command_dropped {text group {top_level 0}} {
    global constraint_text
    if {$group ne "constraints" || !$top_level || ![info complete $text]} { return {} }
    regexp {^\s*(\S+)\s*(\S*)} $text -> command name
    if {$command eq "source"} { return {} }
    if {$command eq "set" && [regexp "\\\$\[\x7b\]?$name\\M" $constraint_text]} { return {} }
    return [list ""]
}

# candidate lines of one target

proc procedure_ranges {lines} {
    set ranges {}
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {^proc\s+(\S+)} $line -> name]} { continue }
        set buffer $line
        set last $index
        while {![info complete $buffer] && $last + 1 < $count} {
            incr last
            append buffer "\n" [lindex $lines $last]
        }
        regsub {^::} $name {} name
        regsub {^reclaim::} $name {} name
        lappend ranges $name [expr {$index + 1}] [expr {$last - 1}]
        set index $last
    }
    return $ranges
}

# Whether each line starts a command at the top level of the file.
proc top_level_flags {lines} {
    set flags {}
    set buffer ""
    foreach line $lines {
        lappend flags [info complete $buffer]
        if {[info complete $buffer]} { set buffer "" }
        append buffer $line "\n"
    }
    return $flags
}

proc candidate_lines {target} {
    global root operators
    lassign $target file procedures check group
    set path [file join $root $file]
    if {![file exists $path]} { error "draw: target $file is missing" }
    set lines [read_lines $path]
    set top [top_level_flags $lines]
    set chosen {}
    if {$procedures eq "*"} {
        for {set index 0} {$index < [llength $lines]} {incr index} { lappend chosen $index }
    } else {
        set ranges [procedure_ranges $lines]
        foreach procedure $procedures {
            set found 0
            foreach {name first last} $ranges {
                if {$name ne $procedure} { continue }
                set found 1
                for {set index $first} {$index <= $last} {incr index} { lappend chosen $index }
            }
            if {!$found} { error "draw: $file has no procedure $procedure" }
        }
    }

    # Every occurrence of a line counts, since a row names its line by text.
    set occurrences [dict create]
    foreach line $lines { dict incr occurrences [string trim $line] }

    set candidates {}
    foreach index $chosen {
        set line [lindex $lines $index]
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#" || [string first "\t" $line] >= 0} { continue }
        if {[dict get $occurrences $trimmed] != 1} { continue }
        set faults [dict create]
        foreach operator $operators {
            if {$operator eq "command_dropped"} {
                set made [op_command_dropped $line $group [lindex $top $index]]
            } else {
                set made [op_$operator $line $group]
            }
            foreach replacement [lsort -unique $made] {
                if {[string trim $replacement] eq $trimmed} { continue }
                set mutated [lreplace $lines $index $index $replacement]
                if {![info complete [join $mutated "\n"]]} { continue }
                dict lappend faults $operator $replacement
            }
        }
        if {[dict size $faults]} {
            lappend candidates [dict create file $file line $line check $check group $group faults $faults]
        }
    }
    return $candidates
}

# Whether every mode still reads its constraints on the reduced start with
# the fault planted, each mode in a fresh OpenROAD.
proc constraints_build {file line replacement} {
    global root targets env
    set scratch [file join $root build faults draw]
    file delete -force $scratch
    file mkdir $scratch
    set modes {}
    foreach target $targets {
        if {[lindex $target 3] ne "constraints"} { continue }
        set name [lindex $target 0]
        set lines [read_lines [file join $root $name]]
        if {$name eq $file} {
            set index [lsearch -exact [lmap text $lines {string trim $text}] [string trim $line]]
            set lines [lreplace $lines $index $index $replacement]
        }
        set channel [open [file join $scratch [file tail $name]] w]
        puts $channel [join $lines "\n"]
        close $channel
        if {[file extension $name] eq ".sdc"} { lappend modes [file join $scratch [file tail $name]] }
    }

    set start [file join $root build stock compute_tile_reduced results asap7 compute_tile_reduced base 6_final.odb]
    if {![file exists $start]} { error "draw: cannot tell whether a constraints fault builds without $start" }
    set lib_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
    set libraries [list [file join $lib_dir fakeram7_256x32.lib]]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} { lappend libraries [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz] }
        lappend libraries [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
        lappend libraries [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    }
    foreach mode $modes {
        set script [file join $scratch read.tcl]
        set channel [open $script w]
        puts $channel [list read_db $start]
        foreach path $libraries { puts $channel [list read_liberty $path] }
        puts $channel [list read_sdc $mode]
        puts $channel {puts "constraints read"}
        close $channel
        catch {exec openroad -no_init -no_splash -exit $script 2>@1} output
        if {![regexp -line {^constraints read$} $output]} { return 0 }
    }
    return 1
}

# the table

proc read_table {path} {
    global header
    if {![file exists $path]} { return {} }
    set lines [read_lines $path]
    if {[split [lindex $lines 0] "\t"] ne $header} { error "draw: $path has no header line" }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header]} { error "draw: row of [llength $fields] fields in $path: $line" }
        lappend rows $fields
    }
    return $rows
}

# main

set dry 0
if {[lindex $argv 0] eq "-dry"} {
    set dry 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 1 || ![string is integer -strict [lindex $argv 0]] || [lindex $argv 0] < 1} {
    puts stderr "usage: tclsh tests/faults/draw.tcl \[-dry\] COUNT"
    exit 2
}
set count [lindex $argv 0]

set rows [read_table $table_path]
set taken [dict create]
set groups_present [dict create]
set next_id 1
foreach row $rows {
    lassign $row id file line
    dict set taken [list $file [string trim $line]] 1
    if {[regexp {^f0*([0-9]+)$} $id -> number] && $number >= $next_id} { set next_id [expr {$number + 1}] }
    foreach target $targets {
        if {[lindex $target 0] eq $file} { dict set groups_present [lindex $target 3] 1 }
    }
}

# Each draw starts from the number of rows already drawn, so a later draw
# continues the sequence instead of repeating the first.
set random_state [expr {($base_seed + 7919 * [llength $rows]) % 2147483647}]
for {set index 0} {$index < 5} {incr index} { next_random }

set constraint_text ""
foreach target $targets {
    if {[lindex $target 3] eq "constraints"} {
        append constraint_text [join [read_lines [file join $root [lindex $target 0]]] "\n"] "\n"
    }
}

set pool [dict create constraints {} settings {} package {} footprint {}]
foreach target $targets {
    foreach candidate [candidate_lines $target] {
        if {[dict exists $taken [list [dict get $candidate file] [string trim [dict get $candidate line]]]]} { continue }
        dict lappend pool [lindex $target 3] $candidate
    }
}

set order {}
foreach group {constraints settings footprint} {
    if {![dict exists $groups_present $group]} { lappend order $group }
}
while {[llength $order] < $count} { lappend order any }
set order [lrange $order 0 [expr {$count - 1}]]

set drawn {}
foreach group $order {
    set choices [expr {$group eq "any"
        ? [concat [dict get $pool constraints] [dict get $pool settings] [dict get $pool package] [dict get $pool footprint]]
        : [dict get $pool $group]}]
    set choices [lmap candidate $choices {
        if {[dict exists $taken [list [dict get $candidate file] [string trim [dict get $candidate line]]]]} continue
        set candidate
    }]

    # A fault that does not build is dropped and the draw goes on.
    while 1 {
        if {![llength $choices]} { error "draw: no line left to draw in group $group" }
        set position [expr {[next_random] % [llength $choices]}]
        set candidate [lindex $choices $position]
        set faults [dict get $candidate faults]
        set operator [pick [dict keys $faults]]
        set replacement [pick [dict get $faults $operator]]
        if {[dict get $candidate group] eq "constraints" && ![info exists constraints_checked]} {
            if {![constraints_build "" "" ""]} { error "draw: the unmodified constraints do not read" }
            set constraints_checked 1
        }
        if {[dict get $candidate group] ne "constraints"
                || [constraints_build [dict get $candidate file] [dict get $candidate line] $replacement]} {
            break
        }
        puts stderr "draw: [dict get $candidate file]: '[string trim [dict get $candidate line]]' by $operator does not build, drawn again"
        set remaining [lsearch -all -inline -not -exact [dict get $faults $operator] $replacement]
        if {[llength $remaining]} {
            dict set faults $operator $remaining
        } else {
            dict unset faults $operator
        }
        if {[dict size $faults]} {
            dict set candidate faults $faults
            lset choices $position $candidate
        } else {
            set choices [lreplace $choices $position $position]
        }
    }

    set id [format f%02d $next_id]
    incr next_id
    dict set taken [list [dict get $candidate file] [string trim [dict get $candidate line]]] 1
    lappend drawn [list $id [dict get $candidate file] [dict get $candidate line] $operator $replacement [dict get $candidate check] live]
}

# A dry draw prints the rows that the same draw would append.
if {$dry} {
    foreach row $drawn { puts [join $row "\t"] }
    exit 0
}
set fresh [expr {![file exists $table_path]}]
set channel [open $table_path a]
if {$fresh} { puts $channel [join $header "\t"] }
foreach row $drawn {
    puts $channel [join $row "\t"]
    puts [join $row "\t"]
}
close $channel
