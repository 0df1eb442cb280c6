# Reduced compute tile: start, reclaim and judge

The reduced tile is the 2 x 2 array with two SRAMs (`reduced.mk`), built by the
same stock flow as the full tile. CI builds it afresh in every run; the
figures here come from a local build of the same inputs (folder
`compute_tile_reduced-0fe1ba4572fe`, which CI's key reproduces).

![placement](placement.png)

## Start

| Figure | Value |
|---|---|
| Cells after synthesis | 9,039 |
| Start database SHA-256 | `3322cd5fbea2013e...6fdf73714` |
| Setup WNS, func_slow / div_slow | 14.96 / 61.39 ps |
| Hold WNS, func_fast / div_fast | 8.77 / 11.30 ps |
| Slew and capacitance violations | none in any scene |
| Router checker markers (`drt::check_drc`) | 80 |
| Flow run time | 2,615 s on 3 cores shared with four other runs |

## Reclaim

The run (`make reclaim-reduced`, commit f849341) swapped 783 cells: 281 of
them from SLVT to LVT and the rest from LVT to RVT. Registers kept their Vt,
and the footprint phase was off.

| Figure | Start | Result |
|---|---|---|
| Fast-corner logic leakage, reclaim's OpenSTA (uW) | 16.99 | 13.58 (-20.1%) |
| Setup WNS func_slow (ps) | 14.964 | 14.964 |
| Setup WNS div_slow (ps) | 61.387 | 61.638 |
| Hold WNS func_fast (ps) | 8.766 | 8.766 |
| Standard-cell area (um2) | 1,225.8 | 1,225.8 |

| Step | Seconds |
|---|---|
| read and SPEF check | 53 |
| start acceptance | 44 |
| Vt phase | 275 |
| Vt acceptance | 25 |
| total | 399 |

## How the Vt phase got there

The first full run undid most batches. Fast-corner setup floors held
div_fast's WNS of +300 ps, names with brackets failed every path lookup so no
swap on a failing path could be undone, and candidates were filtered against
a fixed 10 ps instead of their scene floors. After those fixes the Vt phase
saved 29.1% with registers swapped, but acceptance then found the res_data
ports 0.115 ps under their floors:

```
reclaim: Vt acceptance 0: 10 failures
reclaim:   func_slow {res_data[0]} setup 18.770763 18.886114
reclaim:   func_slow {res_data[4]} setup 17.030989 17.146339
```

A register's clock pin has 0.449 fF in RVT against 0.462 fF in LVT, so the
swaps moved the clock leaves, and the port budgets count from a leaf's
register. With a 0.5 ps allowance the result lost 0.12 ps of func_slow WNS,
which the bar does not allow, so registers now keep their Vt by default.
That left 19.8%. The reasons file then showed 941 cells between their floor
and the 10 ps candidate margin above it, never tried; with a 2 ps margin the
saving is 20.1%.

## Judge

The judge (`make judge-reduced`, signoff 1.6d on start and result, TNS from
fresh OpenSTA sessions) ended with `BARS PASS`.

| Bar | Start | Result | Verdict |
|---|---|---|---|
| Standard-cell leakage, FF (uW) | 16.348 | 13.066 | reported, PASS (20.1%) |
| Setup WNS, div_SS (ps) | 61.4 | 61.6 | PASS |
| Setup TNS, div_SS (ps) | 0.0 | 0.0 | PASS |
| Setup WNS, func_SS (ps) | 15.0 | 15.0 | PASS |
| Setup TNS, func_SS (ps) | 0.0 | 0.0 | PASS |
| Standard-cell area (um2) | 1230.377 | 1230.377 | PASS |
| DRC markers beyond stock rules | 0 | 0 | PASS |
| Router checker markers | 0 | 0 | PASS |
| Legal placement | pass | pass | PASS |
| Logic equal to synthesis | pass | pass | PASS |
| Frozen logic, ports, pins, outline | n/a | pass | PASS |
| Hold, max slew, max capacitance, 6 scenes (SS, TT, FF in both modes) | 0 | 0 | PASS |

Signoff took 590 s on the start and 807 s on the result, 587 and 802 s of it
in the DRC deck, on a machine shared with four other runs.


## Not checked

The footprint phase did not run: its reroute child stalled for 30 minutes in
detailed route's pin-query set-up on this block and was stopped. No no-edit
replay was run, since the change list holds no footprint batch and so
reroutes nothing.
