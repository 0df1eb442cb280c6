# reclaim

reclaim recovers standard-cell leakage on an ASAP7 block after routing and
extraction. It raises cells to a higher threshold voltage where the slack
allows it, downsizes cells, and reroutes around each batch of footprint edits.
Every batch is judged at the slow and fast corners in both modes, with a 5%
derate, and is kept only if no sign-off floor is broken. A run writes the
edited block, a change list that replays on the same start, and a reason for
every cell left below its family's highest Vt and for every buffer kept.

The tool is a Tcl package for OpenROAD 26Q2 (`reclaim/`). The specification
is `doc/spec.rst`, the test blocks are described in `doc/blocks.rst`, and the
design review and its cases are kept in `doc/design_review.rst`.

## Running

A setup script declares the corners and modes and starts the run:

```tcl
reclaim_corner slow -role slow -liberty $slow_libs -spef start/6_final.spef -rcx_rules $rules
reclaim_corner fast -role fast -liberty $fast_libs -spef start/6_final.spef -rcx_rules $rules
reclaim_mode func -sdc sdc/func.sdc
reclaim_mode div  -sdc sdc/div.sdc
reclaim_layer_rc $platform/setRC.tcl
reclaim_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
reclaim_run -db start/6_final.odb -out out/run1
```

`bin/reclaim SETUP.tcl` runs it in a fresh OpenROAD. `flow/reclaim_setup.tcl`
is the setup used on the test blocks (environment `START`, `OUT`, `BLOCK_DIR`).

## Tests

`make test` is the test command. It builds the reduced compute tile (a 2 x 2
array with two SRAMs) through the stock flow, runs the unit suite, the block's
smoke-test bench, reclaim on the reduced tile, the judge on its start and
result, and the planted faults. It needs OpenROAD, Yosys, Verilator, signoff
and ORFS with the asap7 platform, which the machine image provides; `.ci/run`
installs tcllib where it is missing.

Full-size targets, outside CI:

| Target | What it does |
|---|---|
| `make compute_tile_base` | stock flow of the full compute tile up to the clock tree |
| `make sweep-recover_power` | global route to sign-off for each stock power-recovery value, from the same tree |
| `make start-compute_tile` | the frozen start |
| `make reclaim-compute_tile` | reclaim on the start |
| `make replay-compute_tile` | the no-edit replay that measures rerun noise |
| `make judge-compute_tile` | signoff on start and result, and the bars table |

Build results go to `build/`, in folders named by the content of their
inputs, so a fresh checkout reuses finished stages.

## Status

STATUS_TABLE

## Known issues

KNOWN_ISSUES

## Repository

| Path | Content |
|---|---|
| `reclaim/` | the package |
| `bin/reclaim` | the launcher |
| `flow/` | stock-flow settings and hooks, the content-hashed flow runner, the judge |
| `signoff/` | signoff configuration of the compute tile |
| `tests/unit/` | unit tests from the specification |
| `tests/cases/` | the compute tile (RTL, SDCs, bench, flow configs) and bad inputs |
| `tests/faults/` | the planted-fault table, its draw script and runner |
| `runs/` | records of the runs that decided something |
| `doc/` | specification, test blocks, design review |
