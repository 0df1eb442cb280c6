# reclaim

reclaim recovers standard-cell leakage on an ASAP7 block after routing and
extraction. It raises cells to a higher threshold voltage where the slack
allows it, downsizes cells, removes buffers and hold cells that timing no
longer needs, and reroutes around each batch of footprint edits.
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
array with two SRAMs) through the stock flow, and runs the unit suite, the
block's smoke-test bench, reclaim on the reduced tile, the judge on its start
and result, and the planted faults, four of them at a time. It needs OpenROAD,
Yosys, Verilator, signoff and ORFS with the asap7 platform, which the machine
image provides; `.ci/run` installs tcllib where it is missing.

Full-size targets, outside CI:

| Target | What it does |
|---|---|
| `make compute_tile_base` | stock flow of the full compute tile up to the clock tree |
| `make sweep-recover_power` | global route to sign-off for each stock power-recovery value, from the same tree (`-j 3` runs them side by side) |
| `make start-compute_tile` | the start: the sweep branch that gave the best result still meeting timing (RP=0) |
| `make reclaim-compute_tile` | reclaim on the start, with a 90-minute budget and the footprint phase on |
| `make replay-compute_tile` | the no-edit replay that measures rerun noise, rerouting the nets of the run's footprint batches |
| `make judge-compute_tile` | signoff on start and result, and the bars table; `JUDGE_NOISE="-noise_ps N -tns_noise_ps M"` passes the no-edit replay's largest WNS and TNS drop in a slow scene |

Build results go to `build/`, in folders named by the content of their
inputs, so a fresh checkout reuses finished stages.

## Status

The figures below come from the runs recorded in `runs/`. The reduced tile's
come from `.ci/run` in fresh clones of commits 7812a90, 118157d, a81caae,
7721d9b and 8eb3d7e
(`runs/compute_tile_reduced/record.md`). The full tile's start comes from the
stock flow on the sources of commit 8a11217 (`runs/compute_tile/start.md`),
and its reclaim figures from run 3 in `runs/compute_tile/reclaim.md`, made
with the code of commit 118157d and judged with `flow/judge.tcl` of the same
commit. Run 3 rerouted with the footprint phase on but kept its Vt
checkpoint, so its bars equal run 2's (code of commit 74f586e). Run 4 (code
of commit 2dc1398, with a noise allowance of 3.425 ps) kept its round and
cleared the fast-corner slew pins, but lost 1.11 ps of div WNS, so the
full-size target is back at run 3's settings.

| Requirement | Bar | Measured | State |
|---|---|---|---|
| Fast-corner standard-cell leakage, full compute tile | at least 20% below the stock routed result | 111.235 to 78.677 uW, -29.3% (judge) | met |
| Setup WNS and TNS, slow corner, both modes | no worse than the start, beyond no-edit rerun noise | full tile: func_SS 51.6745 to 51.6763 ps, div_SS 56.6063 to 57.1097 ps, TNS 0 to 0; reduced tile: func_SS 21.8 to 21.8 ps, div_SS 57.7 to 57.7 ps | met |
| Hold, max slew, max capacitance, both corners and modes | zero violations, apart from listed unfixable cases | full tile: hold 0, capacitance 0, slow-corner slew 1 to 0, fast-corner slew 4 to 4 in each mode (the start's own, listed `no_flavour`, slightly smaller; run 4 cleared them by promoting their net, at a div WNS of 55.4929 ps); reduced tile: none before or after | missed on the 4 fast-corner slew pins |
| Area, DRC, legality, equivalence | area not larger, no new DRC, legal, logic equal | full tile: 5,856.436 to 5,856.436 um2, no new markers, legal, proved equal, frozen pass; reduced tile: the same | met |
| Leakage on the reduced tile (not a bar) | reported only | 16.249 to 10.260 uW (-36.9%, judge) | reported |
| Routed slow-corner WNS within 5 to 10% of the period | stock start | func 51.67 ps (7.4% of 700 ps; the DMA domain 7.7% of 670 ps), div 56.61 ps (8.1%) | met |
| Stock power recovery at its best value | stock start | RP=0 kept: RP=100 saved 2.9% of leakage but left 690 slow-corner slew violations and 4.4% slack; RP=50 was not routed | met, with RP=50 unrouted |
| At least 40% LVT or SLVT after synthesis | full tile | 48.2% | met |
| Utilisation about 65% | full tile, routed | 60.7% (cells, taps and SRAMs over the core) | missed |
| Run time well under two hours per block | full tile | run 3: 89 minutes with a Vt phase of 42 minutes and two reroute rounds in 43 minutes; run 4: 71 minutes with one round in 20 minutes; 2.3 GB in the main session, 35.6 to 40.6 GB for all processes at peak | met, but not well under |
| Change list replays | full tile | `reclaim_replay` gave a `result.v` identical to the run's in runs 3 and 4, and in run 4 with its reroute the same WNS to 1e-4 ps | met |
| CI | about 20 minutes | 19.0 minutes for `.ci/run` in a fresh clone of 8eb3d7e on an idle machine (unit 191 passed and `hold.tcl` left to `make unit-hold`, bench 32 of 32, faults 4 of 4 caught, bars pass); 26.0 to 26.2 minutes beside a full-size reroute | met |

## Known issues

- The full tile's four fast-corner slew violations at the start
  (place8080/A, _50495_/B, _50613_/B, _47990_/A, 0.8 to 4.0 ps over the
  160 ps limit) are still there after run 3, 0.1 to 0.15 ps smaller, and are
  listed with `no_flavour`. Three attempts have missed this bar. The start
  repair by Vt has no faster flavour for their SLVT driver (runs 2 and 3).
  Promoting their net to M6 and M7 clears all four (76 ps against 164 ps),
  but with no noise allowance router noise failed that round (run 3). With
  the worst endpoint loss of a no-edit reroute as the allowance (3.425 ps)
  the round was kept and the pins were cleared, but the div WNS fell from
  56.6063 to 55.4929 ps (run 4). The cause is the allowance itself, which
  is one figure for the whole block. An allowance per endpoint, or a floor
  that keeps each scene's WNS within the no-edit reroute's own change, is not
  built.
- With no noise allowance the full tile's footprint round does not pass
  acceptance. In run 3 the router moved nets that nobody had edited, and 21
  near-critical setup endpoints lost 0.003 to 0.71 ps. Mending by Vt cleared
  18 of them, and the second round failed on the same endpoints by the same
  amounts. The downsizes that screening passes save little (0.1% of leakage
  in run 4).
- Screening reads the worst slack over the four scenes, so at the fast corner
  it predicts hold up to 38 ps too high and setup up to 86 ps too low (full
  tile, run 2). Acceptance is the authority and undoes what screening let
  through, but a hold-limited batch can need a retry.
- A Vt batch's swaps often share the cones of the few hundred endpoints near
  the WNS, so the first pass kept 4 to 69% of each batch on the full tile,
  and the swaps undone in screening are not tried again.
- The stock flow's power recovery in OpenROAD 26Q2 spends the setup margin
  that the repair leaves (42.5 to about 20 ps at global route for the values
  50 and 100) and is not checked against the slow corner's slew limit, so the
  value 100 left 690 pins over 160 ps. Every value above zero also needs the
  global-route hook `flow/grt_report_power.tcl`, because the flow's
  `report_power` stops a multi-corner run (STA-0103). The value 50 was
  stopped in its first routing pass to free memory for the others, and is
  recorded with its global-route figures only.
- Utilisation of the full tile is 60.7% against about 65%. At
  `CORE_UTILIZATION = 62` the hold buffers that the flow puts in front of the
  SRAM inputs found no site beside the macros (DPL-0036), because the macro
  placer packs the SRAMs into groups with their pins facing each other or the
  die edge. A floorplan with the pins facing the logic was not tried.
- The footprint phase (downsizing, layer promotion and the reroute round)
  is off by default, and the reduced tile in CI runs without it, so CI does
  not exercise a reroute. The full-size target turns it on. With the plain
  router a round rips up and reroutes nets that nobody edited, clock trunks
  among them. On the full start one promoted net moved 22 clock nets and 5
  other nets and cost 0.19 ps of func WNS (`runs/compute_tile/reclaim.md`),
  which a noise allowance of zero rejects.
- A round holds only the protected and near-critical nets (324 nets on the
  reduced tile), each on a copy of its wire whose first path is FIXED, which
  the detailed router never rips up. Every other net may still move, and on
  the reduced tile the router moved 5 unedited nets besides those that the
  edits freed, none of them on a clock.
- Pin `_11322_/B` of the reduced tile (an XOR2x1 under a DECAPx10) has no
  access point whenever access points are computed afresh. Plain rounds
  stopped there once with DRT-1231 and routed again with that net's wires
  destroyed. None of the ten held routes on the reduced tile stopped there,
  probably because its net was never ripped up.
- The router's checker takes about 29 GB on the full tile at 15 threads, so
  the marker check runs in a child with half the threads and only one
  full-size routing job fits on the machine at a time.
- The router's own checker finds none of the Lef58EolKeepOut and spacing
  markers that a reroute can leave at a load pin, but the checker on the
  written database does. Such a marker stays however often the net is
  routed, so the round drops the edit that freed the net and routes again
  without it, which costs the reduced tile about 7 minutes a time.
- Mending reads the worst slack over the four scenes in the main session,
  whose wires are the start's. Acceptance on the round's own extraction
  decides, so a wrong prediction costs leakage or fails the mend. Slew and
  capacitance mending takes one step on the driver even when that does not
  cover the shortfall.
- Repair upsizes and layer promotion are built for the start's hold, slew
  and capacitance violations that the Vt phase left.
- A register swap is refused when an endpoint on its clock leaf is within
  `leaf_shift` (0.1 ps) of its floor. The figure is the clock-pin difference
  of DFFHQx4 and was not measured on the tile's own leaves.
- A repair row that clears its violation keeps every resize that moved the
  figure, however little each gained. The give-back of a row that leaves its
  violation open was checked in the main session only, not through a
  reroute round (see `runs/compute_tile_reduced/registers_upsizes.md`).
- Removal screening takes about 2 s a buffer on the reduced tile (455
  candidates in about 15 minutes on a shared machine), because every trial
  retimes the block and reads every endpoint. The full tile's 4,311 buffers
  would not fit its time budget, and the budget then leaves the rest as
  `not_considered`.
- A buffer's role (repeater or hold fix) is read from the start
  acceptance's hold slack at the worst endpoint of its fan-out, with the
  main session's margin for the path through it. It is a label for the
  reasons and the summary only, and screening judges every removal alike.
- The merged net's hold estimate uses the lowest layer capacitance, which
  is the placeholder 1e-10 pF/um that the platform gives M1, so hold is
  screened as if the wire had no capacitance.
- A buffer with an unconnected input or output is no removal candidate and
  has no reason code, so `reasons.tsv` stops the run with an internal error.
  The flow leaves no such buffer on the compute tile.
- The main session's fast-corner slews differ from acceptance (116 ps
  against 133 ps on one reduced-tile pin), so the start repair can pass a
  step that acceptance then finds short. `reasons.tsv` follows the repair's
  own outcome, not the final acceptance.
- Screening undoes a failing endpoint's swaps by their estimated loss at
  that endpoint. A load's loss is taken as zero, so a load swap that did
  cause a miss is undone only after every path cell.
- The flow runner's content key holds the absolute path of the global-route
  hook, so a checkout in another folder rebuilds the power-recovery branches.
- CI is at its aim of 20 minutes only on a lightly loaded machine: a fresh
  clone took 20.5 and 20.7 minutes with one other run beside it, and 42
  beside several others. Most of it is the reduced tile's stock flow (10 to 22 minutes) and
  signoff's DRC deck (5 to 10 minutes a database).
- signoff's DRC deck runs on 40 of the full die's 196 windows; the router's
  own checker covers the whole die.
- `fakeram7_256x32.lib` carries leakage (about 129 uW each at FF). The
  memories are left out of every leakage figure, as the bar asks.

## Repository

| Path | Content |
|---|---|
| `reclaim/` | the package |
| `bin/reclaim` | the launcher |
| `flow/` | stock-flow settings and hooks, the content-hashed flow runner, the judge |
| `signoff/` | signoff configuration of the compute tile |
| `tests/unit/` | unit tests from the specification |
| `tests/cases/` | the compute tile (RTL, SDCs, bench, flow configs), bad inputs and router marker reports |
| `tests/faults/` | the planted-fault table, its draw script and runner |
| `runs/` | records of the runs that decided something |
| `doc/` | specification, test blocks, design review |
