# Writes result.v and result.def from the accepted checkpoint.
# RECLAIM_JOB sets job: db, verilog, def.

source $::env(RECLAIM_JOB)
read_db [dict get $job db]
write_verilog [dict get $job verilog]
write_def [dict get $job def]
puts "reclaim: outputs done"
