# rtu_top: top level with the slices and the node cache as hardened blocks
export DESIGN_NAME = rtu_top
include $(dir $(DESIGN_CONFIG))../common.mk

# The top is laid out on views of the partitions' clock-tree databases
# (BLOCK_VIEWS, written by each partition's views stage), so that it routes
# while they do; its final stage takes their routed layouts (BLOCK_RESULTS,
# each from its ECO) once their routed LEF equals the one laid out on.
# Sign-off times the top on the routed views.
BLOCK_VIEWS = $(PROJECT_DIR)/build/flow/$(1)/views
BLOCK_RESULTS = $(PROJECT_DIR)/build/flow/$(1)/eco/results
export SYNTH_BLACKBOXES = rtu_slice rtu_node_cache
export ADDITIONAL_LEFS = $(foreach block,$(SYNTH_BLACKBOXES),$(call BLOCK_VIEWS,$(block))/$(block).lef)

# The front end elaborates the partitions' SRAM wrappers too, so it needs the
# macros' cells, though no macro stands at the top. It would meet each
# partition twice, as a black box of its RTL and as a Liberty cell, so
# synthesis reads the partitions' views only from the floorplan on.
export ADDITIONAL_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(call MACRO_LIB,$(macro)))
ifeq ($(filter do-yosys%,$(MAKECMDGOALS)),)
export ADDITIONAL_LIBS += $(foreach block,$(SYNTH_BLACKBOXES),$(call BLOCK_VIEWS,$(block))/$(block)_slow.lib)
endif

# The size rule for keeping hierarchy cannot cost the partitions' black
# boxes, so the top keeps every module, and its strips find them by name.
export SYNTH_MINIMUM_KEEP_SIZE =

# floorplan
# The strips are sized so that the nets crossing each of them use at most
# 70% of its tracks after the router's adjustment (M4 in the south and
# north strips, M3 in the west and east ones). The west and east strips
# take what is left of 1.6 times the height, on the 0.192 um grid of M5
# and M7, so the outline follows a change in the cache's width.
export STRIP_SOUTH = 35.04
export STRIP_NORTH = 19.008
export STRIP_WEST := $(shell awk 'BEGIN { height = $(STRIP_SOUTH) + $(CACHE_HEIGHT) + $(STRIP_NORTH); \
  rest = 1.6 * height - 2 * $(SLICE_WIDTH) - 2 * $(CHANNEL_X) - $(CACHE_WIDTH); \
  print int(rest / 2 / 0.192 + 1e-6) * 0.192 }')
export STRIP_EAST = $(STRIP_WEST)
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
# SRAM pins. They are off the clock net while the trunk is built, and each
# is then hung on the feed that the trunk script ends beside it, the only
# clock net within reach, so the advance only sets what cts.tcl aims at.
# The insertion delays are the partitions' mean register arrivals for port
# budgets at the slow corner, from their clock tree runs.
export CLOCK_SRAM_MASTERS = rtu_slice rtu_node_cache
export CLOCK_TRUNK_TCL = $(SCRIPTS)/clock_trunk_top.tcl
# A trunk buffer every 60 um keeps each stop's wire short, so that the trunk's
# delay is mostly buffer delay and scales from SS to FF as the tap delays do.
# At 150 um the north strip's long wire-bound branch was balanced at SS and
# clocked 137 ps after its budget's reference at FF.
export CLOCK_TRUNK_STEP = 60
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_STEP = 26
# A register further than this from the tap beside its trunk buffer gets a
# tap of its own nearer to it. Leaf lane 0's handshake registers, 55 to 63
# um from their tap, otherwise hung 44 to 52 um from their leaf drivers.
export CLOCK_TAP_REACH = 50
export CLOCK_PARTITION_INSERTION = rtu_slice 461 rtu_node_cache 467
export CLOCK_SRAM_ADVANCE = 460
export CLOCK_SRAM_REACH = 3
# The tap delays are stacked BUFx4, which speed up more from SS to FF than
# the trunk's wires do, so the taps that meet within 24 ps at SS spread 76 ps
# at FF. The inputs' registers on late taps then need up to 60 ps of hold
# there, which took over 6,800 BUFx2 before repair gave up. Hold repair may
# use the HB delay cells too.
export CLOCK_HOLD_DELAY_CELLS = */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rtu_top/global_route.tcl
# Global route leaves about 180 gcells over capacity by one track, all in
# the leaf lanes' logic in the south-east corner. The detailed router is
# left to clear them, and its violation count decides the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# detailed route
# Global route may use M8 with no capacity (see its script), and the
# detailed router takes its top layer from there: it put 234 um of leaf
# lane wiring on M8 in the south-east corner, which broke M8's spacing and
# length rules. So the detailed router stops at M7, set by
# set_routing_layers ahead of it, since it no longer takes layer options.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/rtu_top/detail_route.tcl
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 5

# final
# The GDS takes the partitions' own layouts, each from its ECO.
# Nets named as instances take a suffix before fill.
export PRE_FILLCELL_TCL = $(SCRIPTS)/net_names.tcl
export ADDITIONAL_GDS = $(foreach block,$(SYNTH_BLACKBOXES),$(call BLOCK_RESULTS,$(block))/6_final.gds)
