# compute_tile at full size: 4 x 8 array, 12 SRAMs
REPO_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
export BLOCK_DIR = $(REPO_DIR)/tests/cases/compute_tile
export BLOCK_TOP = compute_tile
export DESIGN_NICKNAME ?= compute_tile
export VERILOG_TOP_PARAMS = ROWS 4 COLS 8 ROWS_PER_WMEM 1 COLS_PER_AMEM 1
# At 58% the routed block measured 60.7% (cells, taps and SRAMs over the
# core), so 62% is asked for to land near 65%. The committed SRAM placement
# leaves channels for the hold buffers in front of the SRAM inputs, which at
# 62% found no site beside the automatically packed macros (DPL-0036).
export CORE_UTILIZATION ?= 62
export RECOVER_POWER ?= 0
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl

# The flow's power recovery may take the worst slack down to half of what the
# repair left, and routing then gives back 7 to 14 ps, so repair aims at
# the margin to land the routed worst slack inside the 5 to 10% band.
export SETUP_SLACK_MARGIN = 75

include $(REPO_DIR)/flow/asap7_stock.mk

# The twelve SRAMs take a quarter of the core, so their halos are kept to
# 2 um to leave the rows between them for logic.
export MACRO_PLACE_HALO = 2 2
export PLACE_DENSITY = 0.65
