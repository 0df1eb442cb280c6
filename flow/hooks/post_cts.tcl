# timing repair against the built tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
