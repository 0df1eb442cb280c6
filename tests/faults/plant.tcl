# Table, planting and signoff report steps of tests/faults/run.sh

set header [list id file line operator replacement check state]

proc read_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

proc table_rows {path} {
    global header
    if {![file exists $path]} { error "no fault table $path" }
    set lines [read_lines $path]
    if {[split [lindex $lines 0] "\t"] ne $header} {
        error "$path: first line is not the header '[join $header { }]'"
    }
    set rows {}
    set ids [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header]} {
            error "$path line $number: [llength $fields] fields, expected [llength $header]"
        }
        lassign $fields id file text operator replacement check state
        if {![regexp {^f[0-9]+$} $id]} { error "$path line $number: bad id '$id'" }
        if {[dict exists $ids $id]} { error "$path line $number: id $id used twice" }
        dict set ids $id 1
        if {[string trim $text] eq ""} { error "$path line $number: $id names no line" }
        if {![regexp {^(unit|unit/[A-Za-z0-9_]+|signoff-sdc)$} $check]} {
            error "$path line $number: $id has unknown check '$check'"
        }
        if {$state ne "live" && ![regexp {^equivalent: \S} $state]} {
            error "$path line $number: $id has state '$state', expected live or 'equivalent: REASON'"
        }
        lappend rows $fields
    }
    return $rows
}

proc list_rows {path} {
    foreach row [table_rows $path] {
        lassign $row id file text operator replacement check state
        if {$state eq "live"} {
            puts "$id\t$check\tlive\t$file"
        } else {
            puts "$id\t$check\tequivalent\t[string range $state 12 end]"
        }
    }
}

# Exit status 3 for a line that is gone, 4 for one found more than once,
# 5 for a planted file that no longer parses.
proc apply_fault {path id tree} {
    set found ""
    foreach row [table_rows $path] {
        if {[lindex $row 0] eq $id} { set found $row }
    }
    if {$found eq ""} { error "no row $id in $path" }
    lassign $found id file text operator replacement check state
    set target [file join $tree $file]
    if {![file exists $target]} {
        puts "line gone: $file is missing"
        exit 3
    }
    set channel [open $target]
    set content [read $channel]
    close $channel
    set lines [split $content "\n"]

    # The line is found by its text alone, so that it can move and be
    # indented afresh.
    set matches [lsearch -all -exact [lmap line $lines {string trim $line}] [string trim $text]]
    if {![llength $matches]} {
        puts "line gone: $file has no line '[string trim $text]'"
        exit 3
    }
    if {[llength $matches] > 1} {
        puts "line ambiguous: $file has [llength $matches] lines '[string trim $text]'"
        exit 4
    }
    set index [lindex $matches 0]
    set original [lindex $lines $index]
    regexp {^\s*} $original indent
    set planted [expr {[string trim $replacement] eq "" ? "" : "$indent[string trim $replacement]"}]
    set lines [lreplace $lines $index $index $planted]
    set mutated [join $lines "\n"]
    if {![info complete $mutated]} {
        puts "does not build: $file is no complete Tcl with the fault"
        exit 5
    }
    set channel [open $target w]
    puts -nonewline $channel $mutated
    close $channel
    puts "$file:[expr {$index + 1}]: $operator"
}

# Prints "pass", "fail ITEMS" or "error REASON" for the sdc check of a report.
proc sdc_report {path} {
    package require json
    if {![file exists $path]} {
        puts "error no report.json"
        return
    }
    set channel [open $path]
    set report [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $report checks sdc]} {
        puts "error report.json has no sdc check (verdict [dict get $report verdict])"
        return
    }
    set check [dict get $report checks sdc]
    set status [dict get $check status]
    set items [dict get $check items]
    set failing {}
    foreach item $items {
        if {[dict get $item status] ne "pass"} {
            lappend failing "[dict get $item name]: [dict get $item text]"
        }
    }
    if {$status eq "pass" && ![llength $failing] && [llength $items]} {
        puts "pass [llength $items] items"
    } elseif {$status eq "fail" && [llength $failing]} {
        puts "fail [join [lrange $failing 0 2] { | }]"
    } else {
        puts "error sdc check status $status: [join [lrange $failing 0 2] { | }]"
    }
}

set command [lindex $argv 0]
if {[catch {
    switch -- $command {
        rows { list_rows [lindex $argv 1] }
        apply { apply_fault {*}[lrange $argv 1 3] }
        sdc_report { sdc_report [lindex $argv 1] }
        default { error "unknown command '$command'" }
    }
} message]} {
    puts stderr "plant.tcl: $message"
    exit 2
}
