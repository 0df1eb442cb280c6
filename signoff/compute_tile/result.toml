# full block after leakage recovery
cells = 45000
design = "$design_json"

[files]
synth = "$start_dir/1_2_yosys.v"
odb = "$result_dir/result.odb"
gds = "$result_dir/result.gds"

# Recovery swaps, resizes and removes cells and reroutes nets, so only the
# logic, the ports and the floorplan are held to the start.
[frozen]
start = "$start_dir/6_final.odb"
keep = ["logic", "ports", "pins", "outline"]
