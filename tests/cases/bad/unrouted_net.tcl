# the start with the wires of one signal net destroyed
read_db $::env(BAD_IN)/6_final.odb
set done 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    odb::dbWire_destroy [$net getWire]
    puts "unrouted [$net getName]"
    set done 1
    break
}
if {!$done} { error "no routed signal net found" }
write_db $::env(BAD_OUT)
