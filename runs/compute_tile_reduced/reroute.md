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
only the stock flow's stored access points reached it. Holding is therefore a
setting (`hold_nets`), off by default, and the round uses the plain router.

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
`dbITerm::setAccessPoint` above. The case stays in the suite as a failing
case, run by `make unit-hold` outside CI, until the hold works.

## Plain round with footprint_phase 1

With the plain router and the mending code of commit d4c2f92, the tool ran
the footprint phase on the reduced tile (4 threads). Screening passed 40
downsizes. The round stopped once at `_11322_/B` (DRT-1231), the retry
finished (345 s and 420 s), and the count in a fresh process read 86 markers
against 92 at the start. Acceptance found no failing check, so the round was
kept. The whole footprint step took 950 s. The run's output was on a machine
that was replaced before its leakage figures were copied here.
