# Reduced compute tile: buffer and hold-cell removal

We ran reclaim on the reduced start (fingerprint `25c4cdd4...`) with the
footprint phase on and 4 router threads, beside other engineers' runs, so
the times are long. Every other setting was at its default, with
`hold_nets` off, so the router could move any net in the round. The command
was the Makefile's `reclaim-reduced` recipe with
`RECLAIM_SETTINGS="footprint_phase 1 threads 4"`. Run `removal1` used the
first wire estimate, and run `removal2` the fixed one described below. The
logs are `build/reclaim/removal1/run.log` and `build/reclaim/removal2/run.log`.

## Candidates

The block has 723 buffers by Liberty function, all of them BUFx cells (the
flow placed no HB delay cell). 268 are protected, and the other 455 are
removal candidates. No net was held, because the held-net set is not yet in
the package.

| Buffers | Count |
|---|---|
| clock network | 98 |
| port buffers | 86 |
| SRAM interface | 84 |
| candidates | 455 |

## Screening

Removals were screened after the round's 40 downsizes, most leakage first.
Of the candidates, 449 read as repeaters and 6 as hold fixes. Many of the
flow's `hold*` buffers sit in chains of three or four, where each one alone
leaves the path positive, so they read as repeaters and then fail the
touched hold floor (0 to 3 ps) instead.

```
reclaim: footprint batch 20: 455 removal candidates (449 repeaters and 6 hold fixes screened), 75 removed, 27 with promotion, 17 passed on a net of another edit, 336 kept (slew 165, setup 20, hold 151)
```

| Outcome | removal1 | removal2 |
|---|---|---|
| removed | 67 | 75 |
| removed with promotion to M6 and M7 | 8 | 27 |
| passed on a net of another edit (`round_full`) | 41 | 17 |
| kept for slew | 107 | 165 |
| kept for setup | 23 | 20 |
| kept for hold | 209 | 151 |
| screening time, downsizes and removals | 14 min | 15 min |

## Cause and fix

The first round of `removal1` failed with 430 checks, among them 60 new
slew violations in each slow scene and 43 in each fast scene. The worst
were on the loads of `net990`, at 49 ps over the limit at the slow corner
and 30 ps at the fast. Removing `place990` had put its 24 loads behind
`place991` (BUFx5), a net of 42 loads. Screening had estimated the merged net from the pins' bounding
box and each load's own distance, which gave an Elmore delay of 9.4 ps to
`_15109_/A`. Acceptance on the routed net read 59.5 ps of wire delay there
and a slew of 209 ps at func_slow, although the extracted net had only
9.7 fF of wire and 4.5 kohm in all.

```
 37.53  133.74   61.52  318.88 ^ place991/Y (BUFx5_ASAP7_75t_R)
        209.21   59.50  378.39 ^ _15109_/A (NOR2x1_ASAP7_75t_R)
```

The estimate now takes the two nets' routed length when that exceeds the
bounding box, runs a moved load's path over the removed buffer's place, and
puts every pin capacitance behind that path's resistance. That bound gives
about 59 ps for the same load, and `place990` now passes only on the
promotion layers. The per-scene hold prediction also counted a removal's
own change twice, and now counts it once, which is why `removal2` kept
fewer buffers for hold.

## Round

In `removal2` the round held 169 edits (40 downsizes, 102 removals and 27
promotions). Nothing in it broke slew, capacitance or the marker count, but
the first routing lost setup near the WNS at the func_slow output ports and
at the SRAM address registers. Vt mending cleared 38 of the 40 checks. The
revert round then dropped the edits in the failing cones and routed 157
edits, and four endpoints of one FIFO row came out 0.04 ps under their
floors, so the round was not kept and the Vt result stands.

```
reclaim: footprint20_0: 169 edits, DRC markers 82 (start 92), 40 failing checks
reclaim: footprint20_0: 51 Vt steps to mend 40 failing checks
reclaim: footprint20_0_mend: 2 failing checks
reclaim: footprint20_1: 157 edits, DRC markers 88 (start 92), 4 failing checks
reclaim:   func_slow {u_cmd_fifo.store[5][29]$_DFFE_PP_/D} setup 22.259251 22.29933
```

| Figure | removal1 | removal2 |
|---|---|---|
| round 1 edits | 123 | 169 |
| round 1 failing checks | 430 | 40 |
| new slew violations in round 1, per slow scene | 60 | 0 |
| round 2 edits | 66 | 157 |
| round 2 failing checks | 7 | 4 |
| removals kept | 0 | 0 |
| fast-corner logic leakage, start to result (uW) | 16.90 to 10.59 | 16.90 to 10.59 |

The 102 removals of the first round would have saved only 0.022 uW of
Liberty leakage at the fast corner, because the buffers are small and mostly
L or R flavour after the Vt phase. The round costs about 17 minutes of
routing.

## Reasons

Every buffer of `removal2` has a reason, and none is `not_considered`.

| Reason | Buffers |
|---|---|
| slew | 165 |
| hold | 151 |
| acceptance | 102 |
| clock | 98 |
| port_buffer | 86 |
| sram_interface | 84 |
| setup | 20 |
| round_full | 17 |

The role column lists 676 repeaters and 47 hold fixes, 41 of them on the
SRAM interface. A hold row names the first scene that refused the removal,
which was func_fast for all 151.

## Replay

Because no round was kept, we appended a footprint batch to `removal2`'s
change list by hand, with six of round 2's removals (four `hold*` buffers,
and `place954` and `place951` with their promotions to M6 and M7). A dry
replay turned each line into the round's `remove_buffer` edit, and with
`-no_edits` into a reroute of the buffer's two nets, and both passed the
master and net checks. The full replay with edits
(`build/replay/removal2_sample`) then rerouted the batch in 868 s. Its
result lacks the six buffers and their output nets, and each merged net is
routed.

```
reclaim: replay batch 20: rerouted 8 edits, 87 markers
```

| Scene | Setup WNS, start (ps) | Setup WNS, replay (ps) |
|---|---|---|
| func_slow | 21.80 | 21.86 |
| div_slow | 57.73 | 58.00 |
| func_fast | 177.86 | 175.57 |
| div_fast | 323.29 | 323.63 |

The replay was not judged against floors, and the `-no_edits` replay was
not routed.

## Not checked

The round was not kept, so no removal reached the result and the judge was
not run on one. The setup losses in both rounds are most likely router noise
with `hold_nets` off, but we did not separate them from the edits. No unit
test covers removal yet.
