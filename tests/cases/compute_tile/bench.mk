# compute_tile bench under Verilator, on the RTL defaults and on other array sizes
TILE_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT      := $(abspath $(TILE_DIR)/../../..)
TILE_BUILD     := $(TILE_ROOT)/build/bench/compute_tile
TILE_DESIGN    := $(TILE_DIR)/design.json
TILE_RUN_LIMIT ?= 60
TILE_JOBS      ?= 4

# sources
TILE_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN))
TILE_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
TILE_MODELS := $(TILE_DIR)/model/fakeram7_256x32.v
TILE_BENCH  := $(TILE_DIR)/tb/compute_tile_tb.sv
TILE_SIZED  := $(TILE_DIR)/tb/compute_tile_sized_tb.sv

# array sizes
# "default" is the signoff bench as it stands, on the RTL's own parameters.
# The flow sizes are read from the block's flow configurations, and "wide"
# keeps an 8 x 8 array with paired activation memories covered.
TILE_SIZES        := default full reduced wide
TILE_SIZE_full    := $(shell sed -n 's/^export VERILOG_TOP_PARAMS *= *//p' $(TILE_DIR)/config.mk)
TILE_SIZE_reduced := $(shell sed -n 's/^export VERILOG_TOP_PARAMS *= *//p' $(TILE_DIR)/reduced.mk)
TILE_SIZE_wide    := ROWS 8 COLS 8 ROWS_PER_WMEM 1 COLS_PER_AMEM 2

tile_overrides = $(shell echo '$(1)' | sed -E 's/([A-Z_]+) +([0-9]+)/-G\1=\2/g')
tile_top       = $(if $(filter default,$(1)),compute_tile_tb,compute_tile_sized_tb)
tile_top_file  = $(if $(filter default,$(1)),$(TILE_BENCH),$(TILE_SIZED))

TILE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-SPECIFYIGN --x-assign unique --x-initial unique -j $(TILE_JOBS)

.PHONY: bench-compute_tile

$(TILE_BUILD)/%/bench: $(addprefix $(TILE_ROOT)/,$(TILE_RTL)) $(TILE_CELLS) $(TILE_MODELS) $(TILE_BENCH) $(TILE_SIZED) $(TILE_DESIGN)
	@test -n "$(FLOW_HOME)" || { echo "bench-compute_tile: FLOW_HOME is not set" >&2; exit 1; }
	@test -z "$(filter-out default,$*)" || test -n "$(strip $(TILE_SIZE_$*))" || \
	    { echo "bench-compute_tile: no parameters for size $*" >&2; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(TILE_ROOT) && TMPDIR=/tmp $(TILE_VERILATOR) --Mdir $(@D) -o bench \
	    --top-module $(call tile_top,$*) $(call tile_overrides,$(TILE_SIZE_$*)) -I$(TILE_DIR)/tb \
	    $(TILE_RTL) $(TILE_MODELS) $(TILE_CELLS) $(call tile_top_file,$*) > $(@D)/build.log 2>&1 || \
	    { tail -n 20 $(@D)/build.log >&2; exit 1; }

# Each run gets the first clock's period last, as signoff's bench check adds
# it, and passes only with a clean exit, no BENCH FAIL, and BENCH PASS as the
# last line before the simulator's own report.
bench-compute_tile: $(foreach size,$(TILE_SIZES),$(TILE_BUILD)/$(size)/bench)
	@cd $(TILE_ROOT) && period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(TILE_DESIGN)) && \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(TILE_DESIGN) > $(TILE_BUILD)/runs.txt && \
	test -s $(TILE_BUILD)/runs.txt && failed=0 && total=0 && \
	for size in $(TILE_SIZES); do \
	    while read -r args; do \
	        name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	        log=$(TILE_BUILD)/$$size/run.$$name.log; \
	        total=$$((total + 1)); \
	        status=0; \
	        timeout $(TILE_RUN_LIMIT) $(TILE_BUILD)/$$size/bench $$args +period_ns=$$period > $$log 2>&1 < /dev/null || status=$$?; \
	        last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	        if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then \
	            echo "PASS $$size $$name"; \
	        else \
	            echo "FAIL $$size $$name (exit $$status): $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done < $(TILE_BUILD)/runs.txt; \
	done; \
	echo "bench-compute_tile: $$((total - failed)) of $$total runs passed"; \
	test $$failed -eq 0
