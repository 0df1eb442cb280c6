# reduced block (2 x 2 array, 2 SRAMs) as the stock flow routed it
cells = 9000
design = "$reduced_design_json"

[files]
synth = "$reduced_start_dir/1_2_yosys.v"
odb = "$reduced_start_dir/6_final.odb"
gds = "$reduced_start_dir/6_final.gds"
