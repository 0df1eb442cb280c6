# SPEF reading and the comparison with our own extraction

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

# A SPEF of named nets with their total capacitance, in the unit given.
proc spef {caps {unit "1 FF"}} {
    set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"unit\"\n*T_UNIT 1 PS\n*C_UNIT $unit\n*R_UNIT 1 KOHM\n*L_UNIT 1 UH\n\n*NAME_MAP\n"
    set index 1
    set keys {}
    foreach {net cap} $caps {
        append text "*$index $net\n"
        lappend keys "*$index" $cap
        incr index
    }
    append text "\n"
    foreach {key cap} $keys {
        append text "*D_NET $key $cap\n*CONN\n*CAP\n1 $key:1 $cap\n*END\n\n"
    }
    return $text
}

proc nets {count cap {scale 1.0}} {
    set caps {}
    for {set index 0} {$index < $count} {incr index} {
        lappend caps "n$index" [expr {$cap * $scale}]
    }
    return $caps
}

proc write_pair {name given ours} {
    set dir [::unit::scratch $name]
    ::unit::write_text $dir/given.spef [spef $given]
    ::unit::write_text $dir/ours.spef [spef $ours]
    return [list $dir/given.spef $dir/ours.spef]
}

::unit::test caps_by_name_in_femtofarad {
    set dir [::unit::scratch caps]
    ::unit::write_text $dir/ff.spef [spef {a 2.5 {b_reg[3]} 0.75}]
    ::unit::write_text $dir/pf.spef [spef {a 0.0025 c 0.004} "1 PF"]
    set ff [::reclaim::read_spef_caps $dir/ff.spef]
    set pf [::reclaim::read_spef_caps $dir/pf.spef]
    ::unit::equal [lsort [list a {b_reg[3]}]] [lsort [dict keys $ff]] "nets in FF file"
    ::unit::near 2.5 [dict get $ff a] 1e-9 "a in FF file"
    ::unit::near 0.75 [dict get $ff {b_reg[3]}] 1e-9 {b_reg[3] in FF file}
    ::unit::near 2.5 [dict get $pf a] 1e-9 "a in PF file"
    ::unit::near 4.0 [dict get $pf c] 1e-9 "c in PF file"
}

::unit::test identical_passes {
    lassign [write_pair identical [nets 50 5.0] [nets 50 5.0]] given ours
    ::reclaim::compare_spef slow $given $ours
}

::unit::test missing_net {
    set ours [nets 50 5.0]
    lassign [write_pair missing [lrange $ours 2 end] $ours] given ours
    lassign [::unit::raises {::reclaim::compare_spef slow $given $ours}] message code
    ::unit::equal "reclaim: error: SPEF for corner slow does not match the database: 1 nets missing" $message message
    ::unit::equal RECLAIM [lindex $code 0] "error code"
}

::unit::test total_within_tolerance {
    lassign [write_pair total_small [nets 50 5.0 1.015] [nets 50 5.0]] given ours
    ::reclaim::compare_spef fast $given $ours
}

::unit::test total_over_tolerance {
    lassign [write_pair total_large [nets 50 5.0 1.03] [nets 50 5.0]] given ours
    lassign [::unit::raises {::reclaim::compare_spef fast $given $ours}] message code
    ::unit::matches {^reclaim: error: SPEF for corner fast differs from extraction: total ([0-9.]+)%, worst net (\S+) ([0-9.]+)%$} $message message
    regexp {total ([0-9.]+)%} $message -> total
    ::unit::near 3.0 $total 0.2 "total difference in percent"
}

::unit::test total_follows_setting {
    lassign [write_pair total_setting [nets 50 5.0 1.03] [nets 50 5.0]] given ours
    reclaim_set spef_total_tolerance 0.05
    set code [catch {::reclaim::compare_spef fast $given $ours} message]
    reclaim_set spef_total_tolerance 0.02
    ::unit::equal 0 $code "error with spef_total_tolerance 0.05 ($message)"
}

# One net over 1 fF off by 15% while the block total stays within 2%.
::unit::test one_net_over_tolerance {
    set ours [nets 100 10.0]
    set given [lreplace $ours 11 11 11.5]
    lassign [write_pair net_large $given $ours] given ours
    lassign [::unit::raises {::reclaim::compare_spef slow $given $ours}] message code
    ::unit::matches {^reclaim: error: SPEF for corner slow differs from extraction: total ([0-9.]+)%, worst net n5 ([0-9.]+)%$} $message message
    regexp {worst net n5 ([0-9.]+)%} $message -> worst
    ::unit::near 13.0 $worst 2.0 "worst net difference in percent"
}

::unit::test small_net_ignored {
    set ours [concat [nets 100 10.0] {tiny 0.5}]
    set given [concat [nets 100 10.0] {tiny 0.8}]
    lassign [write_pair net_small $given $ours] given ours
    ::reclaim::compare_spef slow $given $ours
}

::unit::finish
