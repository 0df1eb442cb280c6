# Reduced compute tile: holding unedited nets during the reroute round

A footprint round on the reduced tile used to take 13 to 16 minutes on 4
threads and moved about 20 clock-trunk nets that nobody had edited. The
router's log shows why. With 86 nets freed by 40 downsizes, its track
assignment still handled 37,926 vertical and 23,216 horizontal wires, and it
counted 489 violations after its first pass. OpenROAD's detailed router runs
its first three passes in an incremental rip-up mode that skips nets that
already have a wire, but its later passes rip up any net near a marker, and
the reduced start has 92 markers of its own by `drt::check_drc` (62 of them
`Lef58EolKeepOut`). The router reads a net as fixed only when the first path
of its wire is FIXED, and then it never rips it up.

We tried three ways of keeping the unedited nets where they are. All runs were
on the reduced start (`dbcac920...`), 4 threads, with the full tile's reclaim
running beside them, so the times are long.

| Hold | Freed nets | First pass | Outcome |
|---|---|---|---|
| none (plain round) | 86 (40 downsizes) | 489 violations | stopped at `_11322_/B` (DRT-1231), rerun finished in 480 s with 86 markers by the in-process count |
| every other wire re-encoded as FIXED | 186 chosen nets | 153 violations, 157 s | stopped at `_11322_/B` (DRT-1231) in the second pass |
| every other net special, stock access points | 185 chosen nets | 81 violations, 62 s | clean after four passes (127 s), held wires identical, 109 markers on the written database against 92 |
| every other net special, in the tool's round | 86 (40 downsizes) | 520 violations | stopped at `_11322_/B` on a held net; with that net freed, 537, 86, 74, 74 violations, stopped by hand |

The special-net hold copies each held wire's segments, vias and patches into
special boxes, detaches the wire, clears the guides and marks the net
special. After the route the wire, guides and flag come back, and every held
wire was identical to before, word for word. Two traps showed up. First, the
router crashes in `dbITerm::setAccessPoint` when it writes access points
while signal nets are special, so access points are computed beforehand with
`pin_access` and the route runs with `-no_pin_access`. Second, the router's
checker does not check corner spacing against special boxes, so the
in-process count read 1 marker where a fresh process read 109 on the written
database. The 17 new markers were 16 `Corner Spacing` and one
`Lef58EolKeepOut` between a rerouted net and a held one. Markers are now
counted in a process of their own.

In the tool's own round the freed nets met markers against held nets that
the router cannot move, and the passes did not converge. The same pin,
`_11322_/B` (an XOR2x1 under a DECAPx10), had no access point in every run
that computed access points afresh, with or without the fillers lifted, and
only the stock flow's stored access points reached it. Holding was therefore
made a setting (`hold_nets`), off by default, and the round used the plain
router until the FIXED hold below replaced the special-net hold.

The unit test `tests/unit/hold.tcl` then showed why the in-tool round did not
converge. Its route case computes access points with `pin_access`, holds every
other net, and runs `detailed_route -no_pin_access`. The router reads the
design once, at `pin_access`, while the held nets are still plain, and never
reads it again. It then routed them like any other net and wrote a wire on
every one of them:

```
route process took 262 s: pin_access took 41 s, detailed_route took 215 s,
9431 of 9431 held nets have a wire after the route, 22 of them unlike their
own (delaynet_5_dma_clk delaynet_4_dma_clk delaynet_3_dma_clk
delaynet_9_dma_clk clk_regs), failed: reclaim: the router wrote a wire on
held net _00001_
```

Holding before `pin_access` is not an answer either, because of the crash in
`dbITerm::setAccessPoint` above. The case stayed in the suite as a failing
case outside CI until the special-net hold was dropped, and went with it.

## Plain round with footprint_phase 1

With the plain router and the mending code of commit d4c2f92, the tool ran
the footprint phase on the reduced tile (4 threads). Screening passed 40
downsizes. The round stopped once at `_11322_/B` (DRT-1231), the retry
finished (345 s and 420 s), and the count in a fresh process read 86 markers
against 92 at the start. Acceptance found no failing check, so the round was
kept. The whole footprint step took 950 s. The run's output was on a machine
that was replaced before its leakage figures were copied here.

## Held round with FIXED first paths

The special-net hold is gone. A round now holds the protected nets and the
near-critical nets, and nothing else. Each held net's wire is detached and a
copy takes its place for the route, encoded op by op with `dbWireEncoder`
and with its first path FIXED, which the router reads as a net it must not
rip up. `detailed_route` runs with its own pin access and no
`-no_pin_access`. After the route every held net gets its own wire object
back, and every protected net's shapes are compared with a signature taken
before the round. Before trusting the copy we re-encoded all 9,451 routed
nets of the reduced start with their own wire types. Every copy matched its
original in every opcode and data word, and every FIXED copy read back FIXED
with the same shapes.

All runs below are on the reduced start with `threads 4 footprint_phase 1`,
beside a full-size stock flow (load average about 16), so the times are
long. Screening passed the same 40 downsizes in each run. The held set was
324 nets, 268 protected and 71 near-critical (15 of them protected too).

```
reclaim: 71 near-critical nets (67 on setup paths, 4 on hold paths only) within 5.0 ps
reclaim: footprint20_0: 40 edits free 86 nets; holding 324 nets (268 protected)
reclaim: footprint20_0: read 0 s, liberty 12 s, global_route_start 0 s, edits 0 s, placement 1 s, global_route_end 0 s, detailed_route 357 s, compare 0 s, write 0 s
reclaim: footprint20_0: 90 markers against 92 at the start, 8 new (Lef58EolKeepOut 6, Metal Spacing 2)
```

The router's log said `reclaim: 268 protected wires compared equal` after
every route, and no held wire changed. It did not stop at `_11322_/B` in any
of the ten routes of the three runs and the replay below. That pin's net (`_04338_`) is neither held nor freed, so
it was probably never ripped up this time.

The 8 new markers sat at two load pins (`_11241_/D` on `_00061_` and
`place887/A` on `_07006_`), on nets freed by downsizing `place974` and
`_14130_`. The router's own checker reported 0 violations, but the checker on
the written database found them. In the first run both marker passes routed
those two nets again and got the same 8 markers back. The round had 90
markers against the start's 92 and no failing check, so the old count rule
would have kept it, but the rule by location failed it. A repeated marker now
drops the edit that freed its net. The second run put the two cells back to
their masters in a pass from the round's checkpoint, which still routed the
two nets afresh and left the same markers. The third run routes the round
again from its base without those edits, so the two nets keep their start
wires, and the round was kept.

| Checker rule (run 3) | Start | Round | Pass 1 | Pass 2 |
|---|---|---|---|---|
| Lef58EolKeepOut | 62 | 62 | 62 | 56 |
| Metal Spacing | 19 | 19 | 19 | 17 |
| Corner Spacing | 7 | 6 | 6 | 6 |
| Min Width | 2 | 2 | 2 | 2 |
| Lef58SpacingEndOfLine | 2 | 1 | 1 | 1 |
| Total | 92 | 90 | 90 | 82 |
| New against the start | | 8 | 8 | 0 |

We compared the shapes of every net on the Vt checkpoint and on the kept
round. The round moved 78 nets, 73 of the 80 that its 38 edits freed and 5
unedited nets that were not held (`net930`, `net892`, `net804` and two FIFO
store nets). No clock net and no held net moved.

| Figure | Plain rounds (records above) | Held round, run 3 |
|---|---|---|
| Held nets | none | 324 |
| Clock nets moved without an edit | about 20 | 0 |
| DRT-1231 stops | 1 (`_11322_/B`) | 0 |
| Route time, 4 threads | 345 s and 420 s | 357 s, then 321 s and 397 s in the passes |
| Markers on the written checkpoint (start 92) | 86, by count | 82, none new |
| Failing checks at acceptance | 0 | 0 |
| Downsizes kept | 40 | 38 |
| Footprint step | 950 s | 1,469 s |

The kept round took the fast-corner logic leakage from 10.5946 uW (Vt
result) to 10.5910 uW and the standard-cell area from 1,223.04 to
1,222.14 um2. Every scene stayed within its floors. The run's summary lists
the round as `{"tag": "footprint20_0", "edits": 38, "held_nets": 324,
"protected_nets_compared": 268, "protected_nets_changed": 0,
"markers_start": 92, "markers_new": 0, "markers_gone": 10,
"failing_checks": 0, "kept": true}`.

A replay of run 3's change list routed the same 38 edits with the same 324
nets held, read 82 markers and none new, and gave the run's own WNS in every
scene (21.916 ps in func_slow, 57.729 ps in div_slow).

To see the comparison fail, we ran the round's child once by hand on its
own job with two of the edits and a scratch layer-RC file that wrapped
`detailed_route`. The wrapper destroyed the FIXED copy of the protected clock
net `clknet_leaf_10_clk_regs` before calling the router, so that the router
routed it afresh. The child stopped with exit status 1 and wrote no
checkpoint:

```
scratch: destroying the held copy of clknet_leaf_10_clk_regs before the route
reclaim: reroute step detailed_route took 321.7 s
reclaim: the router changed 1 held wires: clknet_leaf_10_clk_regs
Error: reroute.tcl, 365 reclaim: the round moved protected net clknet_leaf_10_clk_regs
```

No route stopped on DRT-1231 by itself, so we forced one the same way. The
wrapper's first call raised DRT-1231 at `_10745_/A2`, a pin of the held net
`g_weight\[0\].u_pick.word\[30\]`, on a job with the one edit within 10
sites of it (`place985`, BUFx3 to BUFx2). The child put `place985` back to
BUFx3 at its own origin, routed again with the same 324 nets held, and
wrote a checkpoint that `check_placement` passes:

```
[ERROR DRT-1231] Pin _10745_/A2 does not have access point
reclaim: detailed route stopped at _10745_/A2 of held net g_weight\[0\].u_pick.word\[30\]; dropping 1 edits within 10 sites
reclaim: reroute step pin_access_retry took 0.9 s
reclaim: reroute step detailed_route_again took 323.7 s
reclaim: 268 protected wires compared equal
```

That job removed no filler, so putting fillers back was not exercised. No
round failed acceptance, so holding the cones of failing endpoints with no
edit in a second round has not run either. The no-edit replay, `hold_nets
0` and the full tile were not run. Every route walks the whole block, so a
pass for two nets costs as much as the round itself.
