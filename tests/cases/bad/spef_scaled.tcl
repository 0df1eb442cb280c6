# the start SPEF with every capacitance scaled by 1.3
set input [open $::env(BAD_IN)/6_final.spef]
set output [open $::env(BAD_OUT) w]
set in_cap 0
set scaled 0
while {[gets $input line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
        set fields [split $line]
        lset fields end [expr {[lindex $fields end] * 1.3}]
        set line [join $fields]
        incr scaled
    } elseif {[string trim $line] eq "*CAP"} {
        set in_cap 1
    } elseif {[string match "\**" [string trim $line]]} {
        set in_cap 0
    } elseif {$in_cap && [string trim $line] ne ""} {
        set fields [split [string trim $line]]
        lset fields end [expr {[lindex $fields end] * 1.3}]
        set line [join $fields]
    }
    puts $output $line
}
close $input
close $output
if {!$scaled} { error "no net found in the SPEF" }
puts "scaled $scaled nets"
