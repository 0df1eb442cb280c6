# Standard-cell area in the judge

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

# Scene names need declared corners and modes, but no file is read here.
reclaim_corner slow -role slow -liberty slow.lib -spef slow.spef -rcx_rules rcx.rules
reclaim_corner fast -role fast -liberty fast.lib -spef fast.spef -rcx_rules rcx.rules
reclaim_mode func -sdc func.sdc
reclaim_mode div -sdc div.sdc

set endpoints {a/D {50 20} b/D {12 6} c/D {-3 -1}}

# Every scene of one acceptance carries the same area.
proc acceptance {area} {
    set result [dict create]
    foreach scene {func_slow func_fast div_slow div_fast} {
        dict set result $scene [dict create endpoints $::endpoints summary [dict create \
            setup_wns_ps -3 setup_tns_ps -3 hold_wns_ps -1 hold_tns_ps -1 \
            slew_violations 0 capacitance_violations 0 slew {} capacitance {} area_um2 $area]]
    }
    return $result
}

proc failure_text {failures} {
    set lines {}
    dict for {scene list} $failures {
        foreach failure $list { lappend lines "$scene $failure" }
    }
    return [join $lines "; "]
}

set start [acceptance 1843.2156]

::unit::test equal_area_passes {
    foreach rerouted {0 1} {
        set failures [::reclaim::judge $start [acceptance 1843.2156] $rerouted]
        ::unit::equal {} [failure_text $failures] "failures with the start's own area, rerouted=$rerouted"
    }
}

::unit::test smaller_area_passes {
    set failures [::reclaim::judge $start [acceptance 1842.9240] 1]
    ::unit::equal {} [failure_text $failures] "failures with less area"
}

# One ASAP7 site on one row is 0.01458 um2, the smallest growth a cell can make.
::unit::test larger_area_fails {
    foreach rerouted {0 1} {
        set failures [::reclaim::judge $start [acceptance 1843.23018] $rerouted]
        set text [failure_text $failures]
        if {$text eq ""} { ::unit::fail "a result one site larger than the start passed, rerouted=$rerouted" }
        if {![string match -nocase *area* $text]} {
            ::unit::fail "the failures do not name the area: $text"
        }
    }
}

::unit::finish
