# compute_tile sign-off, one variant per database (-D variant=NAME)
include = ["signoff/compute_tile.limits.toml", "signoff/compute_tile/$variant.toml"]
name = "compute_tile-$variant"

[vars]
variant = "start"
design_json = "tests/cases/compute_tile/design.json"
reduced_design_json = "tests/cases/compute_tile/design_reduced.json"
start_dir = "build/stock/compute_tile/results/asap7/compute_tile/base"
result_dir = "build/reclaim/compute_tile"
reduced_start_dir = "build/stock/compute_tile_reduced/results/asap7/compute_tile_reduced/base"
reduced_result_dir = "build/reclaim/compute_tile_reduced"

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/compute_tile/model/fakeram7_256x32.v"]
