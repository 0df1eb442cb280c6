# Stock ORFS settings shared by the test blocks on ASAP7. A block's config sets
# BLOCK_DIR, DESIGN_NICKNAME, VERILOG_TOP_PARAMS, CORE_UTILIZATION and
# RECOVER_POWER, then includes this file.

export PLATFORM         = asap7
export DESIGN_NAME      = $(BLOCK_TOP)
export VERILOG_FILES    = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.v))
export SDC_FILE         = $(BLOCK_DIR)/sdc/func.sdc
export BLOCK_SDC        = $(SDC_FILE)

# synthesis
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =
export ABC_AREA         = 1

# macros
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# corners
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan and placement
# The SRAMs are 8.4 um wide, so the platform's 10 um halo would take more
# room than the macros themselves.
export MACRO_PLACE_HALO = 5 5
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 2
export PLACE_DENSITY    ?= 0.62
export PRE_FLOORPLAN_TCL  = $(REPO_DIR)/flow/hooks/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(REPO_DIR)/flow/hooks/post_floorplan.tcl

# clock tree and repair
# Port budgets count from the built tree, so timing repair after the tree runs
# in our own hook once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(REPO_DIR)/flow/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0

# reports
# div_mode selects the DMA clock ahead of its reference pin, which makes the
# stock metrics' report_checks -from run without end.
export SKIP_REPORT_METRICS = 1
