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
array with two SRAMs, with the flow's power recovery at 10 as on the full tile) through the stock flow, and runs the unit suite, the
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
is the judge's baseline (`runs/compute_tile/start.md`). The tool's
full-size figures below come from the release run of commit bbade1a,
`make -j2 release` in a clean clone with the build folder that holds the
start (`runs/compute_tile/release.md`), unless the row names another run.
Run 6 (`runs/compute_tile/reclaim.md`, code of b5f1343 in the working
checkout) is the best earlier run, and the release attempts of 83fbda5 and
5700cfc are recorded with it. Commit a24cb81, which should give the
downsize batch back (see Known issues), has not run at full size. The
reduced tile's figures come from CI rehearsals, `.ci/run` in fresh clones.

| Requirement | Bar | Measured | State |
|---|---|---|---|
| Fast-corner standard-cell leakage, full compute tile | at least 20% below the stock routed result | 129.097 to 70.468 uW, -45.4% (release of bbade1a); -48.8% in run 6 and in the attempt of 83fbda5 | met |
| Setup WNS and TNS, slow corner, both modes | no worse than the start, beyond no-edit rerun noise | func_SS and div_SS 41.1 to 41.3 ps, TNS 0 to 0 (release of bbade1a); its no-edit replay rerouted the round's nets and read WNS 41.25 ps, so the rerun noise on WNS and TNS is zero, although one endpoint lost 18.5 ps to the reroute alone | met |
| Hold, max slew, max capacitance, both corners and modes | zero violations, apart from listed unfixable cases | hold 0 and capacitance 0 throughout; slew 78 (SS), 36 (FF) and 55 (TT) in each mode to 23, 24 and 12 (release of bbade1a), against 26 and 18 at SS and FF in run 6. Left: the reset net (13 pins) and the net of `_68865_` (9), whose repair sizes were refused for area because the downsize batch was lost, and `net7737` at FF (24, BUFx24 SLVT, `largest`, promoted) | open |
| Area, DRC, legality, equivalence | area not larger, no new DRC, legal, logic equal | 5,913.983 to 5,911.592 um2, no new markers, legal, proved equal, frozen pass (release of bbade1a) | met |
| Routed slow-corner WNS within 5 to 10% of the period | stock start | func 41.13 ps (5.6% of 740 ps; the DMA domain 57.7 ps, 8.1% of 708 ps), div 41.13 ps (5.6%) | met |
| Stock power recovery at its best value | stock start | 5, 10 and 25 routed from one tree; 10 has the lowest leakage in the band (144.79 uW by reclaim's measure, against 145.08 for 5; 25 reached 33.19 ps, 4.5%) | met |
| At least 40% LVT or SLVT after synthesis | full tile | 48.2% | met |
| Utilisation about 65% | full tile, routed | 65.6% (cells, taps and SRAMs over the core) | met |
| Start rebuilds to the same checksum | `make start-compute_tile` from an empty build folder | DEF, Verilog and SPEF identical, content checksum `2f6e1730...` repeated (clean clone of 25371a9, 36 minutes); the `.odb` differs in the checkout path and object-id order | met, on the content checksum |
| Footprint round with removals and repair upsizes at full size | runs by default, protected wires unchanged | kept in the release of bbade1a: 45 edits (28 removals, 17 promotions), 1,156 protected wires unchanged, no new marker after the second route, 10 setup misses mended by 9 Vt steps; its downsize batch lost all 300 downsizes, so no repair size had area. Run 6 kept 240 edits with 192 downsizes and 2 repair upsizes | met, without downsizes in the release |
| Run time well under two hours per block | full tile | reclaim 79 minutes (release of bbade1a), 82 (attempt of 83fbda5, 36.9 GiB peak over all processes); 42.5 GiB peak with the judge, the replay and a CI rehearsal beside it | met |
| Change list replays; no-edit replay | full tile | the release's no-edit replay applied the change list without its edits (10,598 lines), rerouted 71 of its 73 nets (two per removal, one per promotion), with 2 new markers left after its marker pass, and read WNS 41.25 ps at SS; the replay with edits was not run | open, the replay with edits |
| CI, with one reroute round | about 20 minutes | 26.9 minutes for `.ci/run` on an idle machine (fresh clone of 1ef5496); 37.3 minutes for a fresh clone of fc779cf (the tool's current code; later commits are documents and a comment) beside the full-size release's replay, unit 372 passed with 6 listed misses, bench 32 of 32, faults caught, the round kept with every protected wire unchanged and no new marker, slew 50 to 0, bars pass, leakage 17.470 to 8.529 uW (-51.2%, reported) | met, over the time aim |
| Release run from a clean checkout (`make release`) | all of the above in one run | release of bbade1a: 114 minutes for the whole target, BARS FAIL on slew only; five clean-checkout attempts in all (3421b02, 9dfbb5e, 83fbda5, 5700cfc, bbade1a) | open |

## Known issues

- The slew bar is missed after more than three full-size attempts with a
  round (the releases of 3421b02, 9dfbb5e, 83fbda5 and bbade1a, and run 6).
  The best figures are 23 slow-corner pins in each mode (release of
  bbade1a) and 18 fast-corner pins (run 6). What limits them:
  - The reset net `core_rst_n` (13 pins). Its INVx1 driver at INVx2 breaks
    setup on the other load of its input net by about 1 ps. A size that
    breaks setup is now tried again with Vt steps on the broken paths
    (commit 284eff5), but in the release run every size was refused for
    area first, because the downsize batch was lost.
  - The buffer `place9036` behind it (13 pins): its upsize, allowed since
    423bb1d, was kept in the attempt of 83fbda5, whose round was lost.
  - The net of `_68865_` (9 pins at SS in the release run): a NOR2x2 size
    that needs 0.058 um2 of freed area.
  - `net7737` at the fast corner (18 to 24 pins): a BUFx24 SLVT driver,
    the largest of its family at the lowest Vt, drives 70 loads of 34 to
    59 fF, and promotion to M6 and M7 left -11 to -2 ps. Its loads are
    NAND2x1 and OA21x2, the smallest allowed sizes. Splitting the net is
    not in the tool's edit set, so this case is listed as unfixable by the
    tool, with its tries in `summary.json`.
- A reroute moves timing by itself. The no-edit replay of the release run
  rerouted 71 nets with no edit and cost one endpoint 18.5 ps, while WNS
  rose. Acceptance judges every endpoint against its floor, so such a move
  on a near-critical path fails the round and goes to mending.
- A downsize batch loses every downsize when one endpoint stays under its
  screening floor after the batch's own undo. In the attempts of 5700cfc
  and bbade1a this followed the Vt acceptance's cone undo, which most
  likely left endpoints under their floors before any downsize; this was
  not traced. Commit a24cb81 counts such an endpoint only where the batch
  makes it worse. It passed the unit cases, including one that fails on
  the old rule, but has not run at full size.
- A reroute round holds every net that its edits do not free, so a new
  marker comes from an edit, and later passes take the blamed edits back.
  In run 6 the first route left 15 new markers on the nets of five edits
  and the second was clean. A route of the full tile took 447 to 736 s of
  detailed routing on a shared machine, and holding every net adds about a
  minute. New markers left after the last pass still cost the whole round
  (design review, sixth round, row 12), and a pin-access stop on a freed
  net's pin reroutes the whole round without the edits on that net
  (row 14).
- The Vt phase stops at 45% of the budget. In the release run that fell in
  its first pass, with 4,700 candidates not tried and no second steps, so
  only 4 registers were swapped (run 5, with no share and three passes,
  swapped 2,182). Batches took 65 s on average. A batch whose one failing
  endpoint has no swap of the batch left in its cone is undone whole, as
  batch 5 was with 1,600 swaps; a port budget counts from the tree's mean
  arrival, which any register swap moves, so undoing the batch's register
  swaps first would probably save the rest, but this was not tried.
- Removal screening stops at 60% of the budget. In run 6 it screened 90
  repeaters and left 3,330 buffers `not_considered`; screening takes about
  10 s a buffer at full size, because every trial retimes the block.
- The screening guard `wire_guard` is off by default. At 2 ps it passed
  none of 300 downsizes at full size (release attempt of 9dfbb5e) and 1 or
  2 of 10 on the reduced tile, because an endpoint counts as lowered at any
  loss and the Vt phase leaves many endpoints within a few picoseconds of
  their floors. Without downsizes the repair upsizes have no freed area. The
  round relies on the 15 ps candidate filter, which reads the main
  session's absolute slack (more than 50 ps above acceptance at 382 of the
  reduced start's endpoints), and on mending and the revert round (design
  review, sixth round, rows 6 to 8).
- A repair size that breaks setup through its own input net is tried again
  with Vt steps down on the broken paths (`repair_steps` in the summary).
  Open rows of the seventh design review: the steps' hold check uses the
  screening floors, not the round's re-based ones (row 19); the steps stop
  at the touched floor, one `setup_guard` under what mending aims at
  (row 20); the change list does not name the size that a step serves, so
  a replay's marker pass can keep a step without its size (row 23); four
  CKINVDC drive pairs share a footprint and are taken for Vt flavours, so
  a CKINVDCx9p33 driver would record `largest` (row 24, only clock-tree
  dummy loads on the compute tile); a step that takes back a Vt swap is
  counted under both `vt_swaps` and `repair_steps` (row 25).
- Removal screening keeps `loss_guard` (0.2) of the slack a removal takes
  above the floor, because a merged net's estimate was at least 7 ps short
  of a 55 ps loss in the release attempt of 83fbda5. A downsize keeps its
  wires and takes no share. The Vt and screening budget shares
  were lowered to 0.4 and 0.55 after the attempt of 83fbda5 missed its
  second marker pass by the budget.
- Open rows of the sixth design review: a repair promotion is not estimated
  in the main session, so the rows downstream of it are screened against
  the unpromoted net (row 9); a later repair row can take back a hold row's
  gain (row 10); a marker pass routes the remaining edits without screening
  them again (row 11).
- The mend of a round is kept only if its Vt steps cost less leakage than
  the round's edits save. A round whose repairs clear start violations is
  lost with them when its mend costs more.
- Six unit cases are listed misses in `tests/unit/misses.tsv`, each with its
  reason; the runner reports them as MISS and fails if one of them passes.
  The sixth shows that a pin-access stop which takes back a repair size
  leaves its Vt steps in the round and on the checkpoint (design review,
  seventh round, row 22).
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
- Every unfreed net is held on a copy of its wire whose first path is
  FIXED, which the detailed router never rips up. A held net's slew still
  moves with the coupling to rerouted neighbours (0.07 ps on the reduced
  tile's reset net), so an open start violation is judged against the worse
  of its start and Vt figures. The near-critical set is taken from the
  start's acceptance, not from the Vt result.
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
- CI took 26.9 minutes against its aim of 20 on an idle machine (fresh
  clone of 1ef5496), and 36 to 40.5 minutes for fresh clones of later
  commits while a full-size release run shared the machine. The reduced tile's stock flow
  took about 9 minutes, and each route of its round about 100 s at 15
  threads.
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
