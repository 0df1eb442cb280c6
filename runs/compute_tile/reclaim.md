# Compute tile, development run of reclaim

This run put the package through the full-size block for the first time. It
used the RP=0 start of `start.md` (680/650 ps), which misses the slack band
and so is not the frozen start, with the code of commit 94a179d and the
settings `threads 8`, `vt_min_slack 10` (the default then), registers kept at
their Vt and the footprint phase off. It had not finished when this work
stopped, so no result database, leakage figure or judge run exists for it.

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
both slow scenes. The first Vt pass found 16,839 candidates. After 39 batches
of 400 it had kept 7,836 of 15,600 swaps tried, none of the batches undone
whole, at one to three minutes a batch.

## Not checked

Everything after the first pass: the later passes, the Vt acceptance, the
outputs, the leakage saving, the run time and the judge.
