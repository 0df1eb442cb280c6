# the start SPEF without its first net
set input [open $::env(BAD_IN)/6_final.spef]
set output [open $::env(BAD_OUT) w]
set state before
while {[gets $input line] >= 0} {
    if {$state eq "before" && [string match "\*D_NET *" $line]} {
        puts "removed [lindex $line 1]"
        set state inside
    }
    if {$state eq "inside"} {
        if {[string trim $line] eq "*END"} { set state after }
        continue
    }
    puts $output $line
}
close $input
close $output
if {$state ne "after"} { error "no net found in the SPEF" }
