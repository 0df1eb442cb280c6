# Made-up start violations and freed area for the repair rows of a round

proc read_registers {} {
    set ::registers [dict create]
    foreach inst [all_registers -cells] { dict set ::registers [[sta::sta_to_db_inst $inst] getName] 1 }
}

# A cell that no protection keeps from an edit and that is no register
# (read_registers first)
proc plain_cell {name} {
    return [expr {[::reclaim::protection $name] eq "" && ![dict exists $::registers $name]}]
}

proc area_um2 {master} {
    set cell [[ord::get_db] findMaster $master]
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [expr {[$cell getWidth] * [$cell getHeight] / ($scale * $scale)}]
}

proc worst_setup {inst} {
    set worst 1e6
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
        set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
        if {abs($slack) < 1e20} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# A slew or capacitance violation that the start acceptance is said to have
# at one scene, with the figure given, while the main session read main
# there. The Vt phase is said to have left it for lack of a flavour. Returns
# the row's target entry, {start scene}.
proc made_up_violation {key net driver figure main scene} {
    dict set ::reclaim::electrical_targets $key [dict create net $net \
        accept [dict create $scene $figure] main [dict create $scene $main]]
    dict set ::reclaim::repair_outcomes $key [dict create reason no_flavour cells [list $driver] \
        slack $figure scene $scene short ""]
    return [list $figure $scene]
}

# Downsizes of plain cells with 100 ps of setup slack, none of them in
# avoid (a dict of instance names), that free at least the given area.
proc freeing_edits {area avoid} {
    set edits {}
    set freed 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $avoid $name] || ![plain_cell $name] || [worst_setup $inst] < 100.0} { continue }
        set from [[$inst getMaster] getName]
        set smaller [::reclaim::smaller_sizes $from]
        if {![llength $smaller]} { continue }
        set to [lindex $smaller end]
        lappend edits [list resize $name $from $to]
        set freed [expr {$freed + [area_um2 $from] - [area_um2 $to]}]
        if {$freed >= $area} { return $edits }
    }
    error "the plain cells free only $freed um2 of the $area um2 needed"
}
