# Reduced compute tile: register swaps, repair upsizes and the area check

These runs check three changes on the reduced start (fingerprint
`25c4cdd4...`, 1,223.04 um2 of standard cells). Registers are now Vt
candidates, held back by the clock-leaf rule. The reroute round can upsize a
driver or a load to clear a start violation that the Vt phase left, paid for
by the area that the round's downsizes free. Every acceptance measures the
standard-cell area, and a larger one fails. Every run used
`RECLAIM_SETTINGS="footprint_phase 1 threads 4"` and otherwise the defaults,
one run at a time on a machine shared with other work.

| Run | Commit | Output folder | Purpose |
|---|---|---|---|
| base | 6d5cd50 | `build/reclaim/base_head` | registers kept at their Vt, for comparison |
| first | e8fdce4 | `build/reclaim/defaults` | register swaps with the leaf rule before screening |
| planted | 90b8e33 | `build/reclaim/planted` | start violations planted, to exercise the repair edits |
| final | c7bfbe5 | `build/reclaim/final` | leaf rule after screening |

## Register swaps

The first run swapped 627 registers, but it also refused 337 of them with
reasons like this one:

```
act_bc\[0\]\[1\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_L	low_vt	leaf	-29.621	ps	div_slow
```

A margin of -29.6 ps means the endpoint was already far below its floor when
the rule looked, and the median of the 337 was -5.6 ps. The rule ran right
after the batch was applied, when the batch's logic swaps had taken those
endpoints down. Path screening then gave the slack back, but the registers
were already refused and never tried again. The rule now runs once path and
cone screening have passed every endpoint of the batch, and a register that it
refuses is tried again in a later pass, where the batches are smaller. In the
final run the 44 refusals that remain have margins of 0.033 to 0.098 ps, all
within `leaf_shift`, and 780 registers were swapped.

```
reclaim: batch 7: 34 of 376 register swaps refused by the leaf rule
reclaim: batch 13: 13 of 13 register swaps refused by the leaf rule
reclaim: batch 18: 43 of 43 register swaps refused by the leaf rule
```

The reduced start has no hold, slew or capacitance violation, so no repair
edit was tried in the base, first or final runs, and `start_violations` is
empty in all three.

## Repair upsizes on a planted start

To make the repair edits run, the planted run read this extra text at the end
of `func.sdc`:

```
set_max_transition 128 [current_design]
set_min_delay 87.10 -to [get_pins {pipe_valid\[3\]$_DFF_PN0_/D}]
```

The limit of 128 ps lies between the slew that the driver `place853`
(BUFx10, LVT) gives its long net at SLVT (130.7 ps) and that of BUFx12 at
SLVT (126.9 ps), as measured in the main session. The minimum delay puts the
hold slack of `pipe_valid[3]` at -20 ps at func_fast, which is more than Vt
steps on its early path can recover.

```
reclaim: start func_fast: setup WNS 177.86 TNS 0.00 hold WNS -20.00 slew 15 cap 0
reclaim:   slew at _15531_/A (-8.39 in func_slow) left: no_flavour
reclaim:   hold at pipe_valid[3]$_DFF_PN0_/D (-20.00 in func_fast) left: setup
reclaim: footprint batch 24: repairing 18 start violations with 0.7144 um2 freed
reclaim:   repair upsize of place853 to BUFx12_ASAP7_75t_SL for slew at _15531_/A: kept -1.64
reclaim:   repair upsize of _15839_ to NOR2x2_ASAP7_75t_R for hold at pipe_valid[3]$_DFF_PN0_/D: setup 58.71
reclaim:   repair upsize of _12086_ to NOR2x2_ASAP7_75t_R for hold at pipe_valid[3]$_DFF_PN0_/D: slew -0.15
reclaim: footprint24_0: 41 edits, DRC markers 85 (start 92), 1 failing checks
reclaim: footprint24_0_mend: the steps add more leakage than the round's edits save; mend failed
reclaim: footprint24_1: 33 edits, DRC markers 85 (start 92), 3 failing checks
```

The Vt phase lowered `place853` to SLVT and left 14 pins of its net open.
The round upsized it to BUFx12 and promoted its net (`net852`). Nine of the
other 13 pins list both edits as `shared`, and four list nothing, because the
prediction counted them cleared by the upsize. A violation that another's
edit covers now always records it as `shared`. The hold row tried two
downsizes on the early path and twelve upsizes of loads on the last net:

| Edit | Object | Figure (ps) | Outcome |
|---|---|---|---|
| downsize | place938 | -15.94 | acceptance |
| downsize | _08300_ | -14.35 | acceptance |
| upsize | _15839_ | 58.71 (setup) | setup |
| upsize | _12122_ | -14.35 | no_gain |
| upsize | _12113_ to _12090_ (six cells) | -14.34 to -13.69 | acceptance |
| upsize | _12086_, _12079_, _12068_, _12046_ | -0.15 to -0.31 (slew) | slew |

The wider BUFx12 and the upsized loads were legalised and routed, and the
round read 85 router markers against the start's 92. Its one failing check
was mended by one step, but the round's edits added 9.2 nW of leakage rather
than saving any (the BUFx12 at SLVT alone costs 6.6 nW, the six hold upsizes
7.0 nW, and the 32 downsizes save 4.4 nW). The mending balance therefore sent
the round to the revert, whose second round failed three div_slow setup
checks by 0.01 to 0.29 ps on nets that the router moved. The result is the Vt
checkpoint, and every try reads `acceptance`.

The run showed two faults, both fixed after it. The promotion of
`div_mode_n`, the net of a clock mux select that the Vt phase had listed as
`clock`, went into the round, and repair now skips a violation whose Vt
reason is `clock` or `protected`. The hold row kept upsizes worth hundredths
of a ps on a miss that it could not clear, and a row that leaves its
violation open with no promotion now gives its resizes back (outcome
`short`). Both fixes were checked in a scratch session on the reduced start
but not through a reroute round.

No upsize was refused by the area ledger, because the 0.71 um2 that the
downsizes freed covered every upsize tried. The ledger's refusal and the
revert's balance were only exercised in the main session.

## Before and after

| Figure | Start | Base | First | Final |
|---|---|---|---|---|
| Fast-corner logic leakage, OpenSTA (uW) | 16.90 | 10.59 | 9.79 | 9.48 |
| Logic Vt swaps | | 1,440 | 1,239 | 1,233 |
| Register swaps | | 0 | 627 | 780 |
| Registers left with reason `leaf` | | | 337 | 44 |
| Downsizes kept | | 40 | 33 | 50 |
| Standard-cell area (um2) | 1,223.04 | 1,222.02 | 1,222.17 | 1,221.82 |
| Setup WNS, func_slow / div_slow (ps) | 21.80 / 57.73 | 21.97 / 58.00 | 22.01 / 58.21 | 22.02 / 58.19 |
| Hold WNS, func_fast / div_fast (ps) | 7.66 / 10.08 | 7.61 / 9.84 | 7.43 / 9.85 | 7.43 / 12.23 |
| Run time (s) | | 1,305 | 1,361 | 1,363 |

Every acceptance of the final run carried the area (1,223.04 um2 at the
start and the Vt acceptance, 1,221.82 um2 for the round), and none failed on
it.
The round's failing check in the first and final runs was
`g_row[1].g_col[0].u_pe.product[15]$_DFFE_PP_/D` at div_slow (58.69 ps
against a floor of 58.73 ps), mended by one step of `_11630_` to LVT:

```
reclaim: footprint20_0_mend: the steps add 241.8 pW of leakage, the edits save 52739.8 pW
```

The summary's Liberty savings (final run: 8.06 uW for logic swaps, 1.75 uW
for register swaps, 0.05 uW for downsizes) add up to more than OpenSTA's drop
of 7.41 uW, because the Liberty figure is the mean over states and OpenSTA
weighs the states by activity.

## Not checked

The judge and signoff were not run on any of these results. The leaf rule's
0.1 ps is the DFFHQx4 clock-pin difference and was not measured on the
tile's leaves. The screening order by estimated loss was checked by the unit
tests `undo_cone.tcl` and in the runs' screening counts, not against
acceptance endpoint by endpoint.
