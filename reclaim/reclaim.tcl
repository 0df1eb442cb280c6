# reclaim package loader

package provide reclaim 0.1

namespace eval ::reclaim {
    variable version 0.1
}

foreach part {settings log config cells session inputs protect floors accept vt repair footprint upsize buffers held hold promote changes report run} {
    source [file join [file dirname [file normalize [info script]]] $part.tcl]
}
