# the start with one logic instance unplaced
read_db $::env(BAD_IN)/6_final.odb
set done 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus UNPLACED
        puts "unplaced [$inst getName]"
        set done 1
        break
    }
}
if {!$done} { error "no placed logic instance found" }
write_db $::env(BAD_OUT)
