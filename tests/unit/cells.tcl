# Families and Vt flavours on the fast-corner Liberty

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

set database [::unit::start_file 6_final.odb]
set setup_error ""
if {![file exists $database]} {
    set setup_error "start database missing: $database"
} elseif {[catch {
    read_db $database
    read_fast_families
} message]} {
    set setup_error $message
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
    if {![dict size $::reclaim::master_family]} { ::unit::fail "no families were built" }
}

proc flavours {master} {
    return [concat [lreverse [::reclaim::lower_flavours $master]] [list $master] [::reclaim::higher_flavours $master]]
}

set functions [dict create]
set footprints [dict create]

proc function {name} {
    if {[dict exists $::functions $name]} { return [dict get $::functions $name] }
    set ports {}
    foreach port [get_lib_pins -of_objects [get_lib_cells */$name]] {
        if {[$port is_pwr_gnd]} { continue }
        lappend ports [list [get_name $port] [get_property $port direction] [$port function]]
    }
    dict set ::functions $name [lsort $ports]
    return [lsort $ports]
}

proc footprint {name} {
    if {[dict exists $::footprints $name]} { return [dict get $::footprints $name] }
    set master [[ord::get_db] findMaster $name]
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    dict set ::footprints $name [list [$master getWidth] [$master getHeight] [lsort $pins]]
    return [dict get $::footprints $name]
}

proc masters {} {
    return [lsort [dict keys $::reclaim::master_family]]
}

::unit::test flavours_share_function {
    loaded
    set mixed {}
    foreach master [masters] {
        set own [function $master]
        foreach other [flavours $master] {
            if {[function $other] ne $own} { lappend mixed "$master/$other" }
        }
    }
    ::unit::true {![llength $mixed]} "flavours of another function: [lrange $mixed 0 5]"
}

::unit::test flavours_share_footprint {
    loaded
    set differing {}
    foreach master [masters] {
        set own [footprint $master]
        foreach other [flavours $master] {
            if {[footprint $other] ne $own} { lappend differing "$master/$other" }
        }
    }
    ::unit::true {![llength $differing]} "flavours of another footprint: [lrange $differing 0 5]"
}

# ASAP7 names give the three flavours of a cell, which must all be found, in
# falling leakage (SLVT, LVT, RVT). Drive strengths of one footprint (such as
# INVxp67 and INVxp33) may share the list.
::unit::test asap7_flavour_sets {
    loaded
    set wrong {}
    set checked 0
    foreach master [masters] {
        if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base]} { continue }
        set expected [list ${base}SL ${base}L ${base}R]
        set present 0
        foreach name $expected { incr present [dict exists $::reclaim::master_family $name] }
        if {$present != 3} { continue }
        incr checked
        set positions [lmap name $expected {lsearch -exact [flavours $master] $name}]
        if {-1 in $positions || $positions ne [lsort -integer $positions]} {
            lappend wrong "$master: [flavours $master]"
        }
    }
    ::unit::true {$checked > 100} "only $checked masters with three flavours"
    ::unit::true {![llength $wrong]} "[llength $wrong] masters with other flavours, first [lrange $wrong 0 2]"
}

::unit::test invx1_steps_up {
    loaded
    ::unit::equal {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_R} [::reclaim::higher_flavours INVx1_ASAP7_75t_SL] "higher flavours of INVx1 SLVT"
    ::unit::equal {} [::reclaim::higher_flavours INVx1_ASAP7_75t_R] "higher flavours of INVx1 RVT"
    ::unit::equal {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL} [lsort [::reclaim::lower_flavours INVx1_ASAP7_75t_R]] "lower flavours of INVx1 RVT"
}

::unit::test registers_have_flavours {
    loaded
    ::unit::equal {DFFHQNx1_ASAP7_75t_R} [::reclaim::higher_flavours DFFHQNx1_ASAP7_75t_L] "higher flavours of DFFHQNx1 LVT"
}

::unit::test sizes_are_not_flavours {
    loaded
    foreach {master other} {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
        ::unit::true {$other ni [flavours $master]} "$other is a flavour of $master"
    }
}

::unit::test every_logic_master_in_a_family {
    loaded
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock]} { continue }
        set name [$master getName]
        if {![llength [get_lib_cells -quiet */$name]]} { continue }
        if {![dict exists $::reclaim::master_family $name]} { lappend missing $name }
    }
    ::unit::true {![llength $missing]} "masters in use without a family: [lrange [lsort -unique $missing] 0 5]"
}

::unit::finish
