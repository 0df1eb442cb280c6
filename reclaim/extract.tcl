# Throwaway extraction of a checkpoint. RECLAIM_JOB sets job: db, rules, out.

source $::env(RECLAIM_JOB)
read_db [dict get $job db]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $job rules]
write_spef [dict get $job out]
puts "reclaim: extraction done"
