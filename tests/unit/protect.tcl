# Protected objects on the reduced start

source [file join [file dirname [info script]] lib harness.tcl]
source $::unit::loader
source [file join $::unit::root tests unit lib setup.tcl]

slow_corner
fast_corner
both_modes
layer_rc

# Expected members of each row of the table, found here from the database and
# OpenSTA without the package's own procs. rows_of maps an instance to the
# rows it belongs to, because the package gives one reason only and we can
# check that reason only where the rows do not overlap.
set rows [dict create]
set rows_of [dict create]
set clock_only_in [dict create]
set dont_touch_nets {}
set sram_nets {}
set clock_nets [dict create]
set pointer_stages [dict create]
set reset_stages [dict create]
set physical_kinds [dict create]

proc expect_member {row name} {
    if {![dict exists $::rows $row $name]} {
        dict set ::rows $row $name 1
        dict lappend ::rows_of $name $row
    }
}

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the start" }
    return $inst
}

proc net_instances {net} {
    return [lsort -unique [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
}

proc supply_net {net} {
    return [expr {[$net getSigType] in {POWER GROUND}}]
}

# clock network
# Registers are the sinks of the network and are left out, except the divider.
proc find_clock_network {} {
    set block [ord::get_db_block]
    set registers [dict create]
    set seen [dict create]
    foreach mode {func div} {
        sta::set_cmd_scene [sta::find_scene ${mode}_slow]
        foreach pin [sta::all_registers -clock_pins] {
            dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [supply_net $net]} { continue }
                set pin [sta::find_pin [$iterm getName]]
                if {$pin in {"" NULL} || ![sta::is_clock $pin]} { continue }
                dict set seen [$inst getName] $mode 1
                dict set ::clock_nets [$net getName] 1
            }
        }
        foreach bterm [$block getBTerms] {
            set pin [sta::find_pin [$bterm getName]]
            if {$pin ni {"" NULL} && [sta::is_clock $pin]} {
                dict set ::clock_nets [[$bterm getNet] getName] 1
            }
        }
    }
    dict for {name modes} $seen {
        if {[dict exists $registers $name]} { continue }
        expect_member clock $name
        if {[dict size $modes] == 1} { dict set ::clock_only_in $name [dict keys $modes] }
    }
    expect_member clock {div_q$_DFF_P_}
}

# dont-touch
proc find_dont_touch {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![$net isDoNotTouch]} { continue }
        lappend ::dont_touch_nets [$net getName]
        foreach name [net_instances $net] { expect_member dont_touch $name }
    }
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { expect_member dont_touch [$inst getName] }
    }
}

# SRAM interface
proc find_sram_interface {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram7_* [[$inst getMaster] getName]]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
            lappend ::sram_nets [$net getName]
            foreach name [net_instances $net] { expect_member sram_interface $name }
        }
    }
}

# port buffers
# A port that case analysis holds constant in every mode (the div_mode strap)
# does not switch.
proc find_port_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [supply_net $net]} { continue }
        set switching 0
        foreach mode {func div} {
            sta::set_cmd_scene [sta::find_scene ${mode}_slow]
            if {[sta::pin_case_logic_value [sta::find_pin [$bterm getName]]] ni {0 1}} { set switching 1 }
        }
        if {!$switching} { continue }
        foreach name [net_instances $net] { expect_member port_buffer $name }
    }
}

# synchronisers
# The second stage is reached from its D pin, back through the cells between
# the stages, so a stage that is not driven by the first fails here.
proc synchronizer_stages {prefix} {
    set meta [inst_named "$prefix.meta\$_DFF_PN0_"]
    set stable [inst_named "$prefix.stable\$_DFF_PN0_"]
    set stages [list [$meta getName] [$stable getName]]
    set net [[$stable findITerm D] getNet]
    for {set step 0} {$step < 4} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { break }
        if {$driver eq $meta} { return $stages }
        lappend stages [$driver getName]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        if {[llength $inputs] != 1} { break }
        set net [lindex $inputs 0]
    }
    error "[$stable getName] is not driven by [$meta getName]"
}

proc find_synchronizers {} {
    foreach fifo {u_cmd_fifo u_res_fifo} {
        foreach side {u_rd_to_wr u_wr_to_rd} {
            for {set bit 0} {$bit < 4} {incr bit} {
                set prefix [format {%s.g_ptr_sync\[%d\].%s} $fifo $bit $side]
                dict set ::pointer_stages $prefix [synchronizer_stages $prefix]
                foreach name [dict get $::pointer_stages $prefix] { expect_member synchronizer $name }
            }
        }
    }
    foreach prefix {u_core_rst u_dma_rst} {
        dict set ::reset_stages $prefix [synchronizer_stages $prefix]
        foreach name [dict get $::reset_stages $prefix] { expect_member synchronizer $name }
    }
}

# physical cells
proc find_physical {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        switch -glob -- [$master getType] {
            CORE_WELLTAP { set kind tap }
            CORE_SPACER { set kind filler }
            CORE_TIEHIGH - CORE_TIELOW { set kind tie }
            ENDCAP* { set kind endcap }
            default { set kind "" }
        }
        if {$kind eq "filler" && [string match DECAP* [$master getName]]} { set kind decap }
        if {$kind eq "" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} { set kind fixed }
        if {$kind eq ""} { continue }
        dict lappend ::physical_kinds $kind [$inst getName]
        expect_member physical [$inst getName]
    }
}

set setup_error ""
set database [::unit::start_file 6_final.odb]
if {[file exists $database] && [file exists [::unit::start_file 6_final.spef]]} {
    if {[catch {
        ::reclaim::read_inputs $database [::unit::scratch read]
        ::reclaim::find_protected
        find_clock_network
        find_dont_touch
        find_sram_interface
        find_port_buffers
        find_synchronizers
        find_physical
    } message]} {
        set setup_error $message
    }
}

proc loaded {} {
    ::unit::needs_start
    if {$::setup_error ne ""} { ::unit::fail $::setup_error }
}

proc listed {items} {
    set text [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} { append text " and [expr {[llength $items] - 5}] more" }
    return $text
}

# Every name must be protected, and carry the row's reason where it belongs
# to no other row.
proc check_protected {row names} {
    if {![llength $names]} { ::unit::fail "no $row objects in the start" }
    set missing {}
    set wrong {}
    foreach name $names {
        if {![dict exists $::rows $row $name]} {
            ::unit::fail "$name is not in the $row row found from the start"
        }
        set reason [::reclaim::protection $name]
        if {$reason eq ""} {
            lappend missing $name
        } elseif {[dict get $::rows_of $name] eq [list $row] && $reason ne $row} {
            lappend wrong "$name ($reason)"
        }
    }
    set problems {}
    if {[llength $missing]} {
        lappend problems "[llength $missing] of [llength $names] not protected: [listed $missing]"
    }
    if {[llength $wrong]} {
        lappend problems "[llength $wrong] with a reason other than $row: [listed $wrong]"
    }
    if {[llength $problems]} { ::unit::fail [join $problems "; "] }
}

proc check_nets {what names} {
    if {![llength $names]} { ::unit::fail "no $what nets in the start" }
    set missing {}
    foreach name $names {
        if {![::reclaim::net_is_protected $name]} { lappend missing $name }
    }
    if {[llength $missing]} {
        ::unit::fail "[llength $missing] of [llength $names] $what nets not protected: [listed $missing]"
    }
}

proc clock_modes {name} {
    if {![dict exists $::rows clock $name]} { return none }
    if {[dict exists $::clock_only_in $name]} { return [dict get $::clock_only_in $name] }
    return both
}

# Cells of the clock row other than macros and the divider register, either
# those that drive a net or those that do not.
proc clock_cells {driving} {
    set found {}
    foreach name [dict keys [dict get $::rows clock]] {
        set inst [inst_named $name]
        if {[[$inst getMaster] isBlock] || $name eq {div_q$_DFF_P_}} { continue }
        set drives 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set drives 1 }
        }
        if {$drives == $driving} { lappend found $name }
    }
    return $found
}

# clock network

::unit::test clock_muxes {
    loaded
    check_protected clock {u_dma_clk_mux u_dma_clk_fwd_mux}
}

::unit::test clock_divider_buffer {
    loaded
    ::unit::equal div [clock_modes u_div_buf] "modes in which u_div_buf is a clock"
    check_protected clock u_div_buf
}

::unit::test clock_divider_register {
    loaded
    check_protected clock {div_q$_DFF_P_}
}

# The dma_clk tree is a clock in func mode only, and u_div_buf in div mode
# only, so both modes must have been searched.
::unit::test clock_tree_buffers {
    loaded
    ::unit::equal func [clock_modes clkbuf_0_dma_clk] "modes in which clkbuf_0_dma_clk is a clock"
    check_protected clock [clock_cells 1]
}

# Dummy loads hang on the tree's nets with no output connected, so that the
# tree builder can balance the leaves.
::unit::test clock_tree_dummy_loads {
    loaded
    check_protected clock [clock_cells 0]
}

::unit::test clock_nets {
    loaded
    check_nets clock [dict keys $::clock_nets]
}

# dont-touch

::unit::test dont_touch_nets {
    loaded
    check_nets dont_touch $::dont_touch_nets
}

::unit::test dont_touch_net_instances {
    loaded
    set names {}
    foreach name $::dont_touch_nets {
        lappend names {*}[net_instances [[ord::get_db_block] findNet $name]]
    }
    check_protected dont_touch [lsort -unique $names]
}

::unit::test dont_touch_instances {
    loaded
    check_protected dont_touch {u_div_buf u_mode_inv}
}

# SRAM interface

::unit::test sram_interface_instances {
    loaded
    ::unit::equal 148 [llength $::sram_nets] "signal nets on the two SRAM macros"
    check_protected sram_interface [dict keys [dict get $::rows sram_interface]]
}

::unit::test sram_interface_nets {
    loaded
    check_nets sram_interface $::sram_nets
}

# port buffers

::unit::test port_buffers {
    loaded
    ::unit::true {![dict exists $::rows port_buffer u_mode_inv]} \
        "u_mode_inv counted as a port buffer of the div_mode strap"
    check_protected port_buffer [dict keys [dict get $::rows port_buffer]]
}

# synchronisers

::unit::test fifo_pointer_synchronizers {
    loaded
    ::unit::equal 16 [dict size $::pointer_stages] "pointer bit synchronisers"
    check_protected synchronizer [concat {*}[dict values $::pointer_stages]]
}

::unit::test reset_synchronizers {
    loaded
    check_protected synchronizer [concat {*}[dict values $::reset_stages]]
}

# physical cells

::unit::test physical_cells {
    loaded
    foreach kind {tap filler decap tie fixed} {
        if {![dict exists $::physical_kinds $kind]} { ::unit::fail "no $kind cells in the start" }
    }
    set failures {}
    dict for {kind names} $::physical_kinds {
        if {[catch {check_protected physical $names} message]} { lappend failures "${kind}: $message" }
    }
    if {[llength $failures]} { ::unit::fail [join $failures "; "] }
}

# datapath

::unit::test accumulator_registers_unprotected {
    loaded
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^g_row\\\[\d\\\]\.g_col\\\[\d\\\]\.u_pe\.acc\\\[\d+\\\]\$} [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    ::unit::equal 128 [llength $found] "accumulator registers"
    set protected {}
    foreach name $found {
        set reason [::reclaim::protection $name]
        if {$reason ne ""} { lappend protected "$name ($reason)" }
    }
    if {[llength $protected]} {
        ::unit::fail "[llength $protected] accumulator registers protected: [listed $protected]"
    }
}

::unit::finish
