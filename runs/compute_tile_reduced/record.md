# Reduced compute tile: start, reclaim and judge

The reduced tile is the 2 x 2 array with two SRAMs (`reduced.mk`), built by the
same stock flow, SDCs (740/708 ps), setup margin and committed SRAM placement
as the full tile. Since commit 044069d it also takes the flow's power
recovery at 10, as the full tile does. That start has 50 slow-corner slew
violations on three nets, the reset net among them, and the tool's round
now clears them. The sections below the first come from the earlier start
with the recovery off.

## Trial on the start with the recovery at 10

`bin/reclaim` with `footprint_batch_size 10 threads 4` on the start
`compute_tile_reduced-e589d17a0a04`, main session on the code of commit
9834a8c (every unfreed net held, edits at new markers dropped, the 15 ps
candidate filter, repair rows upstream first, open slew violations judged
against the worse of their start and Vt figures). The machine was shared
with the full-size run 6. The judge ran `tclsh flow/judge.tcl run` on the
start and the result and `bars ... -leakage report`.

The round screened 6 of 10 downsizes, three repair upsizes (INVx1 to INVx2
on the reset net's driver `_15915_` and on `_08006_`, BUFx2 to BUFx3 on
`place921`) and 10 removals. Its first route left two new markers. The
second, from the base without the two edits they blamed, was clean. Ten
setup checks at MAC product registers failed by up to 0.29 ps, and 12 Vt
steps mended them at 54 nW against the 70 nW that the edits save, so the
round was kept.

```
reclaim: footprint23_0: 152 markers against 154 at the start, 2 new (Min Width 1, Lef58EolKeepOut 1)
reclaim: footprint23_0_pass1: 150 markers against 154 at the start, 0 new ()
reclaim: footprint23_0: 21 edits, 150 markers with 0 new and 4 gone, 10 failing checks
reclaim: footprint23_0_mend: 0 failing checks
judge: BARS PASS compute_tile_reduced, table in build/judge/compute_tile_reduced/bars.md
```

| Bar (judge) | Start | Result |
|---|---|---|
| Fast-corner logic leakage (uW) | 17.470 | 8.529 (-51.2%) |
| Setup WNS, func_SS / div_SS (ps) | 79.1 / 79.1 | 79.1 / 79.1 |
| Max slew violations, func_SS / div_SS | 50 / 50 | 0 / 0 |
| Hold, capacitance, every scene | 0 | 0 |
| Standard-cell area (um2) | 1,232.331 | 1,231.529 |
| DRC, router markers, legal, equal, frozen | pass | pass |

An earlier trial of the same day (code of commit 58cc47e, before the
removal filter read the input net's driver) failed its first round by up
to 6.7 ps at the SRAM address registers. The removal of `place949` had
merged its loads onto the INVx8-driven `_01512_`, which reached 43 fF after
the route and slowed a sibling repeater's path. Its revert round, without
the reset net's repair, failed 30 slew checks of the held reset net by
0.07 ps against the Vt figure while 0.28 ps better than the start. Both
faults were fixed before this trial.

A screening guard of 15 ps on every endpoint whose slack a downsize lowers
(commit 8ad002e) then refused every downsize of the round in a CI rehearsal,
so the repair upsizes had no freed area. Trials with the guard at 5 and 2 ps
passed 1 and 2 of 10 downsizes, and the guard became the setting
`wire_guard` at 2 ps (commit 9dfbb5e).

## CI run on the release code

`.ci/run` ran in a fresh clone of commit 53c2cd9 (the tool's code of the
release, 3421b02) with an empty HOME, beside nothing else heavier than the
end of the full-size release run's judge. It passed in 1,838 s (30.6
minutes): unit 278 passed with 5 listed misses, bench 32 of 32, faults 5 of
5 caught, two rounds routed with every protected wire unchanged, bars pass.
The reduced start took 559 s to build and its `.odb` hashed to
`1a22b8211ed26035...`, not the `012a10296a7405d6...` below, because Yosys
keeps the checkout's path in each cell's source attribute.

```
reclaim: footprint23_0: 20 edits, 154 markers with 0 new and 0 gone, 2 failing checks
reclaim: footprint23_0_mend: 1 failing checks
reclaim: footprint23_1: 11 edits, 154 markers with 0 new and 0 gone, 1 failing checks
reclaim:   func_slow {res_data[5]} setup 85.712662 85.811523
check_round: 2 rounds routed, every protected wire unchanged
```

As before, the Vt acceptance failed two output ports with no swap in their
cones and undid all 661 register swaps, and the revert round failed
`res_data[5]` by 0.1 ps, so the Vt checkpoint is the result. Each route
took about 100 s, against 260 to 420 s in trial runs on a loaded machine.

| Figure | Start | Result |
|---|---|---|
| Fast-corner logic leakage, judge (uW) | 17.540 | 12.819 (-26.9%) |
| Setup WNS, func_SS / div_SS (ps) | 85.8 / 101.0 | 85.8 / 101.6 |
| Vt swaps kept | | 1,086 (1,414 undone in screening, 661 register swaps undone by acceptance) |
| reclaim run time | | 892 s (Vt phase 302, footprint 488) |

## Start and earlier CI run


| Figure | Value |
|---|---|
| Start database SHA-256 | `012a10296a7405d6...` |
| Setup WNS, func_slow / div_slow | 85.81 / 101.03 ps |
| Hold WNS, func_fast / div_fast | 8.28 / 8.28 ps |
| Slew and capacitance violations | none in any scene |
| Stock flow run time | 534 s |
| `.ci/run` in all | 2,009 s: unit 227 passed with 4 listed misses, bench 32 of 32, faults 5 of 5 caught, bars pass |

The tool ran with `footprint_batch_size 10`. The Vt acceptance failed two
output ports (`res_data[16]` and `res_data[5]`, 0.098 ps each) whose cones
hold no swap. Their budgets count from the tree's mean arrival, which the
register swaps moved, so the retry undid all 796 register swaps and passed.
The footprint round then screened 10 downsizes, removals and repair edits
and routed 25 edits with 404 nets held (274 of them protected).

```
reclaim: footprint18_0: 25 edits, 154 markers with 0 new and 0 gone, 3 failing checks
reclaim: footprint18_0_mend: 1 failing checks
reclaim: footprint18_1: 14 edits, 154 markers with 0 new and 0 gone, 1 failing checks
reclaim:   func_slow {res_data[5]} setup 85.719543 85.811523
check_round: 2 rounds routed, every protected wire unchanged
```

Mending cleared two of the first round's three setup misses. The revert
round failed `res_data[5]` by 0.09 ps, again with no edit in its cone, so
the Vt checkpoint is the result. Both rounds left all 274 protected wires
as they were and added no marker.

| Figure | Start | Result |
|---|---|---|
| Fast-corner logic leakage, judge (uW) | 17.540 | 12.568 (-28.3%) |
| Setup WNS, func_SS / div_SS (ps) | 85.8 / 101.0 | 85.8 / 101.4 |
| Standard-cell area (um2) | 1,232.491 | 1,232.491 |
| Vt swaps kept | | 1,310 (527 undone in screening, 796 register swaps undone by acceptance) |

| Step | Seconds |
|---|---|
| read and SPEF check | 31 |
| start acceptance | 23 |
| Vt phase | 183 |
| Vt acceptance (two attempts) | 29 |
| footprint (screening, two rounds, a marker pass, mending) | 770 |
| finish | 7 |

Not checked in this run: a kept round, and the no-edit replay.

## Earlier start (recovery off, 700/670 ps, automatic macro placement)

The reduced tile is the 2 x 2 array with two SRAMs (`reduced.mk`), built by the
same stock flow and the same SDCs as the full tile, so it now runs at the full
tile's 700/670 ps. CI builds it afresh in every run. The figures here come
from `bash .ci/run` in a fresh clone of commit 7812a90, run with an empty
HOME on 15 cores with little else running. The stock flow does not give the
same bytes every time: clones of bff4303 and 4e5c0a7 built `4535ed16...`
and this one `dbcac920...`, with the same WNS, hold and leakage to the
figures shown.

![placement](placement.png)

### Start

| Figure | Value |
|---|---|
| Cells after synthesis | 9,040 |
| Start database SHA-256 | `dbcac9201b31d1ef...` |
| Setup WNS, func_slow / div_slow | 21.80 / 57.73 ps |
| Hold WNS, func_fast / div_fast | 7.66 / 10.08 ps |
| Slew and capacitance violations | none in any scene |
| Flow run time | 593 s, beside the bench |

### Reclaim

`make reclaim-reduced` kept 1,440 Vt swaps. Registers kept their Vt, the
footprint phase was off, and the start had no violation for the repair step.
Screening undid 335 swaps and acceptance none. The code of commit 4e5c0a7,
with the 5 ps setup guard and the old second-step undo, kept 1,203 swaps on
the previous start (-34.0% by the judge).

| Figure | Start | Result |
|---|---|---|
| Fast-corner logic leakage, reclaim's OpenSTA (uW) | 16.90 | 10.59 (-37.3%) |
| Standard-cell area (um2) | 1,227.6 | 1,227.6 |

| Step | Seconds |
|---|---|
| read and SPEF check | 34 |
| start acceptance | 28 |
| Vt phase | 181 |
| Vt acceptance | 14 |
| finish | 1 |
| total | 258 |

At 680/650 ps the same block saved 20.1% (commit f849341). The longer
period leaves more endpoints above their floors, which is where the extra
saving comes from.

### Judge

`make judge-reduced` (signoff 1.6d on start and result, TNS from fresh
OpenSTA sessions) ended with `BARS PASS`.

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 16.249 | 10.260 | reported, PASS (36.9%) |
| Setup WNS, div_SS (ps) | 57.7 | 57.7 | PASS |
| Setup TNS, div_SS (ps) | 0.0 | 0.0 | PASS |
| Setup WNS, func_SS (ps) | 21.8 | 21.8 | PASS |
| Setup TNS, func_SS (ps) | 0.0 | 0.0 | PASS |
| Hold, max slew, max capacitance, 6 scenes (SS, TT, FF in both modes) | 0 | 0 | PASS |
| Standard-cell area (um2) | 1227.592 | 1227.592 | PASS |
| DRC markers beyond stock rules | 0 | 0 | PASS |
| Router checker markers | 0 | 0 | PASS |
| Legal placement | pass | pass | PASS |
| Logic equal to synthesis | pass | pass | PASS |
| Frozen logic, ports, pins, outline | n/a | pass | PASS |

signoff took 337 s on the start and 303 s on the result, 335 and 301 s of it
in the DRC deck. With `make -j 4` the two ran side by side with the tool and
the planted faults, and the whole of `.ci/run` took 1,229 s. The unit suite
passed 148 tests, the bench 32 of 32 runs and the planted faults 4 of 4.

The Vt acceptance compares screening's prediction with what acceptance then
measured, endpoint by endpoint (review finding 6). The main session reads the
worst slack over its four scenes, so its change stands for the slow corner.
At the slow corner in both modes the setup prediction is within 0.07 ps on
average. The worst outliers (10 ps) are on the FIFOs' Gray-coded pointers,
whose cause we have not traced. Fast-corner
setup was predicted up to 84 ps too low, which only makes screening careful.
Hold was predicted up to 25 ps too high at the fast corner, because a Vt
step delays a path far more at the slow corner, so screening can pass a hold
change that only acceptance rejects.

```
screening against acceptance, func_slow setup: 966 changed endpoints, mean |error| 0.074 ps, 7 over 1 ps, range -10.06 to 0.25 ps
screening against acceptance, div_fast hold: 696 changed endpoints, mean |error| 8.799 ps, 387 over 1 ps, range -25.47 to 2.36 ps
```

### Later clones

`.ci/run` passed again in fresh clones of commit 118157d (1,133 s, beside the
full tile's Vt phase), commit a81caae (1,573 s, beside a full-size reroute
and signoff on the full tile), commit 7721d9b (1,560 s, beside a full-size
reroute) and commit 8eb3d7e (1,137 s, on an idle machine). They built the
start `4535ed16...` and gave the same 1,440 swaps, leakage and WNS as above.
The unit suite passed 180 tests in the first and 191 in the others, with
`hold.tcl` left to `make unit-hold`, the bench 32 of 32 runs and the planted
faults 4 of 4.

### Not checked

The footprint phase does not run in CI. On this block the plain round with
its DRT-1231 retry was accepted once by hand (see `reroute.md`). No no-edit
replay runs in CI, since the change list holds no footprint batch and so
reroutes nothing.
