# Compute tile, development run of reclaim

This run put the package through the full-size block for the first time. It
used the RP=0 start of `start.md` (680/650 ps), which misses the slack band
and so is not the frozen start, with the code of commit 94a179d and the
settings `threads 8`, `vt_min_slack 10` (the default then), registers kept at
their Vt and the footprint phase off. It finished, but the judge has not been
run on it, so every figure below is reclaim's own acceptance (fresh OpenSTA
processes, one per scene, on the given SPEF).

## What it showed

The read step, with the four Liberty sets, the four scenes and the throwaway
extraction that checks the given SPEF against our own, took 308 s on a machine
shared with four other runs. Both corners' SPEF agreed with the extraction to
0.00% in total and 0.0% on the worst net. 58,600 instances were protected,
55,355 of them fillers and 1,704 taps.

The first start acceptance stopped because 16 slew violations were counted
with no violator list behind them: `report_check_types` prints its report and
returns nothing, which the reduced tile, with no violation, had never shown.
The lists are now captured from the log.

```
reclaim: error: violator report gave 0 slew and 0 capacitance lines for counts 16 and 0
```

After the fix the start acceptance took 260 s and read setup WNS 7.39 ps at
both slow scenes. The first Vt pass found 16,839 candidates, the second 1,880
and the third 154. The run kept 8,528 swaps (5,081 from SLVT to LVT and 3,447
from LVT to RVT); screening undid 3,648 and acceptance none, and no batch was
undone whole.

| Figure | Start | Result |
|---|---|---|
| Fast-corner logic leakage (uW) | 111.04 | 64.81 (-41.6%) |
| Setup WNS func_slow and div_slow (ps) | 7.391 | 7.967 |
| Setup TNS, every scene (ps) | 0 | 0 |
| Hold WNS func_fast and div_fast (ps) | 11.619 | 11.619 |
| Slew violations func_slow / func_fast | 16 / 10 | 16 / 10 (the start's own, none new) |
| Standard-cell area (um2) | 5,880.5 | 5,880.5 |

The stock flow's own recovery at the value 100 moved its leakage estimate by
2.9% on the same placement (`start.md`), so this start's figure stands close
to what the baseline would give, but the bar is judged only against a frozen
start and by the judge.

| Step | Seconds |
|---|---|
| read and SPEF check | 308 |
| start acceptance | 260 |
| Vt phase | 4,789 |
| Vt acceptance | 102 |
| finish | 8 |
| total | 5,467 (91 minutes, on a machine shared with four other runs) |

The reasons file lists 16,861 cells left at low Vt for setup, 2,837 registers,
301 clock cells, and 4,865 buffers not considered, since buffer removal is
not built.

## Not checked

The judge (signoff on the result, equivalence, DRC, power by signoff's own
workload), the no-edit replay and a result GDS. The start misses the slack
band and was built before the SRAM derate reached the SDCs, so none of these
figures can stand for the bar.
