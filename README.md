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

The figures below come from the runs recorded in `runs/`. The reduced tile's
come from commit f849341; the full tile's start from the stock flow on the
sources of commit 291dedb (`runs/compute_tile/start.md`).

| Requirement | Bar | Measured | State |
|---|---|---|---|
| Fast-corner standard-cell leakage, full compute tile | at least 20% below the stock routed result | not judged: no frozen start yet. A Vt-only development run on the RP=0 start (680 ps) read 111.04 to 64.81 uW (-41.6%) by reclaim's own acceptance, with slow-corner WNS 7.39 to 7.97 ps and no new violation (`runs/compute_tile/reclaim.md`) | open |
| Setup WNS and TNS, slow corner, both modes | no worse than the start | reduced tile: func_slow 14.964 to 14.964 ps, div_slow 61.387 to 61.638 ps, TNS 0 to 0 (judge, fresh OpenSTA) | met on the reduced tile; full tile not judged |
| Hold, max slew, max capacitance, both corners and modes | zero violations | reduced tile: none before or after; full start: 16 slew violations at the slow corner left by the stock flow | met on the reduced tile; open on the full tile |
| Area, DRC, legality, equivalence | area not larger, no new DRC, legal, logic equal | reduced tile: area 1,230.4 to 1,230.4 um2, no new markers, legal, proved equal (signoff) | met on the reduced tile |
| Leakage on the reduced tile (not a bar) | reported only | 16.348 to 13.066 uW (-20.1%, signoff judge); 16.99 to 13.58 uW (-20.1%, reclaim's own) | reported |
| Routed slow-corner WNS within 5 to 10% of the period | stock start | 7.39 ps at 680 ps (1.1%), 14.21 ps at 720 ps (2.0%) | missed twice; next try a setup margin in the flow's repair |
| At least 40% LVT or SLVT after synthesis | full tile | 48.2% | met |
| Utilisation about 65% | full tile, routed | 57.7% (cells, taps and SRAMs over the core) | missed |
| Run time well under two hours per block | full tile | 91 minutes for the Vt-only development run, on a machine shared with four other runs | open until measured on the frozen start |
| CI | about 20 minutes | 39 minutes for `make test` in a fresh clone once the reduced tile's stock flow was built (judge 28 of them), plus that flow: 44 minutes on 3 cores shared with four other runs | over the aim |

## Known issues

- The full-size bars are not judged yet. Both full-size starts so far miss
  the slack band (7.39 ps, 1.1% of 680 ps; 14.21 ps, 2.0% of 720 ps), because
  the stock repair stops at zero slack on estimated parasitics and routing
  gives back only 7 to 14 ps. Both were built before the SRAM derate reached
  the SDCs, so they serve for development runs only. The next start uses a
  setup margin in the flow's repair of about 7% of the period, then the
  power-recovery sweep, freezing and `make judge-compute_tile`.
- The stock flow's power recovery stops every multi-corner run with a value
  above zero (STA-0103, `report_power` without a scene). The global-route hook
  `flow/grt_report_power.tcl` works around it. With the value 100 the flow's
  recovery took 38 minutes and saved 2.9% of its own leakage estimate; the
  values 50 and 10 were stopped for time, and the value 100 was still routing
  at the end of this work.
- The footprint phase (downsizing, buffer and hold-cell removal, layer
  promotion) is off by default. Its reroute child stalled for 30 minutes in
  detailed route's pin-query set-up on the reduced tile. Buffer removal and
  layer promotion are not built, so every buffer is listed as
  `not_considered`, and the way the router is asked for a lower-resistance
  layer on chosen nets is not settled.
- Registers keep their Vt by default, because a register's Vt swap moves its
  clock leaf by about 0.1 ps and with it the port budgets; this gives up part
  of the saving (29.1% on the reduced tile with registers swapped, 20.1%
  without).
- Slew and capacitance violations present at the start are not repaired;
  the full start has 16 at the slow corner. Hold misses at the start are
  mended by Vt changes, but no start so far has one, so that step has not run.
- Mending a failed reroute round by Vt changes before reverting is not built.
- No directed test yet for a change that breaks hold only at the slow corner,
  for a failed acceptance undoing only its cone, for a forced router stop,
  or for the reroute round's refusal to touch a protected net.
- The signoff judge takes about 28 minutes on the reduced tile, most of it in
  KLayout's DRC deck, which keeps CI near an hour against an aim of 20
  minutes.
- signoff's DRC deck runs on 36 of the die's 64 windows; the router's own
  checker covers the whole die.
- The mission text says the SRAM models have no power data;
  `fakeram7_256x32.lib` carries leakage (about 129 uW each at FF). The
  memories are left out of every leakage figure anyway.
- Utilisation of the full tile is 57.7% against about 65%, because
  `CORE_UTILIZATION = 55` sizes the core from an area that includes the SRAMs
  and the cells grew only 9% on the way to routing.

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
