# Change list format

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

set fingerprint [string repeat 3f7a09c2 8]
set names [list {g_row[0].g_col[3].u_pe._1234_} {u_pe/acc$reg} {back\slash[1]} half\{brace {a;b} {"quoted"}]
set vt_lines {}
foreach name $names {
    lappend vt_lines [list reclaim_swap $name AO21x1_ASAP7_75t_SL AO21x1_ASAP7_75t_L]
}
set footprint_lines [list \
    [list reclaim_resize {_5678_[2]} BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R] \
    [list reclaim_remove_buffer hold42 BUFx2_ASAP7_75t_L {net_in[0]} net_out] \
    [list reclaim_promote net_out M6 M7]]
::reclaim::record_batch 1 vt $vt_lines
::reclaim::record_batch 2 footprint $footprint_lines
set dir [::unit::scratch list]
set path $dir/changes.tcl
::reclaim::write_changes $path $fingerprint
set lines [split [string trimright [::unit::read_text $path] "\n"] "\n"]

::unit::test fingerprint_line_first {
    ::unit::equal "reclaim_fingerprint $fingerprint" [lindex $lines 0] "first line"
}

::unit::test one_line_per_edit_grouped_by_batch {
    set commands [lmap line $lines {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set line
    }]
    set expected [concat [list "reclaim_fingerprint $fingerprint" "reclaim_batch 1 vt"] $vt_lines \
        [list "reclaim_batch_end 1" "reclaim_batch 2 footprint"] $footprint_lines [list "reclaim_batch_end 2"]]
    ::unit::equal [llength $expected] [llength $commands] "command lines"
    foreach want $expected got $commands {
        ::unit::equal $want $got "line"
    }
}

# Sourcing the list with recording commands shows what a replay would see.
::unit::test names_survive_as_list_elements {
    set child [interp create -safe]
    $child eval {set seen {}}
    foreach command {reclaim_fingerprint reclaim_batch reclaim_batch_end reclaim_swap reclaim_resize reclaim_remove_buffer reclaim_promote} {
        $child eval [list proc $command args "lappend ::seen \[list $command {*}\$args\]"]
    }
    $child eval [::unit::read_text $path]
    set seen [$child eval {set seen}]
    interp delete $child
    set swapped [lmap entry $seen {
        if {[lindex $entry 0] ne "reclaim_swap"} continue
        lindex $entry 1
    }]
    ::unit::equal $names $swapped "instance names after sourcing"
    ::unit::true {[lsearch -exact $seen [list reclaim_remove_buffer hold42 BUFx2_ASAP7_75t_L {net_in[0]} net_out]] >= 0} \
        "buffer removal not replayed intact: $seen"
    ::unit::true {[lsearch -exact $seen [list reclaim_fingerprint $fingerprint]] == 0} "fingerprint is not the first command: [lindex $seen 0]"
}

::unit::finish
