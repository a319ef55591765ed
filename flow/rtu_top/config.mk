# rtu_top: top level with the slices and the node cache as hardened blocks
export DESIGN_NAME = rtu_top
include $(dir $(DESIGN_CONFIG))../common.mk

# Partition views from their own runs. PARTITION_VIEWS on the command line
# (FLOW_EXTRA) points at another set, such as views of the partitions'
# clock-tree databases while their routed views do not exist yet.
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow
BLOCK_RESULTS = $(PARTITION_VIEWS)/$(1)/results
export SYNTH_BLACKBOXES = rtu_slice rtu_node_cache
export ADDITIONAL_LEFS = $(foreach block,$(SYNTH_BLACKBOXES),$(call BLOCK_RESULTS,$(block))/$(block).lef)

# The front end elaborates the partitions' SRAM wrappers too, so it needs the
# macros' cells, though no macro stands at the top. It would meet each
# partition twice, as a black box of its RTL and as a Liberty cell, so
# synthesis reads the partitions' views only from the floorplan on.
export ADDITIONAL_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(call MACRO_LIB,$(macro)))
ifeq ($(filter do-yosys%,$(MAKECMDGOALS)),)
export ADDITIONAL_LIBS += $(foreach block,$(SYNTH_BLACKBOXES),$(call BLOCK_RESULTS,$(block))/$(block)_slow.lib)
endif

# The size rule for keeping hierarchy cannot cost the partitions' black
# boxes, so the top keeps every module, and its strips find them by name.
export SYNTH_MINIMUM_KEEP_SIZE =

# floorplan
LEVEL_WIDTH = $(shell awk 'BEGIN { print $(STRIP_WEST) + 2 * $(SLICE_WIDTH) + 2 * $(CHANNEL_X) + $(CACHE_WIDTH) + $(STRIP_EAST) }')
LEVEL_HEIGHT = $(shell awk 'BEGIN { print $(STRIP_SOUTH) + $(CACHE_HEIGHT) + $(STRIP_NORTH) }')
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAP_ROW_MIN_WIDTH = 4
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macros_top.tcl
export IO_CONSTRAINTS = $(SCRIPTS)/pins_top.tcl
export PDN_TCL = $(SCRIPTS)/pdn_top.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(SCRIPTS)/global_place_pre_top.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/global_place_top.tcl
export SCAN_CHAIN_CLOCKS = clk reg_clk
# clock tree
# The top has no SRAM, and the partitions' clock pins take the place of the
# SRAM pins: they are hung on the nearest leaf of the register tree once it
# stands. Balanced against the partitions' insertion delay instead, the tree
# spread its register arrivals over 1.25 ns on the views of the partitions'
# clock-tree databases.
export CLOCK_SRAM_MASTERS = rtu_slice rtu_node_cache
