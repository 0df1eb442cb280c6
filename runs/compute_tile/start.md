# Compute tile start (stock flow, full size)

The full tile is the 4 x 8 array with twelve fakeram7_256x32 memories
(`tests/cases/compute_tile/config.mk`). It goes through the stock ORFS flow
with `CORNERS = slow fast`, every repair step on, a 10 ps hold margin and the
flow's own power recovery (`RECOVER_POWER`) on. The placement and clock tree
are built once (`make compute_tile_base`), and each recovery value is routed
from that tree (`compute_tile_rpN`), so the values differ only from global
routing on.

The start is the value 10, built from the sources of commit 75a3ac1 (RTL,
SDCs at 740/708 ps, flow settings, hooks and the SRAM placement
`tests/cases/compute_tile/macros.tcl`). From here the block's sources,
settings and start are frozen, and a change to any of them is a new start.
The judge's baseline is this start. The earlier start, with the recovery off,
is kept below with its records, and the tool's runs 1 to 4 were made on it.

![placement](placement.png)

The picture is made by `flow/placement_image.py` from the start's GDS. The
twelve SRAMs sit in back-to-back pairs along the bottom and top edges, and
their pins face the channels between the pairs, where the hold buffers in
front of their inputs are placed.

## Period, margin and utilisation

The flow's recovery in OpenROAD 26Q2 takes a move only while the worst slack
stays above half of what it was before the recovery started, so it can spend
half of the slack that the repair leaves. The repair after the tree stopped
near +40 ps whatever the margin asked for (+38.7 ps at 700 ps with a 45 ps
margin on the earlier start, +39.8 ps at 740 ps with 75 ps, +40.4 ps at
760 ps with 95 ps). We therefore lengthened the core period to 740 ps and the
DMA period in proportion to 708 ps, and asked for a 75 ps margin, so that
routing, which gave back 8 to 15 ps here, could land the routed slack in the
band after the recovery. The 760 ps tree was built beside it and not routed.

With the SRAMs placed by the committed placement, 62% utilisation fitted the
2,339 hold buffers that the tree's repair put in front of the SRAM inputs
(at 62% the automatic placement had stopped with `DPL-0036`). The routed
block measures 65.6% (cells, taps and SRAMs, 10,223 um2 over the 15,594 um2
core, `6_report.json`).

## Power recovery values tried

| RECOVER_POWER | Cells resized by the recovery | GRT estimate after repair, then after recovery | Routed slow WNS, func / div | Slow / fast slew violations | Fast-corner logic leakage (reclaim's measure) | Outcome |
|---|---|---|---|---|---|---|
| 5 | 114 | 35.72, then 23.37 ps | 41.14 / 41.14 ps (5.6%) | 72 / 46 | 145.08 uW | in the band |
| 10 | 253 | 35.72, then 23.37 ps | 41.13 / 41.13 ps (5.6%) | 78 / 36 | 144.79 uW | the start: lowest leakage in the band |
| 25 | 667 | 35.72, then 18.41 ps | 33.19 / 33.19 ps (4.5%) | 350 / 46 | 144.05 uW | below the band |

The values 5 and 10 stopped at the same estimated slack, 23.37 ps at the
output `res_valid`, and 10 resized more cells for 0.2% less leakage. The
value 25 reached the recovery's floor of half the slack and left the routed
slack under 5% of the period, with 350 slew violations at the slow corner,
because the recovery's downsizes are not checked against the slew limit and
no `repair_design` runs after it. Every value above zero needs the
global-route hook `flow/grt_report_power.tcl`, because the flow's own
`report_power` stops a multi-corner run (STA-0103).

The detailed routes of the values 5 and 10 were killed by the kernel's
out-of-memory killer (13 to 14 GB each, with three routes and other runs
beside them). Both were resumed by running the ORFS make again in their own
folders, which redid the detailed route from their finished global route.

## Rebuild from an empty build folder

`make start-compute_tile` was run in a clean clone of commit 25371a9 with an
empty build folder, alone on the machine at first and later beside unit
tests and a reclaim run. It built the tree and the value 10 in 36 minutes
(2,126 s by the stage logs, detailed route 713 s at 16.6 GB peak) into
folders with the same content keys as the frozen start
(`compute_tile_base-9ec4ea0a638c`, `compute_tile_rp10-21a461ed0bd3`).

| File | Frozen start | Rebuild |
|---|---|---|
| `6_final.def` | `9a1cf3c7010537c9...` | the same |
| `6_final.v` | `fe49f50339e745f4...` | the same |
| `6_final.spef`, without its `*DATE` line | `3cc0c74f5af6b495...` | the same |
| `6_final.odb` | `c3644482ef849288...` | `0374ad937e0d017c...` |

The layout, netlist and parasitics repeat exactly. The two .odb files
differ in two ways only. Yosys keeps each cell's source file path, which
holds the checkout's folder (`/var/cache/startA/...` against
`/var/cache/rel/...`, 15 bytes in all), and 252 bytes of free-list order
of object ids differ, which follow the history of the run (the frozen
start's detailed route was resumed after the kill above). The start's
checksum is therefore taken over its content by `flow/start_checksum.sh`
(the DEF, the Verilog and the SPEF without its date), `2f6e1730f89c09ca...`
for both builds, and `make start-compute_tile` fails unless a build gives
it. The check was seen to fail with another expected value.

## Figures

Judged by `tclsh flow/judge.tcl run start` (signoff 1.6d and a fresh OpenSTA
per scene), except where the table names another source.

| Figure | Value | Source |
|---|---|---|
| Start content checksum | `2f6e1730f89c09ca751a7547890352bc926507b740fc7c0220ea3bf2f42752d2` | `flow/start_checksum.sh` |
| Start database SHA-256 | `c3644482ef849288...f005ba4438f8aefd6112e087` | `6_final.odb` of the frozen build |
| Cells after synthesis | 46,583 | `synth_stat.txt` |
| LVT and SLVT after synthesis | 48.2% (SLVT 35.6%, LVT 12.6%) | `synth_stat.txt`, by count |
| Logic instances after routing | 50,514 (53,434 fillers and 3,281 taps besides) | judge |
| Vt mix at the start, by count | SLVT 40.7%, LVT 12.8%, RVT 46.5% | signoff `power/instances.tsv` |
| Vt mix at the start, by fast-corner leakage | SLVT 91.3%, LVT 7.4%, RVT 1.3% | the same |
| Core area | 15,594 um2, of which 4,213 um2 SRAM | floorplan log |
| Standard-cell area | 5,913.98 um2 | judge |
| Utilisation (cells, taps and SRAMs over the core) | 65.6% | `6_report.json` |
| Fast-corner logic leakage | 129.10 uW (SRAMs 1,546.8 uW, left out) | judge |
| Router violations, DRC | 0; signoff's deck passes, with 11,509 markers in 16 rules that stock blocks break too | judge |
| Flow run time | 510 s to the tree (7 cores, beside the 760 ps tree); global route with repair and recovery 972 s, detailed route 1,562 s (resumed, 6 cores), fill and report 2 minutes | stage logs |

| Scene | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps) | Hold violations | Slew violations | Cap violations |
|---|---|---|---|---|---|---|
| func SS | 41.13 | 0 | 31.82 | 0 | 78 | 0 |
| func FF | 207.92 | 0 | 6.25 | 0 | 36 | 0 |
| div SS | 41.13 | 0 | 50.86 | 0 | 78 | 0 |
| div FF | 295.08 | 0 | 6.25 | 0 | 36 | 0 |

The slack band is met in both modes. In func the core clock sets the worst
slack at 41.13 ps (5.6% of 740 ps), and the DMA domain's own worst slack is
57.7 ps (8.1% of 708 ps). In div the core clock sets it at 41.13 ps (5.6%).
The slew violations are part of the start and are the tool's to clear:

```
fail slew/func/SS: 78 pins over; worst g_mem[3].ce_q$_DFF_PN0_/RESETN 0.2694 ns (at most 0.16), place9030/A 0.2694 ns (at most 0.16)
fail slew/func/FF: 36 pins over; worst _82177_/B 0.2095 ns (at most 0.16), _82178_/A2 0.2095 ns (at most 0.16)
```

## Leakage arithmetic

SLVT cells carry 91% of the start's leakage, and one step from SLVT to LVT
saves about 92% of a cell's leakage. Moving a quarter of the SLVT leakage one
step therefore saves 0.25 x 91.3% x 0.92 = 21%, which is what the 20% bar
asks of the Vt phase.

## Not checked

signoff's DRC deck ran on 36 of the die's 169 windows. The rebuild of this
start from an empty build folder has not been run.

## Earlier start (recovery off, 700/670 ps, 58%)

The full tile is the 4 x 8 array with twelve fakeram7_256x32 memories
(`tests/cases/compute_tile/config.mk`). It went through the stock ORFS flow
with `CORNERS = slow fast`, every repair step on, a 10 ps hold margin, a 45 ps
setup margin and the flow's own power recovery. The placement and clock tree
were built once (`make compute_tile_base`), and each power-recovery value was
routed from that tree (`compute_tile_rpN`), so the values differ only from
global routing on.

The start is the RP=0 branch, built from the sources of commit 8a11217 (RTL,
SDCs at 700/670 ps, flow settings and hooks). From here the block's sources,
settings and start are frozen, and a change to any of them is a new start.
`make start-compute_tile` rebuilt it on a fresh machine from an empty build
folder, at commit 57d5030 with 15 cores and little else running, and gave
the same `6_final.odb` to the byte.

![placement](placement_rp0.png)

### Period and utilisation

The two earlier starts (680 ps and 720 ps, no setup margin) ended at 1.1% and
2.0% of the period, because the flow's repair stops at zero slack on
estimated parasitics and routing gives back only 7 to 14 ps. This start asks
the repair for 45 ps of margin (`SETUP_SLACK_MARGIN`). We built four trees in
parallel to find a period and a core size that the repair could serve:

| Core / DMA period (ps) | `CORE_UTILIZATION` | Setup slack after the tree's repair | Hold buffers | Outcome |
|---|---|---|---|---|
| 680 / 650 | 62% | +14.26 ps | 3,396 | stopped in legalisation once the 700 ps tree had reached +38 ps |
| 700 / 670 | 62% | +38.00 ps | 3,017 | `DPL-0036`: 9 hold buffers in front of SRAM inputs found no site |
| 700 / 670 | 58% | +38.73 ps | 2,774 | kept |
| 700 / 670 | 55% | +8.55 ps | 2,593 | not used, the repair stalled on a MAC product path |

At 55% the previous start measured 57.7% routed utilisation. 62% would have
given about 65%, but the hold buffers that the flow puts in front of the SRAM
inputs no longer fit beside the macros, so we settled on 58%, which measures
60.7% routed.

### Power recovery values tried

| RECOVER_POWER | Slack after GRT repair, then after recovery (GRT estimate) | Routed func_slow WNS | Slow-corner slew violations | Fast-corner logic leakage (reclaim's measure) | Outcome |
|---|---|---|---|---|---|
| 0 | 42.49 ps | 51.67 ps (7.4%) | 1 | 124.26 uW | the start |
| 50 | 42.49, then 21.41 ps (1,098 cells resized, 899 s) | not routed | | flow's estimate -1.7% | routing stopped for time in the first pass |
| 100 | 42.49, then 19.57 ps (1,887 cells resized, 1,404 s) | 30.94 ps (4.4%) | 690 (worst 240 ps against 160) | 120.71 uW (-2.9%) | fails the slew limit and the band |

The flow's recovery in OpenROAD 26Q2 trades the setup margin that the repair
left for leakage: both values took the estimated worst slack from 42.5 ps to
about 20 ps. Its downsizes are not checked against the slow corner's slew
limit, and no `repair_design` runs after it, so the value 100 left 690 pins
over 160 ps at the slow corner and the routed slack under the band. The value
50 resized fewer cells on the same paths and reached nearly the same slack, so
it would miss the band as well. RP=0 is therefore the best stock result that
still meets timing. Every value above zero needs the global-route hook
`flow/grt_report_power.tcl`, because the flow's own `report_power` stops a
multi-corner run (STA-0103).

The RP=100 figures come from `reclaim_measure` on its routed database
(`build/measure/rp100`); its slew report starts:

```
slew {{_52048_/B 160.00 240.46 -80.46} {_52052_/B 160.00 240.45 -80.45} ...
```

### Figures

Judged by `make judge-run-start` (signoff 1.6d and a fresh OpenSTA per scene),
except where the table names another source.

| Figure | Value | Source |
|---|---|---|
| Start database SHA-256 | `884d5210f172454b...a959eeee18f2895da0` | `6_final.odb` |
| Cells after synthesis | 46,583 | `synth_stat.txt` |
| LVT and SLVT after synthesis | 48.2% (SLVT 35.6%, LVT 12.6%) | `synth_stat.txt`, by count |
| Logic instances after routing | 49,827 (52,508 fillers and 1,559 taps besides) | `6_report.json` |
| Vt mix at the start, by count | SLVT 34.7%, LVT 15.0%, RVT 50.4% | signoff `power/instances.tsv` |
| Vt mix at the start, by fast-corner leakage | SLVT 89.1%, LVT 9.4%, RVT 1.6% | the same |
| Core area | 16,677 um2, of which 4,213 um2 SRAM | floorplan log |
| Standard-cell area | 5,856.4 um2 | judge |
| Utilisation (cells, taps and SRAMs over the core) | 60.7% | `6_report.json` |
| Fast-corner logic leakage | 111.23 uW (SRAMs 1,546.8 uW, left out) | judge |
| Router violations, DRC | 0; signoff's deck passes, with 10,422 markers in 15 rules that stock blocks break too | judge |
| Flow run time | 5,966 s at first (sum of the stage logs; the tree 1,388 s and detailed route 2,895 s, on 5 to 7 cores shared with other runs); 1,791 s when rebuilt (681 s to the tree, 1,110 s from global route on) | ORFS log summary, `seconds` of each stage folder |

| Scene | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps) | Hold violations | Slew violations | Cap violations |
|---|---|---|---|---|---|---|
| func SS | 51.67 | 0 | 23.05 | 0 | 1 | 0 |
| func FF | 193.32 | 0 | 8.33 | 0 | 4 | 0 |
| div SS | 56.61 | 0 | 29.71 | 0 | 1 | 0 |
| div FF | 258.60 | 0 | 8.74 | 0 | 4 | 0 |

The slack band is met in both modes: 51.67 ps is 7.4% of the core period in
func, where the DMA domain sets it (7.7% of its 670 ps period, the core domain
reads 56.61 ps), and 56.61 ps is 8.1% in div. The slew violations are on data
pins, a few ps over the limit:

```
fail slew/func/SS: 1 pins over; worst hold10470/A 0.1677 ns (at most 0.16)
fail slew/func/FF: 4 pins over; worst place8080/A 0.164 ns (at most 0.16), _50495_/B 0.1638 ns (at most 0.16)
```

### Leakage arithmetic

SLVT cells carry 89% of the start's leakage, and one step from SLVT to LVT
saves about 92% of a cell's leakage. Moving a quarter of the SLVT leakage one
step therefore saves 0.25 x 89.1% x 0.92 = 20.5%, which is what the 20% bar
asks of the Vt phase.

### Not checked

signoff's DRC deck ran on 40 of the die's 196 windows. The value 50 was not
routed.
