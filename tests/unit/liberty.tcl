# Liberty leakage

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set invbuf_ff {}
foreach vt {RVT LVT SLVT} {
    lappend invbuf_ff $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
}

# The figures are those of the leakage arithmetic in the specification.
::unit::test invx1_fast_corner_figures {
    set leakage [::reclaim::read_liberty_leakage $invbuf_ff]
    ::unit::near 33 [dict get $leakage INVx1_ASAP7_75t_R] 1.0 "INVx1 RVT pW"
    ::unit::near 274 [dict get $leakage INVx1_ASAP7_75t_L] 3.0 "INVx1 LVT pW"
    ::unit::near 3297 [dict get $leakage INVx1_ASAP7_75t_SL] 30.0 "INVx1 SLVT pW"
}

::unit::test invx1_fast_corner_ratio {
    set leakage [::reclaim::read_liberty_leakage $invbuf_ff]
    set rvt [dict get $leakage INVx1_ASAP7_75t_R]
    ::unit::near 8.4 [expr {[dict get $leakage INVx1_ASAP7_75t_L] / $rvt}] 0.1 "LVT to RVT"
    ::unit::near 101 [expr {[dict get $leakage INVx1_ASAP7_75t_SL] / $rvt}] 1.0 "SLVT to RVT"
}

::unit::test every_cell_read {
    set leakage [::reclaim::read_liberty_leakage $invbuf_ff]
    foreach path $invbuf_ff {
        set channel [open "|zcat [list $path]"]
        set names [regexp -all -inline -line {^\s*cell\s*\(\s*(\S+?)\s*\)} [read $channel]]
        close $channel
        set count 0
        foreach {- name} $names {
            incr count
            ::unit::true {[dict exists $leakage $name]} "[file tail $path]: no leakage for $name"
        }
        ::unit::true {$count > 20} "[file tail $path]: only $count cells found by the test"
    }
}

proc library {unit cells} {
    set text "library (unit_$unit) {\n  leakage_power_unit : \"1$unit\";\n"
    foreach {name value} $cells {
        append text "  cell (${name}) {\n    area : 1.0;\n    cell_leakage_power : $value;\n  }\n"
    }
    append text "}\n"
    return $text
}

::unit::test leakage_units_in_picowatt {
    set dir [::unit::scratch units]
    ::unit::write_text $dir/nw.lib [library nW {CELL_N 0.5}]
    ::unit::write_text $dir/uw.lib [library uW {CELL_U 0.002}]
    ::unit::write_text $dir/pw.lib [library pW {CELL_P 42}]
    set leakage [::reclaim::read_liberty_leakage [list $dir/nw.lib $dir/uw.lib $dir/pw.lib]]
    ::unit::near 500 [dict get $leakage CELL_N] 1e-6 "0.5 nW"
    ::unit::near 2000 [dict get $leakage CELL_U] 1e-6 "0.002 uW"
    ::unit::near 42 [dict get $leakage CELL_P] 1e-6 "42 pW"
}

::unit::finish
