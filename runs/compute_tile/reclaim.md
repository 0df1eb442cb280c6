# Compute tile, reclaim at full size

Runs 5 and 6 start from the new start of `start.md` (the flow's power
recovery at 10, SHA-256 `c3644482...`), and only runs on that start count
for the bars from now on. Runs 1 to 4 start from the earlier start with the recovery off
(SHA-256 `884d5210...`), keep registers at their Vt, and are kept as the
record of how the tool got here. Every run uses `make reclaim-compute_tile`
with its 90-minute budget and 15 threads, and is judged by
`tclsh flow/judge.tcl run result` and `bars` beside the start's own judge
run. The machine had 15 cores and 47 GB. Run 2's result was judged from a
second checkout, so its bars were collected again with the judge of commit
7812a90, which compares the constraint files by content rather than by path.

## Run 6, the held round kept, main session on the code of commit b5f1343

`make -j2 release` in the working checkout, started on the code of commit
b5f1343: the reroute round holds every net that its edits do not free,
drops the edits that new markers blame, and downsizes or removes a cell
only with 15 ps of setup slack through it (and through the driver of a
removal's input net). The main session read the package at its start. The
children (reroute, marker count, mending, acceptance) read it when each
started, by which time the checkout held later commits that changed the
main session's footprint procedures but none of the children's own. The
machine was shared with reduced-tile runs and unit tests, and the release
run of the next section started while its judge ran.

The round was kept. Its first route (245 edits, 515 nets freed, 50,276
held) left 15 new markers on the nets of five edits. The second route from
the base without them was clean, with 19 of the start's markers gone. 26
setup checks failed, by 0.9 ps at worst, all at MAC product registers, and
39 Vt steps mended them at 284 nW of leakage against the 621 nW that the
round's edits save.

```
reclaim: footprint36_0: 480 markers against 484 at the start, 15 new (Metal Spacing 3, Lef58EolKeepOut 10, Min Width 1, Corner Spacing 1)
reclaim: footprint36_0_pass1: 465 markers against 484 at the start, 0 new ()
reclaim: footprint36_0: 240 edits, 465 markers with 0 new and 19 gone, 26 failing checks
reclaim: footprint36_0_mend: 0 failing checks
reclaim: footprint36_0_mend: the steps add 283755.0 pW of leakage, the edits save 621413.9 pW
```

| Bar (judge, fresh processes) | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 129.097 | 66.080 (-48.8%) | PASS |
| Setup WNS, func_SS and div_SS (ps) | 41.1 | 42.1 | PASS |
| Setup TNS (ps) | 0 | 0 | PASS |
| Hold, capacitance, every scene | 0 | 0 | PASS |
| Max slew violations, SS / FF / TT, each mode | 78 / 36 / 55 | 26 / 18 / 4 | FAIL |
| Standard-cell area (um2) | 5,913.983 | 5,905.512 | PASS |
| DRC beyond stock rules, router markers | 0, 0 | 0, 0 | PASS |
| Legal, logic equal, frozen | pass | pass | PASS |

The round kept 192 downsizes, 38 buffer removals, 8 promotions and two
repair upsizes (`_68860_` INVx1 to INVx2 and `_68865_` NOR2x1 to NOR2x2,
which cleared their nets' 10 slow-corner pins). The promotion of `net7737`,
whose BUFx24 SLVT driver has no larger size or lower Vt, cleared its 34
slow-corner pins and 18 of its 36 fast-corner ones. The 26 slow-corner pins
left are the reset net `core_rst_n` (13), whose INVx2 broke setup elsewhere
at 41.19 ps against a floor of 42.13 ps, and the buffer `place9036` that it
feeds (13), whose every size was refused because it made the reset net's
own violation, mended by Vt from -109.38 to -29.40 ps, 0.05 ps worse. The
second refusal is fixed in commit 423bb1d (a repair may take an open
violation back to its start figure, as the round's judge allows).

| Step | Seconds |
|---|---|
| Read, extraction check | 125 |
| Start acceptance | 93 |
| Vt phase | 2,224 |
| Vt acceptance | 63 |
| Footprint phase (screening, two routes, mending) | 2,674 |
| Finish | 46 |
| Total | 5,224 (87 minutes) |

The detailed routes took 736 s and 447 s with the machine shared, against
391 s for the earlier release round's 119 edits. The processes of the
target peaked at 36.9 GiB, during the start checkpoint's marker count. The
no-edit replay was stopped by the kernel's out-of-memory killer in its own
marker count (32 GB), while the release run and a CI rehearsal shared the
machine, so this run has no measured rerun noise; its WNS rose by 1.0 ps,
so the bar holds at any noise up to that.

## Release attempts 1 and 2, stopped

Both attempts ran `make -j2 release` in a clean clone, with the start that
`make start-compute_tile` had rebuilt from an empty build folder (see
`runs/compute_tile/start.md`). Each was stopped by hand once its log showed
a fault, and neither reached the judge.

Attempt 1 (commit 7b99a0b) sent each Vt candidate to the highest flavour
whose cost its slack covered, so SLVT cells with ample slack went straight
to RVT. Its batches 5 to 17 kept 3 to 193 of 400 swaps, against 300 to 380
in run 5, because two-step swaps spent the path slack that first steps of
other cells needed. A review of the change worked the same case from the
ASAP7 tables (ten SLVT inverters in series end with six of them back at
SLVT and 7.3 times the leakage of ten single steps) and showed that one
sample instance per master pair set every cell's cost whatever its load.
The fix went back to one step a pass, costed by each cell's own worst arc
delay times the step's delay share (commit 5fb948e).

Attempt 2 (commit 5fb948e) kept 378, 787 and 1,390 swaps in its first
three batches as the batch size doubled, and its Vt phase stopped at its
budget share after 2,316 s and 37 batches, with 4,700 candidates of the
first pass not tried. The Vt acceptance passed at once. The footprint phase
then spent its time on the repair rows of the reset net: every size of its
INVx1 driver failed screening on setup, from 41.19 ps at INVx2 down to
-0.17 ps at CKINVDCx20, and each of the 13 violating pins on that net
(run 5's start repair lists them) began the same ten sizes again, about
10 s a screening. The attempt was stopped after 19 of these screenings.

```
reclaim:   repair upsize of _68726_ to INVx2_ASAP7_75t_SL for slew at g_mem[3].ce_q$_DFF_PN0_/RESETN: setup 41.19
reclaim:   repair upsize of _68726_ to CKINVDCx20_ASAP7_75t_SL for slew at g_mem[3].ce_q$_DFF_PN0_/RESETN: setup -0.17
reclaim:   repair upsize of _68726_ to INVx2_ASAP7_75t_SL for slew at place9030/A: setup 41.19
```

The fix (commit 3421b02) lets the later rows of a net share its first
row's sizing, stops the larger sizes of a driver once a size has broken
setup or hold elsewhere, and stops the repair rows at the removal
screening's budget share.

## Run 5, code of commit f6ec91c, new start

Run 5 is the first with every part of the footprint phase merged (held nets
on FIXED wires, protected-wire comparison, markers by rule and location,
buffer and hold-cell removal, repair upsizes) and with registers as Vt
candidates. It ran from a worktree at f6ec91c beside CI rehearsals and unit
runs on the same machine.

The Vt phase took the whole budget. With the registers there were 26,167
candidates in the first pass (the earlier start had about 19,000), and the
first pass kept 40 to 96% of each batch, against 4 to 69% in run 2, because
screening now undoes the swap with the largest estimated loss first. Three
passes took 4,133 s. The 80% mark of the budget fell in the third pass, so
no footprint round started, and no downsize, removal, repair upsize or
promotion was tried. The start repair by Vt steps mended none of the 80 start
violations (all slew, on the reset and SRAM-enable nets that the flow's
recovery left), so they stay, and with them the slew bar fails.

```
reclaim: start violations: 0 of 80 mended with 3 swaps
reclaim: Vt pass 0: 26167 candidates
reclaim: Vt pass 1: 4136 candidates
reclaim: Vt pass 2: 291 candidates
reclaim: step vt took 4132.7 s
reclaim: done: 11993 swaps; outputs in /var/cache/reclaim-build/reclaim/compute_tile
```

| Edit | Count | Fast-corner Liberty leakage saved (uW) |
|---|---|---|
| Vt swaps of logic cells | 9,811 | 79.33 |
| Vt swaps of registers | 2,182 | 5.37 |
| Downsizes, removals, upsizes, promotions | 0 (no round) | 0 |
| Undone in screening | 6,479 | |
| Undone by acceptance | 0 | |

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 129.097 | 72.407 (-43.9%) | PASS |
| Setup WNS, func_SS and div_SS (ps) | 41.13 | 41.45 | PASS |
| Setup TNS, both slow scenes | 0 | 0 | PASS |
| Hold violations, every scene | 0 | 0 | PASS |
| Max slew violations, SS / FF, each mode | 78 / 36 | 78 / 36 | FAIL (the start's own) |
| Max capacitance violations | 0 | 0 | PASS |
| Standard-cell area (um2) | 5,913.983 | 5,913.983 | PASS |
| DRC beyond stock rules, router markers | 0, 0 | 0, 0 | PASS |
| Legal placement, logic equal, frozen | pass | pass | PASS |

Time by step: read 85 s, start acceptance 69 s, Vt phase 4,133 s, Vt
acceptance 52 s, outputs 68 s, 4,406 s in all (73 minutes). The main session
peaked at 2.3 GB and all processes together at 6.5 GB (no routing child
ran). The bars were judged with no rerun noise, because the Vt phase changes
no wire. No change-list replay and no no-edit replay were run on this result.

Not checked at full size: anything of the footprint phase. It ran on the
reduced tile in CI (see `runs/compute_tile_reduced/record.md`). The next
full-size run needs a budget split between the two phases, or a faster Vt
phase, so that the round is reached.

## Run 4, code of commit 2dc1398, noise allowance 3.425 ps

Run 4 repeated run 3 with the noise allowance that the no-edit reroute below
measured, taken off the floors of the rerouted batch only. Its Vt phase was
run 3's again (7,085 swaps), and the same round of one promotion and 42
downsizes passed acceptance at once: 414 markers against 415 and no failing
check. The promotion cleared the start's four fast-corner slew violations.
But the allowance was too loose. The worst div endpoint lost 3.6 ps in the
round, from 59.13 ps after the Vt phase to 55.49 ps, while the no-edit
reroute had moved it by only 0.54 ps. Most of that loss is the edits' own,
and the allowance, taken from an endpoint with 168 ps of slack, let it
through. The div WNS ended 1.11 ps below the start.

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 111.235 | 78.590 (-29.3%) | PASS |
| Setup WNS, func_SS (ps) | 51.6745 | 51.4878 | PASS (no-edit reroute 51.4861) |
| Setup WNS, div_SS (ps) | 56.6063 | 55.4929 | FAIL (no-edit reroute 56.6511) |
| Setup TNS, both slow scenes | 0 | 0 | PASS |
| Hold violations, six scenes | 0 | 0 | PASS |
| Max slew violations, six scenes | 1 at SS and 4 at FF in each mode | 0 | PASS |
| Max capacitance violations, six scenes | 0 | 0 | PASS |
| Standard-cell area (um2) | 5,856.436 | 5,855.211 | PASS |
| DRC beyond stock rules, router markers | 0, 0 | 0, 0 | PASS (stock-rule markers 10,422 to 10,441, not judged) |
| Legal placement, logic equal, frozen | pass | pass | PASS |

```
reclaim: footprint72_0: 43 edits, DRC markers 414 (start 415), 0 failing checks
g_row[1].g_col[6].u_pe.product[14]$_DFFE_PP_/D   start 73.0227   Vt 59.1274   round 55.4929   (div_slow)
| Setup WNS, div_SS (ps) | 56.6 | 55.5 | no worse than start less 0.1884 ps | FAIL |
judge: BARS FAIL compute_tile
```

Run 4's own no-edit replay rerouted the same nets and gave the figures of
the measurement below to the last digit. The bars above take as the rerun
noise the largest drop of a slow scene's WNS in that replay, 0.1884 ps in
func (`bars ... -noise_ps 0.1884`), because the bar is on WNS. With the
worst endpoint loss (3.425 ps) as the noise instead, the judge passes every
bar, but that reading would excuse a loss that the reroute alone never
caused at the WNS.

The downsizes saved little: reclaim's own leakage figure went from 87.77 uW
after the Vt phase to 87.66 uW. The run took 4,281 s (71 minutes): read 99,
start acceptance 70, Vt phase 2,847, Vt acceptance 49, footprint phase 1,212
(one round, its route 830 s with one DRT-1231 stop), finish 5. The main
session peaked at 2.3 GB and the processes of the make target at 40.6 GB.

The change list replayed on the start, footprint batch and reroute included,
gave a `result.v` identical to the run's and the same slow-corner WNS in both
modes (51.4878 and 55.4929 ps), so the router repeated its route exactly.

A single allowance taken from the worst endpoint anywhere in the block is
the wrong measure for endpoints near the WNS. The full-size target is back
at no allowance, which gives run 3's result. What the allowance would need is
each endpoint's own loss in the no-edit reroute, or a floor that keeps each
scene's WNS within what the no-edit reroute did to it, and neither is built.

## Run 3, code of commit 118157d, footprint phase on

Run 3 was the first full-size run to reroute. Its Vt phase repeated run 2's
exactly (7,085 swaps), and its footprint round was routed, counted, extracted
and judged, but router noise failed acceptance in both rounds, so the Vt
checkpoint became the result. The bars are run 2's to the last digit.

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 111.235 | 78.677 (-29.3%) | PASS |
| Setup WNS, func_SS (ps) | 51.6745 | 51.6763 | PASS |
| Setup WNS, div_SS (ps) | 56.6063 | 57.1097 | PASS |
| Setup TNS, both slow scenes | 0 | 0 | PASS |
| Hold violations, six scenes | 0 | 0 | PASS |
| Max slew violations, func_SS and div_SS | 1 | 0 | PASS |
| Max slew violations, func_FF and div_FF | 4 | 4 | FAIL |
| Max capacitance violations, six scenes | 0 | 0 | PASS |
| Standard-cell area (um2) | 5,856.436 | 5,856.436 | PASS |
| DRC beyond stock rules, router markers | 0, 0 | 0, 0 | PASS |
| Legal placement, logic equal, frozen | pass | pass | PASS |

The footprint batch promoted net8082 (the net of the four fast-corner slew
pins) to M6 and M7 and took 42 of the 300 downsizes that screening tried.
The round stopped once with DRT-1231 on a synchroniser's reset pin, and the
retry routed it. The router's checker then read 414 markers against 415 at
the start, so no marker pass was needed. Acceptance found 21 setup endpoints
below their floors, all of them near-critical endpoints that lost 0.003 to
0.71 ps to nets that the router moved.

```
reclaim: footprint72_0: 43 edits, DRC markers 414 (start 415), 21 failing checks
reclaim:   func_slow {u_cmd_fifo.store[0][30]$_DFFE_PP_/D} setup 51.487759 51.6745
reclaim:   div_slow {g_row[0].g_col[7].u_pe.product[14]$_DFFE_PP_/D} setup 56.900928 57.606331
reclaim: footprint72_0: 77 Vt steps to mend 21 failing checks
reclaim: footprint72_0_mend: 3 failing checks
reclaim: footprint72_1: 19 edits, DRC markers 414 (start 415), 20 failing checks
```

Mending took 77 Vt steps and cleared 18 of the 21. Two div endpoints did not
move at all, and one got slightly worse, so the round was reverted. The
second round dropped the 24 edits in the failing cones and routed the other
19, and the same endpoints failed by the same amounts (the func endpoint at
51.487759 ps both times). The loss therefore comes from nets that the router
moves whatever the edits are, which is what the noise allowance is for, and
the allowance was zero. The promotion test below lost 0.19 ps on the same
func endpoint.

| Step | Seconds |
|---|---|
| read and SPEF check | 82 |
| start acceptance | 70 |
| start repair and Vt phase | 2,543 |
| Vt acceptance | 39 |
| footprint screening and the start's marker count (77 s) | about 220 |
| round 0: route (329 s to the stop, 395 s after it) | 740 |
| round 0: marker count, extraction and acceptance | about 200 |
| mending (77 steps) and its acceptance | about 500 |
| round 1: route, marker count, extraction and acceptance | about 940 |
| footprint phase in all | 2,566 |
| finish | 20 |
| total | 5,319 (89 minutes) |

The main session peaked at 2.3 GB. The processes of the run together peaked
at 35.6 GB, during the second round's detailed route (RSS sampled every 5 s
from the first round on; the Vt phase's children were not summed correctly
and are left out). The reasons file lists 17,878 cells left at low Vt for
setup, 2,837 registers, 327 clock cells, 27 cells whose downsize the round
dropped (`acceptance`), and 4,311 buffers not considered. The no-edit replay
had no footprint batch to reroute and read zero loss in every scene, so it
measured no noise. The change list replayed on the start gave a `result.v`
identical to the run's.

## Noise of a no-edit reroute, code of commit fd3d156

To measure the rerun noise of run 3's round, we added its first round's 43
edits to run 3's change list as a footprint batch and replayed the list on the
start with `-no_edits`. Every instance kept its start master, and the 42 cells
and the promoted net were routed again as they were. The route stopped once
with DRT-1231 after 526 s and finished 634 s after the retry.

| Scene | Setup WNS, start (ps) | Setup WNS, rerouted (ps) | Worst endpoint loss (ps) |
|---|---|---|---|
| func_slow | 51.6745 | 51.4861 | 3.425 |
| div_slow | 56.6063 | 56.6511 | 3.425 |
| func_fast | 193.3155 | 193.2706 | 4.401 |
| div_fast | 258.6047 | 259.2477 | 4.401 |

The func WNS moved by 0.188 ps with no edit at all, as in run 3's rounds
(51.4878 ps) and in the promotion test (51.487 ps). The worst endpoint loss
at the slow corner, 3.425 ps, became the noise allowance of run 4 (commit
2dc1398), as the specification's Margins section defines it, and was
withdrawn after run 4. Since commit a81caae the allowance comes off the
floors of a rerouted batch only, so the Vt phase cannot spend it. The worst
loss was at an endpoint with 168 ps of slack, and the 11 endpoints within 5 ps
of the WNS in each slow scene lost 0.80 ps at most.

## Run 2, code of commit 74f586e

Run 2 cut fast-corner standard-cell leakage by 29.3% by the judge's figure and
met every bar but one. Both slow-corner WNS figures rose a little. The miss is
the start's own four fast-corner slew violations, which are still there and
slightly smaller. Their drivers are already at SLVT, so no Vt step can mend
them, and upsizing a driver needs the reroute round, which is off.

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 111.235 | 78.677 (-29.3%) | PASS |
| Setup WNS, func_SS (ps) | 51.6745 | 51.6763 | PASS |
| Setup WNS, div_SS (ps) | 56.6063 | 57.1097 | PASS |
| Setup TNS, both slow scenes | 0 | 0 | PASS |
| Hold violations, six scenes | 0 | 0 | PASS |
| Max slew violations, func_SS and div_SS | 1 | 0 | PASS (mended by the start repair) |
| Max slew violations, func_FF and div_FF | 4 | 4 | FAIL (start's own, listed `no_flavour`) |
| Max capacitance violations, six scenes | 0 | 0 | PASS |
| Standard-cell area (um2) | 5,856.436 | 5,856.436 | PASS |
| DRC beyond stock rules, router markers | 0, 0 | 0, 0 | PASS |
| Legal placement, logic equal, frozen | pass | pass | PASS |

```
fail slew/func/FF: 4 pins over; worst place8080/A 0.1639 ns (at most 0.16), _50495_/B 0.1636 ns (at most 0.16)
judge: BARS FAIL compute_tile, table in build/judge/compute_tile/bars.md
```

The start repair mended the one slow-corner slew violation (hold10470/A) by
moving its driver from RVT to LVT, and listed the four fast-corner ones with
`no_flavour` in `summary.json`. The ranked batches took them from -4.02,
-3.77, -2.84 and -0.77 ps to -3.88, -3.63, -2.70 and -0.62 ps.

| Figure | Run 2 |
|---|---|
| Candidates in passes 0, 1 and 2 | 18,335, 2,250, 30 |
| Batches, of them undone whole | 71, 0 |
| Swaps kept | 7,085 |
| Swaps undone by screening / by acceptance | 4,700 / 0 |
| Vt mix by count, start to result | SLVT 34.7 to 23.7%, LVT 15.0 to 19.1%, RVT 50.4 to 57.2% |
| Vt mix by leakage, start to result | SLVT 89.1 to 83.0%, LVT 9.4 to 14.4%, RVT 1.6 to 2.5% |
| reclaim's own leakage figure (uW) | 124.26 to 87.77 (-29.4%) |
| Peak memory, main session / all processes of the run | 2.4 GB / 6.7 GB (RSS sampled every 5 s) |

| Step | Seconds |
|---|---|
| read and SPEF check | 95 |
| start acceptance | 78 |
| start repair and Vt phase | 2,827 |
| Vt acceptance | 64 |
| finish | 4 |
| total | 3,069 (51 minutes) |

The budget of 90 minutes was not reached. The Vt acceptance passed at its
first attempt. The judge's fresh OpenSTA read the same slow-corner WNS as
acceptance to 1e-4 ps. Screening against acceptance, per scene, from the log:

```
screening against acceptance, func_slow setup: 3090 changed endpoints, mean |error| 0.023 ps, 7 over 1 ps, range -9.57 to 0.21 ps
screening against acceptance, div_slow setup: 3090 changed endpoints, mean |error| 0.023 ps, 7 over 1 ps, range -9.57 to 0.21 ps
screening against acceptance, div_fast setup: 3094 changed endpoints, mean |error| 18.415 ps, 2678 over 1 ps, range -17.13 to 85.88 ps
screening against acceptance, div_fast hold: 1603 changed endpoints, mean |error| 4.107 ps, 388 over 1 ps, range -37.70 to 5.01 ps
```

The main session reads the worst slack over its four scenes, so its change
stands for the slow corner. At the slow corner screening is exact to a few
hundredths of a picosecond, apart from seven FIFO pointer endpoints. At the
fast corner the setup prediction is pessimistic, and the hold prediction is
up to 38 ps optimistic, because a Vt step delays a path far more at the slow
corner. A hold change that screening passes can therefore still fail
acceptance. None did in this run.

The change list replayed on the start (`reclaim_replay`) gave a `result.v`
identical to the run's, byte for byte. The no-edit replay reads zero loss in
every scene, but it shows only that the replay reproduces the start's timing:
the change list holds no footprint batch, so it reroutes nothing and measures
no router noise.

The reasons file lists 17,906 cells left at low Vt for setup, 2,837
registers, 327 clock cells, 18 synchronisers and 4,311 buffers not
considered, since buffer removal is not built.

## Not checked

No reroute ran, so the router's noise, the DRT-1231 handling and the routing
check of a rerouted result were not exercised at full size. signoff's DRC
deck ran on 40 of the die's 196 windows, as for the start.

## Layer promotion on the start, by hand

Before the footprint phase ran at full size, we promoted the one net behind
the start's four fast-corner slew violations (net8082, driven by an SLVT
cell) with the reroute child of commit 14e30fa, on the start itself and with
the plain router. Its guides were rewritten onto M6 and M7, the pair with the
lowest resistance under the platform's layer RC.

| Figure | Start | Promoted |
|---|---|---|
| Worst fast-corner slew on the net (ps) | 164.0 | 76.3 |
| Fast-corner slew violations, func and div | 4, 4 | 0, 0 |
| Net capacitance (fF) | 17.79 | 12.28 |
| Router markers (`drt::check_drc`) | 415 | 415 |
| Setup WNS, func_slow (ps) | 51.675 | 51.487 |
| Setup WNS, div_slow (ps) | 56.606 | 56.508 |
| Hold WNS, func_slow (ps) | 23.054 | 22.857 |

The promotion itself works. The round took 1,386 s, including one DRT-1231
stop on a reset pin of net7910, which the retry routed. The cost is router
noise. Besides the promoted net, the router rewrote 22 clock nets and 5 other
signal nets that nobody had edited, and the worst endpoint lost 1.609 ps of
setup slack. The WNS losses of 0.19 and 0.10 ps would fail acceptance with
the default noise allowance of zero. The slow-corner slew pin hold10470/A
(167.7 ps) was there before and after, because this test skipped the start
repair that mends it.

## fp1, code of commit 128c78f with footprint_phase 1

The first full-size run with the footprint phase on repeated run 2's Vt phase
exactly (7,085 swaps). The count of the start's router markers, then taken in
a child with 15 threads, was killed by the kernel at 29.5 GB while the
promotion test above ran beside it, so the footprint batch was skipped and
the Vt checkpoint became the result. The marker count now runs in a child of
its own with half the threads.

## Run 1, code of commit 4e5c0a7

Run 1 cut leakage by 20.4% by the judge's figure, but it failed the WNS bar
in div by 0.004 ps, and the four fast-corner slew violations of the start were
still there.

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 111.235 | 88.548 (-20.4%) | PASS |
| Setup WNS, func_SS (ps) | 51.6745 | 51.6745 | PASS |
| Setup WNS, div_SS (ps) | 56.6063 | 56.6024 | FAIL |
| Setup TNS, both slow scenes | 0 | 0 | PASS |
| Hold violations, six scenes | 0 | 0 | PASS |
| Max slew violations, func_FF and div_FF | 4 | 4 | FAIL |
| Max slew violations, func_SS and div_SS | 1 | 0 | PASS |
| Max capacitance violations, six scenes | 0 | 0 | PASS |
| Standard-cell area (um2) | 5,856.436 | 5,856.436 | PASS |
| DRC beyond stock rules, router markers | 0, 0 | 0, 0 | PASS |
| Legal placement, logic equal, frozen | pass | pass | PASS |

The WNS loss came from the acceptance itself. It saw the same 56.6024 ps
that the judge's fresh OpenSTA read, but it let any endpoint fall up to
0.005 ps below its floor as rounding. The tolerance is now 1e-6 ps.

Passes 1 and 2 lost whole batches: 25 of the 81 were undone whole, nearly all
after the first pass. A cell that took a second step (LVT to RVT) went back to
its start master when that step was undone, not to LVT. It was then faster
than in the screened state, so hold on its endpoints could only get worse,
and the batch could not be mended. Every cell of such a batch also lost its
first step. The undo now returns a second step to the first
(`tests/unit/undo_cone.tcl`).

The 5 ps setup guard cost most of the rest. Of 9,725 swaps rejected for setup
in a slow scene, 7,752 failed on an endpoint predicted between the scene's
WNS plus 1 ps and plus 5 ps. The WNS figures show that acceptance and the
judge agree to 1e-4 ps on Vt-only edits, so the guard is now 1 ps (derived
in the specification's Margins section).

```
reclaim: Vt acceptance 0: 7 failures
reclaim:   div_slow {g_row[2].g_col[5].u_pe.product[13]$_DFFE_PP_/D} setup 61.168182 61.606331
reclaim: undid 623 swaps in the failing cones
judge: BARS FAIL compute_tile
```

| Figure | Run 1 |
|---|---|
| Swaps kept | 5,118 |
| Swaps undone by screening / by acceptance | 4,144 / 623 |
| Vt mix by count, start to result | SLVT 34.7 to 27.3%, LVT 15.0 to 17.1%, RVT 50.4 to 55.6% |
| Vt mix by leakage, start to result | SLVT 89.1 to 85.6%, LVT 9.4 to 12.2%, RVT 1.6 to 2.2% |
| reclaim's own leakage figure (uW) | 124.26 to 98.66 (-20.6%) |
| read, start acceptance, Vt phase, Vt acceptance, finish (s) | 98, 106, 3,157, 114, 30 |
| total | 3,505 s (58 minutes) |

## Earlier development run

Before the start was frozen, commit 94a179d ran on a 680/650 ps start whose
WNS was 7.4 ps. It kept 8,528 swaps and reached -41.6% by reclaim's own
figure in 91 minutes on 8 threads. That start had far more slack above its
WNS, because it was built without the 45 ps repair margin, so the figure does
not carry over. It was never judged.
