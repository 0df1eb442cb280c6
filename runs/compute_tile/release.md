# Release run, compute tile

## Release run of commit bbade1a, round kept

`make -j2 release` in a clean clone of commit bbade1a, with the build
folder that holds the start (reused by its content key, not rebuilt). The
tool took 79 minutes (read 121 s, start acceptance 104, Vt phase 1,972, Vt
acceptance 106, footprint 2,371, finish 49). The judge and the no-edit
replay ran after it, beside a CI rehearsal, and all processes together
peaked at 42.5 GiB.

The Vt phase stopped at its share of 0.4 with 8,300 candidates not tried,
and its acceptance undid 73 swaps in the cones of `net7737`'s slew pins
before it passed. The downsize batch then lost all 300 downsizes as in the
attempt before, so the repair rows had no freed area and every repair size
was refused for area. Removal screening kept 17 removals (12 with
promotion), and the round's first route left two new markers, whose edit
the second pass dropped. Its acceptance failed 10 setup checks, which 9 Vt
steps mended for 67.9 nW against the 336.4 nW that the removals saved, so
the round was kept with 45 edits and every protected wire unchanged.

```
reclaim: footprint batch 30: 0 of 300 downsizes pass screening
reclaim: footprint30_0: 45 edits, 484 markers with 0 new and 0 gone, 10 failing checks
reclaim: footprint30_0_mend: the steps add 67894.3 pW of leakage, the edits save 336364.5 pW
```

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 129.097 | 70.468 (-45.4%) | PASS |
| Setup WNS, func_SS and div_SS (ps) | 41.1 | 41.3 | PASS |
| Setup TNS, both modes | 0.0 | 0.0 | PASS |
| Hold and capacitance, all six scenes | 0 | 0 | PASS |
| Max slew violations, SS / FF / TT, each mode | 78 / 36 / 55 | 23 / 24 / 12 | FAIL |
| Standard-cell area (um2) | 5,913.983 | 5,911.592 | PASS |
| DRC beyond stock rules, router markers, legal, equal, frozen | | | PASS |

The slew left at the slow corner is the reset net `core_rst_n` (13 pins)
and the net of `_68865_` (9 pins, promoted, its NOR2x2 size refused for
0.058 um2 of area), and at the fast corner `net7737` (24 pins, BUFx24 SLVT,
`largest`, promoted). The no-edit replay applied the change list without its edits, rerouted 71
of its 73 nets, two for each removal and one for each promotion (its marker
pass found no edit at its 2 new markers), and read the start's timing back as follows. WNS rose,
so the rerun noise that the bars use is zero, but the reroute alone moved
one endpoint by 18.5 ps. The whole target took 114 minutes and ended with
BARS FAIL on slew.

| Scene | WNS start (ps) | WNS replay (ps) | Worst endpoint loss (ps) |
|---|---|---|---|
| func_slow, div_slow | 41.13 | 41.25 | 18.54 |
| func_fast | 207.92 | 207.95 | 18.95 |
| div_fast | 295.08 | 278.44 | 18.95 |

Commit a24cb81 counts an endpoint that is already under its screening floor
before a batch only where the batch makes it worse, which should give the
downsize batch back. It has not run at full size.

## Attempt of commit 5700cfc, stopped in the footprint phase

`make -j2 release` in a clean clone of commit 5700cfc, with the loss share
of the screening margin applied to every footprint screening, the lower
budget shares and the repair sizes with Vt steps. A CI rehearsal shared the
machine for its first 40 minutes. The Vt phase stopped at its share after
2,014 s with 7,900 candidates not tried, and its acceptance failed once on
`net7737`'s fast-corner slew (0.01 ps worse than the start), so 75 swaps in
the failing cones were undone before it passed. The downsize batch then
lost every edit, because two endpoints stayed under their screening floors
after the batch's own undo, so the whole batch was undone. With no downsize
the repair rows had no freed area, and every size of the reset net's
inverter was refused for area before any step was tried.

```
reclaim: batch 31: 2 endpoints cannot be mended within the batch, undoing it
reclaim: footprint batch 31: 0 of 300 downsizes pass screening
reclaim:   repair upsize of _68726_ to INVx2_ASAP7_75t_SL for slew at g_mem[3].ce_q$_DFF_PN0_/RESETN: area 0.0146
```

The run was stopped there, about 50 minutes in, since its round could not
repair the slew violations. We first took the loss share for the cause and
applied it to removal screening only (commit bbade1a), but the next attempt
lost its downsize batch in the same way without it. Both attempts, and
neither of the two before them, had the cone undo at the Vt acceptance,
which most likely left endpoints under their screening floors before any
downsize, and no undo within the batch could lift them. This was not
confirmed by a trace. Commit a24cb81 counts such an endpoint only where a
batch makes it worse.

## Attempt of commit 83fbda5, round not kept

`make -j2 release` in a clean clone of commit 83fbda5, with the build
folder that holds the start (reused by its content key). It took 94
minutes in all, 82 of them for reclaim (read 103 s, start acceptance 74,
Vt phase 2,294, Vt acceptance 68, footprint 2,330, finish 66), and peaked
at 36.9 GiB over all processes. The machine was otherwise idle apart from
unit tests and a reduced-tile trial during the Vt phase.

The footprint round held 266 edits: 212 downsizes, 36 removals, 8
promotions and the repair upsizes of `_68860_`, `_68865_` and `place9036`
(the last fixed by commit 423bb1d). The reset net's inverter `_68726_` at
INVx2 broke setup at 40.39 ps and stayed at INVx1. The first route left 28
new markers, the second pass one (Corner Spacing), and a third pass would
have ended past the budget at 80 minutes, so the round was lost unmended.
Its acceptance also failed 30 setup checks. The worst,
`g_row[0].g_col[0].u_pe.acc[20]`, read 35.13 ps against a floor of 42.13 ps
after 97.51 ps at the Vt acceptance: the removal of `place9496` had merged
its loads onto `net9510`, the 36-load net of the BUFx5 `place9511` on the
`pipe_first[3]` tree, where `place9507` and other buffers were also
downsized. Screening had allowed that endpoint to fall to its floor, and
the route took it 7 ps further.

```
reclaim:   repair upsize of _68726_ to INVx2_ASAP7_75t_SL for slew at g_mem[3].ce_q$_DFF_PN0_/RESETN: setup 40.39
reclaim: footprint38_0_pass1: 459 markers against 484 at the start, 1 new (Corner Spacing 1)
reclaim: footprint38_0: another pass would end past the time budget
reclaim: footprint38_0: 257 edits, 459 markers with 1 new and 26 gone, 30 failing checks
judge: BARS FAIL compute_tile, table in build/judge/compute_tile/bars.md
```

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 129.097 | 66.074 (-48.8%) | PASS |
| Setup WNS, func_SS and div_SS (ps) | 41.1 | 41.3 | PASS |
| Max slew violations, SS / FF / TT | 78 / 36 / 55 | 74 / 36 / 34 | FAIL |
| Hold, capacitance, area, DRC, legal, equal, frozen | | | PASS |

The no-edit replay rerouted nothing, because no footprint batch was kept,
so it measured no noise. Three changes followed in commit 624f06e: a
screening margin in proportion to the slack an edit takes (`loss_guard`
0.2), the Vt and screening shares lowered to 0.4 and 0.55 so that the
round has time for its passes, and repair sizes that break setup tried
again with Vt steps on the broken paths (commit 284eff5).

## Attempt of commit 9dfbb5e, round not kept

`make -j2 release` in a clean clone of commit 9dfbb5e, with the build folder
of the earlier release (the start built there from empty). It took 74
minutes for reclaim (read 82 s, start acceptance 75, Vt phase 2,281, Vt
acceptance 60, footprint 1,900, finish 61) and peaked at 36.9 GiB over all
processes. The machine was shared with a CI rehearsal for its first 34
minutes.

Its screening guard (`wire_guard` 2 ps on every endpoint whose slack a
downsize lowers) passed none of 300 downsizes, so the repair rows had no
freed area and every upsize was refused for area. The round held 56
removals and promotions, routed clean on its second pass, and failed 174
checks (setup by up to 1.1 ps and new slew violations behind a removal),
too many to mend, and a revert round would not have ended within the
budget. The result is the Vt checkpoint.

```
reclaim: footprint batch 39: 0 of 300 downsizes pass screening
reclaim: footprint39_0: 56 edits, 482 markers with 0 new and 2 gone, 174 failing checks
reclaim: footprint39_0: a second round would end past the time budget; keeping the last accepted checkpoint
judge: BARS FAIL compute_tile, table in build/judge/compute_tile/bars.md
```

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 129.097 | 66.001 (-48.9%) | PASS |
| Setup WNS, func_SS and div_SS (ps) | 41.1 | 41.3 | PASS |
| Max slew violations, SS / FF | 78 / 36 | 74 / 36 | FAIL |
| Hold, capacitance, area, DRC, legal, equal, frozen | | | PASS |

The guard is off by default since commit 1ef5496, which returns the round
to run 6's behaviour (`runs/compute_tile/reclaim.md`), where the round was
kept and the slew violations fell to 26 and 18. No clean-checkout release
of that code has been run.

## Attempt of commit 3421b02

`make -j2 release` ran in a clean clone of commit 3421b02 on 15 cores. Its
build folder held only the start, which `make start-compute_tile` had built
there from an empty folder in a clean clone of commit 25371a9 (36 minutes,
`runs/compute_tile/start.md`); the start's sources did not change between
the two commits, so the release found it up to date by its content key. The
release then judged the start, ran reclaim with its defaults and a 90-minute
budget, judged the result, ran the no-edit replay and printed the bars. It
took 94 minutes in all. Two earlier attempts were stopped on faults, and
`runs/compute_tile/reclaim.md` records them with their fixes.

### Bars

From `build/judge/compute_tile/bars.md` (signoff 1.6d and a fresh OpenSTA
per scene). The rerun noise is zero, because no footprint batch was kept,
so the no-edit replay rerouted nothing and read the start's timing back to
the last digit.

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 129.097 | 66.670 (-48.4%) | PASS |
| Setup WNS, func_SS and div_SS (ps) | 41.13 | 41.30 | PASS |
| Setup TNS, func_SS and div_SS (ps) | 0 | 0 | PASS |
| Hold violations, every scene | 0 | 0 | PASS |
| Max slew violations, SS / FF, each mode | 78 / 36 | 78 / 36 | FAIL (the start's own) |
| Max capacitance violations, every scene | 0 | 0 | PASS |
| Standard-cell area (um2) | 5,913.983 | 5,913.983 | PASS |
| DRC beyond stock rules, router markers | 0, 0 | 0, 0 | PASS |
| Legal placement, logic equal, frozen | pass | pass | PASS |

```
| Max slew violations, func_SS | 78 | 78 | 0 | FAIL |
judge: BARS FAIL compute_tile, table in build/judge/compute_tile/bars.md
```

signoff also times a typical corner, where the slew violations went from 55
to 35 in each mode. The bars do not judge that corner.

### What the tool did

| Step | Seconds |
|---|---|
| Read, four scenes, extraction check | 114 |
| Start acceptance | 93 |
| Vt phase (start repair and 33 batches) | 2,257 |
| Vt acceptance, passed at once | 55 |
| Footprint phase (screening, one round of three routes, acceptance) | 2,327 |
| Finish and outputs | 62 |
| Total | 4,907 (82 minutes) |

The Vt phase reached its budget share of 45% in its first pass, with 4,700
candidates not tried, so no register reached its turn in the ranking except
four. Batches took 65 s on average. Two batches (5, with 1,600 swaps, and
15) were undone whole because one endpoint failed with no swap of the batch
left in its cone.

The footprint round held 1,195 nets (all 1,156 protected nets among them)
and routed 119 edits: 88 downsizes, two repair upsizes (INVx1 to INVx2 and
NOR2x1 to NOR2x2, each predicted to clear its net by 64 ps), 14 buffer
removals, and 15 promotions, 12 of them for removals and 3 for the start's
slew nets (the reset net among them). Every protected net's wire was
unchanged after each of the three routes. The first route left 10 new
markers, the second rerouted their four nets and left 9, and the third,
without the two edits beside them, left 4 new markers (3 `Lef58EolKeepOut`
and 1 `Corner Spacing`) and failed 16 setup checks, the worst at
`g_row[1].g_col[6].u_pe.product[14]` by 4.75 ps under its floor.

```
reclaim: footprint35_0_pass2: 486 markers against 484 at the start, 4 new (Lef58EolKeepOut 3, Corner Spacing 1)
reclaim: footprint35_0: 117 edits, 486 markers with 4 new and 2 gone, 16 failing checks
reclaim:   func_slow {g_row[1].g_col[6].u_pe.product[14]$_DFFE_PP_/D} setup 37.384209 42.131542
```

A round with new markers is not mended and keeps none of its edits, and a
second round would not have ended within the budget, so the result is the
Vt acceptance's checkpoint.

The losses are the edits' own. A fan-in trace on the Vt checkpoint (a
throwaway OpenSTA session with the func SDC) finds edits in the cone of
every failing endpoint that was traced: the worst two product registers
each hold a downsize (INVx2 to INVx1) and the removal of two BUFx5 repeaters
on one activation broadcast net (`place9666` and `place9655`), and
`g_mem[11].wd_q[3]` holds two buffer downsizes (BUFx6f to BUFx4f). Screening
passed them on its wire estimates, so the estimate of a merged or resized
net at full size is too optimistic for these nets.

| Edit | Kept | Fast-corner Liberty leakage saved (uW) |
|---|---|---|
| Vt swaps of logic cells | 11,615 | 94.55 |
| Vt swaps of registers | 4 | 0.08 |
| Downsizes, removals, upsizes, promotions | 0 (routed, not kept) | 0 |
| Undone in screening | 3,378 | |

`reasons.tsv` lists 5,846 buffers: 4,910 `not_considered` (removal
screening reached its budget share after 48 repeaters), 502 on SRAM
interfaces, 263 on the clock network, 86 port buffers, 37 on held nets, 30
kept for slew, 13 dropped with the round, 3 for a full round, one for setup
and one for a marker. Of the cells left below their top Vt, 20,183 are
listed for setup slack and 6,300 as `not_considered`.

The start repair tried every larger size of the reset net's INVx1 driver.
Probed alone they reached +58.75 to +114.61 ps on the net's worst pin, but
the smallest, INVx2, broke setup elsewhere (40.95 ps against a floor of
42.13 ps), so the larger ones were not screened and the net went to the
round with a promotion only. The repair of the `place9036` buffer's net
broke slew on its input net at every size. Every slew violation of the
start stays listed in `summary.json` with its tries.

### Memory

The processes of the make target peaked at 38.7 GB together, 71 minutes
into the run, during the round's second route and its marker check
(sampled every 10 s over the whole run).

### Not checked

The change-list replay with edits was not run on this result, and the
no-edit replay measured nothing, since there was no footprint batch to
reroute.
