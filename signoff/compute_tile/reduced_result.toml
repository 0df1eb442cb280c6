# reduced block after leakage recovery
cells = 9000
design = "$reduced_design_json"

[files]
synth = "$reduced_start_dir/1_2_yosys.v"
odb = "$reduced_result_dir/result.odb"
gds = "$reduced_result_dir/result.gds"

# Recovery swaps, resizes and removes cells and reroutes nets, so only the
# logic, the ports and the floorplan are held to the start.
[frozen]
start = "$reduced_start_dir/6_final.odb"
keep = ["logic", "ports", "pins", "outline"]
