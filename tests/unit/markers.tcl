# New router markers, compared by rule, layer and box

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

set case_dir [file join $::unit::root tests cases markers]
set start [::reclaim::drc_markers [::unit::read_text [file join $case_dir start.rpt]]]
set swapped [::reclaim::drc_markers [::unit::read_text [file join $case_dir swapped.rpt]]]

# one marker changed in one field
proc with_field {marker index value} {
    return [lreplace $marker $index $index $value]
}

proc same_markers {expected actual what} {
    ::unit::equal [lsort $expected] [lsort $actual] $what
}

::unit::test reports_read {
    ::unit::equal 3 [llength $start] "markers of the start report"
    ::unit::equal 3 [llength $swapped] "markers of the round's report"
}

# The round clears the short and adds a spacing marker elsewhere, so the
# counts match but the round still has one new marker. The spacing marker
# that stays has other sources, which do not make it new.
::unit::test one_added_one_removed {
    set added [lindex $swapped 2]
    ::unit::matches {^\(45\.0120, 22\.6800\)} [lindex $added 2] "box of the added marker"
    same_markers [list $added] [::reclaim::new_markers $start $swapped] "new markers"
}

::unit::test same_report_gives_none {
    same_markers {} [::reclaim::new_markers $start $start] "new markers"
    same_markers {} [::reclaim::new_markers $swapped $swapped] "new markers"
}

# The spacing marker moves by one site width (0.054 um).
::unit::test moved_box_is_new {
    set moved [with_field [lindex $start 0] 2 {(31.9720, 54.9000) - (31.9860, 54.9180)}]
    set markers [lreplace $start 0 0 $moved]
    same_markers [list $moved] [::reclaim::new_markers $start $markers] "new markers"
}

::unit::test other_layer_is_new {
    set lifted [with_field [lindex $start 1] 1 M4]
    set markers [lreplace $start 1 1 $lifted]
    same_markers [list $lifted] [::reclaim::new_markers $start $markers] "new markers"
}

::unit::test other_rule_is_new {
    set renamed [with_field [lindex $start 1] 0 {Metal Spacing}]
    set markers [concat $start [list $renamed]]
    same_markers [list $renamed] [::reclaim::new_markers $start $markers] "new markers"
}

::unit::test clean_start {
    same_markers $swapped [::reclaim::new_markers {} $swapped] "new markers"
}

::unit::finish
