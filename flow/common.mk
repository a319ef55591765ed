# Flow settings shared by every level

export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export SCRIPTS = $(FLOW_DIR)/scripts
KIT = $(FLOW_HOME)/platforms/asap7

# outlines and arrangement (um)
# Offsets in x are multiples of 0.192 um (M5 and M7 tracks) and in y of
# 0.048 um (M4 tracks), so that partition pins land on the top's tracks.
# The cache is as tall as two slices and the channel between them.
export SLICE_WIDTH = 203.52
export SLICE_HEIGHT = 152.736
export CACHE_WIDTH = 120.96
export CACHE_HEIGHT = 317.472
export CHANNEL_X = 11.904
export CHANNEL_Y = 12.0
export CORE_MARGIN = 1.08
core_area = $(shell awk 'BEGIN { m = $(CORE_MARGIN); print m, m, $(1) - m, $(2) - m }')

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SYNTH_HIERARCHICAL = 1
# Only the modules named in the canonicalize hook keep their hierarchy.
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL = $(SCRIPTS)/synth_hierarchy.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The partitions leave out the top's own files, so that a change there
# leaves their runs standing.
TOP_RTL = $(wildcard $(PROJECT_DIR)/rtl/rtu_top*.sv $(PROJECT_DIR)/rtl/rtu_reg_*.sv)
LEVEL_RTL = $(filter-out $(if $(filter rtu_top,$(DESIGN_NAME)),,$(TOP_RTL)),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rtu_pkg.sv $(filter-out %/rtu_pkg.sv,$(LEVEL_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).func.sdc

# macro views from the kit
MACRO_LEF = $(KIT)/lef/$(1).lef
MACRO_LIB = $(KIT)/lib/NLDM/$(1).lib

# Every stage after synthesis times and repairs the slow and the fast
# corner. The SRAM views are typical only and serve both, while the top
# takes each partition's view of the corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _slow.lib,_fast.lib,$(ADDITIONAL_LIBS))

# floorplan
export DIE_AREA = 0 0 $(LEVEL_WIDTH) $(LEVEL_HEIGHT)
export CORE_AREA = $(call core_area,$(LEVEL_WIDTH),$(LEVEL_HEIGHT))
export TAPCELL_TCL = $(SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAP_ROW_MIN_WIDTH = 14
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_replace.tcl
export LAYER_PARASITICS_FILE = $(SCRIPTS)/layer_rc.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/global_place_post.tcl
export SCAN_CHAIN_CLOCKS = clk
export SCAN_CHAIN_NO_END = *stage1*
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(SCRIPTS)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(SCRIPTS)/supplies.tcl

# The flow SDC leaves scan_en free, so that shift paths are timed and repaired.
export FLOW_SCAN_EN_FREE = 1

# clock tree
# The committed SDC is read again once the tree stands, so that port
# budgets count from the registers' mean clock arrival. Repair then works on
# both corners. Hold keeps 10 ps because flat timing of the hierarchy reads
# hold inside a partition a few ps worse than the partition alone.
export LEVEL_SDC_FILES = $(SDC_FILE) $(wildcard $(FLOW_DIR)/$(DESIGN_NAME)/margin.sdc)
export CLOCK_TREE_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_SRAM_MASTERS = fakeram7_* fakeregfile_*
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
export CLOCK_SINK_REACH = 40

# routing
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/supplies.tcl

# final
# The final report opens the GUI for its pictures, and there is no display.
# The kit has no layout for the register file, so the GDS keeps every SRAM
# as an empty cell.
export QT_QPA_PLATFORM = offscreen
export GDS_ALLOW_EMPTY = fake.*
