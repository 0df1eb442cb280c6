# dont_touch on synchroniser links
# The net between the two stages of every synchroniser must stay a short,
# unbuffered wire, so repair and recovery leave it alone.
foreach net [[ord::get_db_block] getNets] {
    if {[string match "*meta*" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
