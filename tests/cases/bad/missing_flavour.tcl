# A corner list whose Liberty lacks one unused Vt flavour of a family in use.
# BAD_TAG picks the corner (SS or FF), and the copy is written to BAD_OUT.
source $::env(UNIT_SETUP)
read_db $::env(BAD_IN)/6_final.odb
set used [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set used [[$inst getMaster] getName] 1
}

# ASAP7 names carry the flavour, which only this generator relies on
set dropped ""
foreach master [lsort [dict keys $used]] {
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base]} { continue }
    foreach suffix {R L SL} {
        set other $base$suffix
        if {![dict exists $used $other] && [[ord::get_db] findMaster $other] ne "NULL"} {
            set dropped $other
            set kept $master
            break
        }
    }
    if {$dropped ne ""} { break }
}
if {$dropped eq ""} { error "every flavour of every family in use is used" }

set libraries [corner_libs $::env(BAD_TAG)]
set index -1
foreach path $libraries {
    incr index
    set channel [open [expr {[string match *.gz $path] ? "|zcat [list $path]" : $path}]]
    set text [read $channel]
    close $channel
    set begin [string first "\n  cell ($dropped)" $text]
    if {$begin < 0} { continue }
    set end [string first "\n  cell (" $text [expr {$begin + 1}]]
    if {$end < 0} { set end [string last "\n\}" $text] }
    set copy [file join $::env(BAD_OUT) [file tail [regsub {\.gz$} $path ""]]]
    set channel [open $copy w]
    puts -nonewline $channel [string replace $text $begin [expr {$end - 1}]]
    close $channel
    lset libraries $index $copy
    set channel [open [file join $::env(BAD_OUT) corner.tcl] w]
    puts $channel [list set libraries $libraries]
    puts $channel [list set dropped $dropped]
    puts $channel [list set kept $kept]
    close $channel
    puts "dropped $dropped from [file tail $path], $kept is in use"
    exit 0
}
error "no Liberty file of $::env(BAD_TAG) holds $dropped"
