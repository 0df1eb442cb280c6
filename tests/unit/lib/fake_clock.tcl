# A made-up clock for the budget cases. The package calls clock unqualified,
# so a ::reclaim::clock shadows the built-in inside its namespace.

namespace eval ::fake {
    variable now 1700000000000
}

proc ::reclaim::clock {args} {
    switch -- [lindex $args 0] {
        milliseconds { return $::fake::now }
        seconds { return [expr {$::fake::now / 1000}] }
        default { return [::clock {*}$args] }
    }
}
