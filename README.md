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
block's smoke-test bench, reclaim on the reduced tile with one reroute round
(at most 10 downsizes and 10 removals, checked by `flow/check_round.tcl` to
have routed with every protected wire unchanged), the judge on its start and
result, and the planted faults, four of them at a time. Unit cases listed in
`tests/unit/misses.tsv` are known failures with their reasons; the runner
reports them as MISS and fails if one of them passes. It needs OpenROAD,
Yosys, Verilator, signoff and ORFS with the asap7 platform, which the machine
image provides; `.ci/run` installs tcllib where it is missing.

Full-size targets, outside CI:

| Target | What it does |
|---|---|
| `make compute_tile_base` | stock flow of the full compute tile up to the clock tree |
| `make sweep-recover_power` | global route to sign-off for each stock power-recovery value, from the same tree (`-j 3` runs them side by side) |
| `make start-compute_tile` | the start: the sweep branch with the lowest leakage whose routed slack is in the band (RP=10) |
| `make reclaim-compute_tile` | reclaim on the start, with a 90-minute budget and its default settings |
| `make replay-compute_tile` | the no-edit replay that measures rerun noise, rerouting the nets of the run's footprint batches |
| `make judge-compute_tile` | signoff on start and result, and the bars table; `JUDGE_NOISE="-noise_ps N -tns_noise_ps M"` passes the no-edit replay's largest WNS and TNS drop in a slow scene |
| `make release` | the start, the tool, the judge of both, the no-edit replay, and the bars with the replay's drop as the rerun noise (`tclsh flow/judge.tcl noise`) |

Build results go to `build/`, in folders named by the content of their
inputs, so a fresh checkout reuses finished stages.

## Status

The compute tile's start has the stock flow's power recovery on
(`RECOVER_POWER = 10`, 740/708 ps, 62% with a committed SRAM placement) and
is the judge's baseline (`runs/compute_tile/start.md`). The full-size
figures below come from the release run, `make -j2 release` in a clean clone
of commit 3421b02 (`runs/compute_tile/release.md`), unless the row names
another run. The tool's earlier runs are kept in
`runs/compute_tile/reclaim.md`; runs 1 to 4 were made on the earlier start
with the recovery off and no longer count. The reduced tile's figures come
from `.ci/run` in a fresh clone of commit 53c2cd9
(`runs/compute_tile_reduced/record.md`).

| Requirement | Bar | Measured | State |
|---|---|---|---|
| Fast-corner standard-cell leakage, full compute tile | at least 20% below the stock routed result | 129.097 to 66.670 uW, -48.4% | met |
| Setup WNS and TNS, slow corner, both modes | no worse than the start, beyond no-edit rerun noise | func_SS and div_SS 41.13 to 41.30 ps, TNS 0 to 0, rerun noise 0 (nothing rerouted) | met |
| Hold, max slew, max capacitance, both corners and modes | zero violations, apart from listed unfixable cases | hold 0 to 0 and capacitance 0 to 0; slew 78 (SS) and 36 (FF) in each mode to the same 78 and 36, the start's own, listed with their tries but not shown unfixable: the round that held their repairs was not kept | open |
| Area, DRC, legality, equivalence | area not larger, no new DRC, legal, logic equal | 5,913.983 to 5,913.983 um2, no new markers, legal, proved equal, frozen pass | met |
| Routed slow-corner WNS within 5 to 10% of the period | stock start | func 41.13 ps (5.6% of 740 ps; the DMA domain 57.7 ps, 8.1% of 708 ps), div 41.13 ps (5.6%) | met |
| Stock power recovery at its best value | stock start | 5, 10 and 25 routed from one tree; 10 has the lowest leakage in the band (144.79 uW by reclaim's measure, against 145.08 for 5; 25 reached 33.19 ps, 4.5%) | met |
| At least 40% LVT or SLVT after synthesis | full tile | 48.2% | met |
| Utilisation about 65% | full tile, routed | 65.6% (cells, taps and SRAMs over the core) | met |
| Start rebuilds to the same checksum | `make start-compute_tile` from an empty build folder | DEF, Verilog and SPEF identical, content checksum `2f6e1730...` repeated (clean clone of 25371a9, 36 minutes); the `.odb` differs in the checkout path and object-id order | met, on the content checksum |
| Footprint round with removals and repair upsizes at full size | runs by default, protected wires unchanged | reached and routed by default: 119 edits, 1,156 protected wires unchanged after each of three routes; not kept (4 new markers, 16 setup checks, worst 4.75 ps under its floor) | open |
| Run time well under two hours per block | full tile | reclaim 82 minutes (Vt phase 38, footprint phase 39); the release target 94 minutes; 38.7 GB peak over all processes | met |
| Change list replays; no-edit replay | full tile | no-edit replay ran and read the start's timing back exactly, with nothing to reroute; the replay with edits was not run on this result | open |
| CI, with one reroute round | about 20 minutes | 30.6 minutes for `.ci/run` in a fresh clone of 53c2cd9 (the release's code): unit 278 passed with 5 listed misses, bench 32 of 32, faults 5 of 5 caught, two rounds routed with all 274 protected wires unchanged (neither kept), bars pass, leakage 17.540 to 12.819 uW (-26.9%, reported) | met, over the time aim |
| Release run from a clean checkout (`make release`) | all of the above in one run | run at 3421b02 with the start rebuilt from empty beforehand; BARS FAIL on the start's slew violations only | run, bars not all met |

## Known issues

- The slew bar is missed on the new start. Its 78 slow-corner and 36
  fast-corner slew violations are the start's own, and the only round that
  carried their repairs at full size (the release run: upsizes of two
  drivers predicted to clear their nets, promotion of the reset net and two
  others) was not kept, because it left 4 new router markers and failed 16
  setup checks at near-critical MAC product registers, by up to 4.75 ps.
  Their cones hold the round's own edits (a downsize and the removal of two
  BUFx5 repeaters on an activation broadcast net for the worst two), which
  screening had passed on its wire estimates. On
  the earlier start the fast-corner slew bar was missed by three attempts
  (runs 2 to 4, `runs/compute_tile/reclaim.md`). The new start has had one
  full-size attempt with a round (the release run) and one without (run 5).
- The full-size round was routed three times in 39 minutes: the first route
  left 10 new markers, the second, which routes only the nets of the new
  markers again, cleared one of them, and the third dropped the two edits
  beside them and still left 4. In two trial runs on the reduced tile
  (code of e5b9772 on the CI start, and of 7b99a0b on its start with the
  recovery at 10, both with `footprint_batch_size 10`) that step cleared
  none of 5 new markers, so it costs a detailed route for little.
- The Vt phase stops at 45% of the budget. In the release run that fell in
  its first pass, with 4,700 candidates not tried and no second steps, so
  only 4 registers were swapped (run 5, with no share and three passes,
  swapped 2,182). Batches took 65 s on average. A batch whose one failing
  endpoint has no swap of the batch left in its cone is undone whole, as
  batch 5 was with 1,600 swaps; a port budget counts from the tree's mean
  arrival, which any register swap moves, so undoing the batch's register
  swaps first would probably save the rest, but this was not tried.
- Removal screening stops at 60% of the budget. In the release run it
  screened 48 repeaters and left 4,910 buffers `not_considered`; screening
  takes about 10 s a buffer at full size, because every trial retimes the
  block.
- The new start leaves 78 slow-corner and 36 fast-corner slew violations
  (the flow's recovery downsizes without a slew check, and no
  `repair_design` runs after it). The start repair by Vt steps mended none of
  them on the full tile (run 5: 0 of 80 start violations). Repair upsizes
  probe every larger size of the net's driver in its flavour and then
  promote the net, and they run only in the footprint round. When no size
  clears a net, the size with the best figure is screened first, which can
  be the largest and can use up the area that other repairs need.
- The reduced tile in CI keeps the flow's recovery off, unlike the full
  tile. At `RECOVER_POWER = 10` its start has 50 slew violations on three
  nets, the reset net among them. A reclaim run on that start (code of
  7b99a0b, `footprint_batch_size 10`) screened one size step of each driver
  as clearing them (INVx1 to INVx2 on the reset net, predicted +35.6 ps),
  but its first round failed 110 checks, among them setup by up to 6.2 ps
  at output ports and SRAM address registers, and its revert round, without
  the repairs, failed 30 slew checks of the reset net by 0.03 ps. Neither round was kept, so
  CI's judge would fail on the start's own violations. The unit suite on
  that start fails two cases besides the listed ones
  (`mend.slew_steps_the_driver_down`,
  `undo_cone.screening_stops_once_passing`), not yet traced.
- Five unit cases are listed misses in `tests/unit/misses.tsv`, each with its
  reason; the runner reports them as MISS and fails if one of them passes.
  Two are cases of the start repair whose planted slew limit no longer
  behaves as on the earlier reduced start, not yet traced. Two are removal
  cases: one expects M6 and M7 as the promotion pair, but the new reduced
  start has no wire on M7; in the other the merged-net estimate on the
  highest layer RC fails the chosen repeater for slew (-68 ps at div_slow),
  not yet traced. The fifth shows that a Vt step's delay share, measured on
  one sample per master pair, does not bound every instance: 50 of 4,133
  candidates on the reduced start add more than their estimate plus
  `vt_min_slack` (at worst 23.28 ps against 18.84 ps on a BUFx2), and
  screening has to undo what that lets through.
- A round holds the protected nets, the near-critical nets and the nets of
  the start's slew and capacitance violations, each on a copy of its wire
  whose first path is FIXED, which the detailed router never rips up. Every
  other net may still move, and on the reduced tile the router moved 5
  unedited nets besides those that the edits freed, none of them on a clock.
  The near-critical set is taken from the start's acceptance, not from the
  Vt result.
- Untested paths of the round: putting fillers back after a DRT-1231 stop on
  a held pin (a forced stop removed none), holding a failing cone's nets in
  the second round (no round has failed that way), and `hold_nets 0`. A wire
  point with a property stops the held-wire copy with an error (none occur
  on the compute tile).
- A buffer's role (repeater or hold fix) is read from the start acceptance's
  hold slack at the worst endpoint of its fan-out, with the main session's
  margin for the path through it. It labels the reasons and the summary, and
  screening judges every removal alike. The merged net's hold estimate uses
  the lowest layer capacitance, which is the placeholder 1e-10 pF/um that the
  platform gives M1, so hold is screened as if the wire had no capacitance.
- A buffer with an unconnected input or output has no reason code, so
  `reasons.tsv` stops the run with an internal error. The flow leaves no such
  buffer on the compute tile.
- Layer promotion is not screened; acceptance decides. A repair row that
  clears its violation keeps every resize that moved the figure. The revert's
  give-back of upsizes was checked in the main session only.
- A register swap is refused when an endpoint on its clock leaf is within
  `leaf_shift` (0.1 ps) of its floor. The figure is the clock-pin difference
  of DFFHQx4 and was not measured on the tile's own leaves.
- In `reasons.tsv` a `setup` row with no scene holds the main session's
  slack at the cell's output, not an acceptance slack, so it can be negative
  although every scene's WNS is positive (55 rows on the reduced tile).
- Screening reads the worst slack over the four scenes, so at the fast corner
  it predicts hold up to 38 ps too high and setup up to 86 ps too low (full
  tile, run 2). Acceptance is the authority. Screening undoes a failing
  endpoint's swaps by their estimated loss at that endpoint, and a load's
  loss is taken as zero.
- The stock flow's power recovery in OpenROAD 26Q2 keeps a move only while
  the worst slack stays above half of its value before the recovery, so it
  can spend half of what the repair left, and its downsizes are not checked
  against the slew limit. Every value above zero needs the global-route hook
  `flow/grt_report_power.tcl`, because the flow's `report_power` stops a
  multi-corner run (STA-0103).
- The start's `.odb` does not repeat byte for byte between builds, because
  Yosys keeps each cell's source path, which holds the checkout's folder, and
  the free-list order of object ids follows the run's history. The start's
  checksum is therefore taken over its DEF, Verilog and SPEF
  (`flow/start_checksum.sh`), which a rebuild from an empty build folder
  repeated exactly (`runs/compute_tile/start.md`).
- The router's checker takes about 29 GB on the full tile at 15 threads, so
  the marker check runs in a child with half the threads and only one
  full-size routing job fits on the machine at a time.
- CI took 30.6 minutes against its aim of 20 (fresh clone of 53c2cd9). The
  reduced tile's stock flow took 9 minutes and the tool 15, of which the
  footprint step took 8: screening, two rounds of about 100 s of routing
  each, and their marker checks.
- In CI neither round on the reduced tile was kept (53c2cd9). The first
  failed two setup checks that mending brought to one; the revert round
  failed one output port (`res_data[5]`) by 0.1 ps, which no edit's cone
  holds. Port budgets count from the tree's mean arrival, which any edit of
  a register's clock pin load moves. For the same reason the Vt acceptance
  undoes every register swap when a failure has no swap in its cone: on the
  reduced tile that undid all 661 register swaps, and the leakage cut is
  -26.9% against -36.9% on the earlier start with no register swaps.
- Repair upsizes are screened before removals, so the area ledger counts
  only the downsizes' freed area, not the removals'.
- signoff's DRC deck runs on 36 of the full die's 169 windows; the router's
  own checker covers the whole die.
- `fakeram7_256x32.lib` carries leakage (about 129 uW each at FF). The
  memories are left out of every leakage figure, as the bar asks.
- The DMA engine block is not built. It belongs to the second release.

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
