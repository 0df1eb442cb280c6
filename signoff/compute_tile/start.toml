# full block as the stock flow routed it
cells = 45000
design = "$design_json"

[files]
synth = "$start_dir/1_2_yosys.v"
odb = "$start_dir/6_final.odb"
gds = "$start_dir/6_final.gds"
