# Compute tile start (stock flow, full size)

The full tile is the 4 x 8 array with twelve fakeram7_256x32 memories
(`tests/cases/compute_tile/config.mk`). It went through the stock ORFS flow
with `CORNERS = slow fast`, every repair step on, a 10 ps hold margin and the
flow's own power recovery. The placement and clock tree were built once
(`compute_tile_base`), and each power-recovery value was routed from that tree
(`compute_tile_rpN`), so the values differ only in global routing onwards.

The sources are those of commit 291dedb: the RTL, the periods (core 680 ps,
DMA 650 ps), the flow settings and hooks. The SRAM's 10% derate was added to
the mode SDCs after the flow had run (commit c419d72), so this start was built
against SDCs without it. Reclaim and the judge read the current SDCs. A start
rebuilt from the current sources is a new start and has not been made yet.

![placement](placement.png)

## Figures

| Figure | Value | Source |
|---|---|---|
| Cells after synthesis | 46,583 | `synth_stat.txt` |
| LVT and SLVT after synthesis | 48.2% (SLVT 35.6%, LVT 12.6%, RVT 51.8%) | `synth_stat.txt`, by count |
| Logic instances after routing | 50,367 (55,355 fillers and 1,704 taps besides) | `6_report.json` |
| Core area | 17,596 um2, of which 4,213 um2 SRAM | floorplan log |
| Standard-cell area after routing | 5,886 um2 (14,958 less fill, taps and SRAMs) | `6_report.json` |
| Utilisation (cells, taps and SRAMs over the core) | 57.7% | from the two rows above |
| Hold buffers from the tree stage | 3,091 (+2.3% area) | `4_1_cts.log` |
| Start database SHA-256 | `343cc2902071e0b9...96ee4d5` | `6_final.odb` of `compute_tile_rp0` |
| Flow run time | 1,133 s to the tree on 6 cores; 8,170 s for the RP=0 branch on 3 cores shared with three other runs | run folders |

## Power recovery values tried

The flow's power recovery stopped every multi-corner run with a value above
zero, because `report_power` was called without a scene (STA-0103). The
global-route hook `flow/grt_report_power.tcl` names the fast scene and was
used for every value above zero.

| RECOVER_POWER | Outcome |
|---|---|
| 0 | routed; this is the start used so far |
| 100 | recovery took 2,286 s and moved the flow's own fast-corner standard-cell leakage estimate from 111.0 to 107.8 uW (-2.9%) at WNS +0.038 ps; detailed routing had not finished when this record was written |
| 50 | stopped by hand after 300 iterations of recovery, to free cores; its first 300 iterations matched those of 100 |
| 10 | stopped by hand in global route, to free cores |

The log of the value 100 reads:

```
Sequential             1.72e-02   3.87e-03   7.66e-06   2.10e-02  11.5%
Combinational          4.57e-02   5.73e-02   1.02e-04   1.03e-01  56.5%
repair_timing -verbose -recover_power 100
Took 2286 seconds: repair_timing -verbose -recover_power 100
Sequential             1.69e-02   3.87e-03   6.58e-06   2.07e-02  11.4%
Combinational          4.56e-02   5.73e-02   9.99e-05   1.03e-01  56.5%
```

The baseline that the requirements ask for is the best of these values. Until
the value 100 is routed and judged, the RP=0 start stands in for development
runs only.

## Clock period

The periods were chosen from the reduced tile, whose routed func_slow WNS was
16.5 ps at 620/600 ps, and raised by 60 and 50 ps to allow for the longer
wires of the full array. Reclaim's start acceptance of the RP=0 start reads:

| Scene | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps) | Slew violations | Cap violations |
|---|---|---|---|---|---|
| func_slow | 7.39 | 0 | 30.84 | 16 | 0 |
| func_fast | 178.67 | 0 | 11.62 | 10 | 0 |
| div_slow | 7.39 | 0 | 30.84 | 16 | 0 |
| div_fast | 226.00 | 0 | 11.62 | 10 | 0 |

The core clock sets WNS in both modes, as planned, but 7.39 ps is 1.1% of the
680 ps period, well short of the 5 to 10% band. The hedge built beside it at
720/680 ps (`compute_tile_base_b`, RP=0, measured with `reclaim_measure` and
its own SDCs) reads:

| Scene | Setup WNS (ps) | Hold WNS (ps) | Slew violations | Fast-corner logic leakage (uW) |
|---|---|---|---|---|
| func_slow | 14.21 | 36.51 | 11 | |
| func_fast | 182.72 | 12.34 | 3 | 107.87 |
| div_slow | 14.21 | 36.51 | 11 | |
| div_fast | 283.50 | 12.34 | 3 | 107.84 |

That is 2.0% of 720 ps. In both runs the repair after the tree stopped at zero
slack on the estimated parasitics (+0.114 ps at 680, +0.026 ps at 720), and
routing gave back only 7 to 14 ps. A longer period alone therefore moves the
critical paths along with it until repair is no longer needed at the tree
stage. The next start sets `SETUP_SLACK_MARGIN` to about 7% of the period, so
that the flow's own repair leaves the band's slack, and keeps the period at
680 ps. Neither start can be frozen.

The 16 slew violations at the slow corner are on the clock pins of three
SRAMs (up to 257 ps against the 160 ps limit), on the clock-mux select pins
and on a few data pins. The stock flow left them; reclaim does not repair
slew yet.

## Not checked

The judge has not been run on this start. Its WNS per scene is taken from
reclaim's own start acceptance in `reclaim.md` beside this file.
