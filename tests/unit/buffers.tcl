# Buffers by Liberty function

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach path [list $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib] {
    read_liberty $path
}

# A buffer and an inverter under each other's kind of name, cut from the
# platform library at test time.
proc renamed_library {path renames} {
    set channel [open "|zcat [list $path]"]
    set text [read $channel]
    close $channel
    set first [string first "\n  cell (" $text]
    set header [string range $text 0 $first]
    regsub {library \(\s*\S+?\s*\)} $header {library (unit_renamed)} header
    set body ""
    foreach {cell name} $renames {
        set begin [string first "\n  cell ($cell)" $text]
        set end [string first "\n  cell (" $text [expr {$begin + 1}]]
        if {$begin < 0 || $end < 0} { error "cell $cell not found in [file tail $path]" }
        append body [string map [list "cell ($cell)" "cell ($name)"] [string range $text $begin $end]]
    }
    return "$header$body\n\}\n"
}

set renamed_error ""
if {[catch {
    set dir [::unit::scratch renamed]
    ::unit::write_text $dir/renamed.lib [renamed_library $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
        {BUFx2_ASAP7_75t_R RELAYx1_UNIT INVx1_ASAP7_75t_R BUFx1_UNIT}]
    read_liberty $dir/renamed.lib
} message]} {
    set renamed_error $message
}

::unit::test buffer_cells {
    foreach name {BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
        ::unit::equal 1 [::reclaim::is_buffer_master $name] $name
    }
}

::unit::test delay_cells_are_buffers {
    foreach name {HB1xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
        ::unit::equal 1 [::reclaim::is_buffer_master $name] $name
    }
}

::unit::test other_cells_are_not_buffers {
    foreach name {INVx1_ASAP7_75t_R CKINVDCx10_ASAP7_75t_R AND2x2_ASAP7_75t_R TIEHIx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R} {
        ::unit::equal 0 [::reclaim::is_buffer_master $name] $name
    }
}

::unit::test found_by_function_not_name {
    if {$renamed_error ne ""} { ::unit::fail "renamed library: $renamed_error" }
    foreach name {RELAYx1_UNIT BUFx1_UNIT} {
        ::unit::true {[sta::find_liberty_cell $name] ni {"" NULL}} "renamed library lacks $name"
    }
    ::unit::equal 1 [::reclaim::is_buffer_master RELAYx1_UNIT] "buffer named RELAYx1_UNIT"
    ::unit::equal 0 [::reclaim::is_buffer_master BUFx1_UNIT] "inverter named BUFx1_UNIT"
}

::unit::finish
