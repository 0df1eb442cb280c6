# Compute tile interface probe (RTL, full size)

The Compute tile section of the test-block document was checked at the tile's
ports against the RTL of the frozen start. A directed probe
(`runs/compute_tile/port_probe.sv`) drives the full 4 x 8 tile in func mode
from the DMA side and reads busy, the FIFO handshakes and the SRAM model's
words. It is not part of `make test`. We ran it under Verilator 5.046 on the
sources of commit ebba39e, at the sign-off periods (740/708 ps) and again with
`dma_clk` four times faster than `clk`.

```
M=tests/cases/compute_tile F=$FLOW_HOME/platforms/asap7/verilog/stdcell
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN --Mdir /tmp/probe -o probe --top-module probe_tb \
    $(python3 -c 'import json; print(" ".join(json.load(open("tests/cases/compute_tile/design.json"))["files"]))') \
    $M/model/fakeram7_256x32.v $F/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $F/asap7sc7p5t_AO_RVT_TT_201020.v runs/compute_tile/port_probe.sv
/tmp/probe/probe                    # 740/708 ps
/tmp/probe/probe +dma_half=0.0885   # dma_clk at 177 ps
```

```
740/708 ps
A runs back to back: busy pulses 280, low between
B write between runs: busy pulses 238 42, low between 1
C 1500 writes: 1565 DMA-side cycles, cmd_ready low in 65
D writes to SRAM 12 and 15: 0 SRAM words changed
result words read: 128
E write behind a run, reset after its last word: lost in 0 of 30
dma_clk at 177 ps (line E only)
E write behind a run, reset after its last word: lost in 30 of 30
```

| Case | Document before | Probe |
|---|---|---|
| A, run K = 200 then K = 4 queued behind it | one busy pulse per run | one pulse of 280 cycles (238 + 42) |
| B, a write between the two runs | as A | two pulses of 238 and 42, low for one cycle |
| C, writes offered on every DMA-side edge | cmd_ready falls only with more than eight commands during a run | cmd_ready low on 65 of 1,565 edges with no run |
| D, writes to SRAM numbers 12 and 15 | not stated | no SRAM word changed |
| E, write sent right behind a run, `dma_rst_n` pulsed just after the run's last word is taken | recovery counted from the last run read in full | the write was lost in 30 of 30 trials with the fast `dma_clk`, none at 740/708 ps |

Case E shows why the recovery rule counts from sending the run command. The
last word reaches the partner before the sequencer has taken the write behind
it, and the faster the DMA side, the wider that window. At 740/708 ps the
probe's three reset phases did not hit it.

The document was changed to match (busy across queued runs, the second cause
of a full command FIFO, dropped writes to a missing SRAM, and the recovery
rule). The func-mode partner clock was read from the func SDC, not probed: the
DMA ports are timed from the mean arrival at the DMA-side leaves, and
`dma_clk_out` leaves the tile about 90 ps ahead of them, so the document now
has the func-mode partner clocked from `dma_clk` with its tree balanced to
those leaves. The other statements added (withdrawing an offer, reading
results while sending, when the busy figure holds, reset length, clock ratios,
when `div_mode` may change, and that no port reports a reset) were read from
the RTL and not probed here. The RTL, the SDCs and the start are unchanged.
