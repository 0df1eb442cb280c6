# compute_tile reduced for CI: 2 x 2 array, 2 SRAMs
REPO_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
export BLOCK_DIR = $(REPO_DIR)/tests/cases/compute_tile
export BLOCK_TOP = compute_tile
export DESIGN_NICKNAME ?= compute_tile_reduced
export VERILOG_TOP_PARAMS = ROWS 2 COLS 2 ROWS_PER_WMEM 2 COLS_PER_AMEM 2
export CORE_UTILIZATION ?= 35
# The flow's recovery at 10, as on the full tile. It leaves 50 slow-corner
# slew violations on three nets, the reset net among them, which the tool's
# repair upsizes clear in its reroute round.
export RECOVER_POWER ?= 10
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl

export SETUP_SLACK_MARGIN = 75

include $(REPO_DIR)/flow/asap7_stock.mk
