# reclaim: tests, test blocks and full-size runs

SHELL := /bin/bash
export TMPDIR ?= /tmp

BLOCK_DIR     := tests/cases/compute_tile
REDUCED_START := build/stock/compute_tile_reduced/results/asap7/compute_tile_reduced/base
FULL_START    := build/stock/compute_tile/results/asap7/compute_tile/base
RECOVER_POWER_SWEEP := 5 10 25
START_RECOVER_POWER := 10
FULL_TIME_BUDGET := 90
# No noise allowance: the allowance of 3.425 ps, measured as the worst
# endpoint loss of a no-edit reroute, let the round cost the div WNS 1.1 ps
# (run 4 in runs/compute_tile/reclaim.md).
FULL_SETTINGS := footprint_phase 1
GRT_FIX       := PRE_GLOBAL_ROUTE_TCL=$(abspath flow/grt_report_power.tcl)

.PHONY: test unit start-reduced reclaim-reduced replay-reduced \
        start-compute_tile sweep-recover_power reclaim-compute_tile replay-compute_tile release

# The bench runs beside the reduced stock flow, and the unit tests, the tool,
# the start's judge and the planted faults beside each other after it.
test:
	$(MAKE) -j 4 --output-sync=target unit bench-compute_tile judge-reduced faults

# reduced compute tile, run in CI
start-reduced:
	flow/stock_flow.sh $(BLOCK_DIR)/reduced.mk compute_tile_reduced $(GRT_FIX)

# CI's round takes 10 downsizes and 10 removals at most, so that screening
# and its routes fit CI's time.
REDUCED_SETTINGS := footprint_batch_size 10

reclaim-reduced: start-reduced
	START=$(abspath $(REDUCED_START)) OUT=$(abspath build/reclaim/compute_tile_reduced) \
	RECLAIM_SETTINGS="$(REDUCED_SETTINGS)" BLOCK_DIR=$(abspath $(BLOCK_DIR)) bin/reclaim flow/reclaim_setup.tcl
	tclsh flow/check_round.tcl build/reclaim/compute_tile_reduced/summary.json
	flow/stream_gds.sh build/stock/compute_tile_reduced build/reclaim/compute_tile_reduced

replay-reduced: reclaim-reduced
	START=$(abspath $(REDUCED_START)) OUT=$(abspath build/replay/compute_tile_reduced) RECLAIM_SETTINGS="$(REDUCED_SETTINGS)" \
	CHANGES=$(abspath build/reclaim/compute_tile_reduced/changes.tcl) NO_EDITS=1 \
	BLOCK_DIR=$(abspath $(BLOCK_DIR)) bin/reclaim flow/reclaim_setup.tcl

# full compute tile: the placement and tree once, then the stock power
# recovery at each sweep value from the same tree (make -j runs them side by
# side). The start is the sweep value that gave the lowest leakage and still
# met timing.
compute_tile_base:
	TARGET=cts flow/stock_flow.sh $(BLOCK_DIR)/config.mk compute_tile_base

sweep-recover_power: $(RECOVER_POWER_SWEEP:%=compute_tile_rp%)

compute_tile_rp%: compute_tile_base
	BRANCH_FROM=compute_tile_base flow/stock_flow.sh $(BLOCK_DIR)/config.mk $@ RECOVER_POWER=$* $(GRT_FIX)

# The frozen start's content checksum (flow/start_checksum.sh); a rebuild
# that gives another layout stops here.
START_CHECKSUM := 2f6e1730f89c09ca751a7547890352bc926507b740fc7c0220ea3bf2f42752d2

start-compute_tile: compute_tile_rp$(START_RECOVER_POWER)
	ln -sfn compute_tile_rp$(START_RECOVER_POWER) build/stock/compute_tile
	test "$$(flow/start_checksum.sh $(FULL_START))" = $(START_CHECKSUM) || \
	    { echo "start-compute_tile: the start's content checksum is not $(START_CHECKSUM)" >&2; exit 1; }

reclaim-compute_tile: start-compute_tile
	START=$(abspath $(FULL_START)) OUT=$(abspath build/reclaim/compute_tile) TIME_BUDGET=$(FULL_TIME_BUDGET) \
	RECLAIM_SETTINGS="$(FULL_SETTINGS)" \
	BLOCK_DIR=$(abspath $(BLOCK_DIR)) bin/reclaim flow/reclaim_setup.tcl
	flow/stream_gds.sh build/stock/compute_tile build/reclaim/compute_tile

replay-compute_tile: reclaim-compute_tile
	START=$(abspath $(FULL_START)) OUT=$(abspath build/replay/compute_tile) RECLAIM_SETTINGS="$(FULL_SETTINGS)" \
	CHANGES=$(abspath build/reclaim/compute_tile/changes.tcl) NO_EDITS=1 \
	BLOCK_DIR=$(abspath $(BLOCK_DIR)) bin/reclaim flow/reclaim_setup.tcl

# The release from an empty build folder: the start, the tool with its
# defaults, the judge of both, the no-edit replay, and the bars with the
# replay's drop of slow-corner WNS and TNS as the rerun noise.
release:
	$(MAKE) judge-run-start judge-run-result replay-compute_tile
	mkdir -p build/release
	set -o pipefail; tclsh flow/judge.tcl bars compute_tile start result \
	    $$(tclsh flow/judge.tcl noise build/replay/compute_tile/replay.tsv) | tee build/release/bars.txt

-include tests/unit/unit.mk
-include $(BLOCK_DIR)/bench.mk
-include flow/judge.mk
-include tests/faults/faults.mk
