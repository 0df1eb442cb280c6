# cell families, Vt flavours and leakage

namespace eval ::reclaim {
    variable leakage_pw [dict create]
    variable master_family [dict create]
    variable master_flavour [dict create]
    variable family_flavours [dict create]
    variable family_sizes [dict create]
}

# Liberty leakage: the mean over states of each supply pin's leakage groups,
# summed over the supply pins.
# The figure only ranks flavours and estimates savings; the summary's leakage
# comes from OpenSTA's power analysis.
proc ::reclaim::read_liberty_leakage {files} {
    set leakage [dict create]
    foreach path $files {
        if {[string match *.gz $path]} {
            set channel [open "|zcat [list $path]"]
        } else {
            set channel [open $path]
        }
        set text [read $channel]
        close $channel
        set scale 1.0
        if {[regexp {leakage_power_unit\s*:\s*"?1?([munp]?W)"?} $text -> unit]} {
            set scale [dict get {W 1e12 mW 1e9 uW 1e6 nW 1e3 pW 1.0} $unit]
        }
        set cells [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)} $text]
        set count [llength $cells]
        for {set index 0} {$index < $count} {incr index 2} {
            set start [lindex $cells $index 0]
            set name_range [lindex $cells [expr {$index + 1}]]
            set name [string range $text {*}$name_range]
            set stop [expr {$index + 2 < $count ? [lindex $cells [expr {$index + 2}] 0] : [string length $text]}]
            set body [string range $text $start $stop]
            # mean over states for each supply pin, summed over the pins
            set by_pin [dict create]
            foreach group [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{[^\}]*\}} $body] {
                if {![regexp {value\s*:\s*"?([-0-9.eE+]+)} $group -> value]} { continue }
                set pg ""
                regexp {related_pg_pin\s*:\s*"?([A-Za-z0-9_]+)} $group -> pg
                dict lappend by_pin $pg $value
            }
            set values {}
            if {[dict size $by_pin]} {
                set total 0.0
                dict for {pg list} $by_pin {
                    set total [expr {$total + [tcl::mathop::+ {*}$list] / double([llength $list])}]
                }
                lappend values $total
            } elseif {[regexp {cell_leakage_power\s*:\s*([-0-9.eE+]+)} $body -> value]} {
                lappend values $value
            }
            if {[llength $values]} {
                set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) * $scale}]
                dict set leakage $name $mean
            }
        }
    }
    return $leakage
}

proc ::reclaim::master_footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    lappend shapes [lsort -index 0 $pins]
    return $shapes
}

# A family is every master with the same Liberty function on the same pin
# names. Masters of a family with identical footprints are its Vt flavours.
proc ::reclaim::master_function {lib_cell} {
    set signature {}
    set ports [$lib_cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd] || [$port is_bus] || [$port is_bundle]} { continue }
        lappend signature [list [$port bus_name] [$port function] [$port tristate_enable]]
    }
    $ports finish
    return [lsort -index 0 $signature]
}

proc ::reclaim::build_families {fast_libraries} {
    variable leakage_pw
    variable master_family
    variable master_flavour
    variable family_flavours
    variable family_sizes

    set master_family [dict create]
    set master_flavour [dict create]
    set family_flavours [dict create]
    set family_sizes [dict create]

    set groups [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || ![$master isCore]} { continue }
            set name [$master getName]
            set lib_cell [find_fast_lib_cell $name $fast_libraries]
            if {$lib_cell eq ""} {
                set lib_cell [find_fast_lib_cell $name $::reclaim::slow_libraries]
            }
            if {$lib_cell eq ""} { continue }
            # a flavour with no fast-corner leakage still joins its family,
            # so that the corner check can name it
            if {![dict exists $leakage_pw $name]} { dict set leakage_pw $name 0.0 }
            set key [list [master_function $lib_cell] [master_footprint $master]]
            dict lappend groups $key $name
        }
    }

    # flavours by footprint, families by function
    set by_function [dict create]
    dict for {key names} $groups {
        dict lappend by_function [lindex $key 0] $names
    }
    set family_index 0
    dict for {function footprint_sets} $by_function {
        set family "F$family_index"
        incr family_index
        set size_index 0
        foreach names $footprint_sets {
            set ordered [lsort -real -decreasing -command [list ::reclaim::compare_leakage] $names]
            set size "$family.S$size_index"
            incr size_index
            dict set family_flavours $size $ordered
            set position 0
            foreach name $ordered {
                dict set master_family $name $size
                dict set master_flavour $name $position
                incr position
            }
            dict lappend family_sizes $family $size
        }
    }
}

proc ::reclaim::compare_leakage {left right} {
    variable leakage_pw
    set a [dict get $leakage_pw $left]
    set b [dict get $leakage_pw $right]
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : [string compare $left $right])}]
}

proc ::reclaim::find_fast_lib_cell {name libraries} {
    foreach library $libraries {
        set cell [$library find_liberty_cell $name]
        if {$cell ne "NULL" && $cell ne ""} { return $cell }
    }
    return ""
}

# Flavours run from the leakiest (lowest Vt) to the least leaky.
proc ::reclaim::higher_flavours {master} {
    variable master_family
    variable master_flavour
    variable family_flavours
    if {![dict exists $master_family $master]} { return {} }
    set flavours [dict get $family_flavours [dict get $master_family $master]]
    set found {}
    foreach name [lrange $flavours [expr {[dict get $master_flavour $master] + 1}] end] {
        if {[usable_master $name]} { lappend found $name }
    }
    return $found
}

proc ::reclaim::lower_flavours {master} {
    variable master_family
    variable master_flavour
    variable family_flavours
    if {![dict exists $master_family $master]} { return {} }
    set flavours [dict get $family_flavours [dict get $master_family $master]]
    set position [dict get $master_flavour $master]
    set found {}
    foreach name [lreverse [lrange $flavours 0 [expr {$position - 1}]]] {
        if {[usable_master $name]} { lappend found $name }
    }
    return $found
}

proc ::reclaim::same_footprint {first second} {
    variable master_family
    return [expr {$first ne $second && [dict exists $master_family $first] && [dict exists $master_family $second]
        && [dict get $master_family $first] eq [dict get $master_family $second]}]
}

proc ::reclaim::master_leakage {master} {
    variable leakage_pw
    if {[dict exists $leakage_pw $master]} { return [dict get $leakage_pw $master] }
    return 0.0
}
