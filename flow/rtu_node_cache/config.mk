# rtu_node_cache: node-cache partition
export DESIGN_NAME = rtu_node_cache
include $(dir $(DESIGN_CONFIG))../common.mk

# macros
export ADDITIONAL_LEFS = $(call MACRO_LEF,fakeram7_64x256) $(call MACRO_LEF,fakeram7_64x28)
export ADDITIONAL_LIBS = $(call MACRO_LIB,fakeram7_64x256) $(call MACRO_LIB,fakeram7_64x28)

# floorplan
LEVEL_WIDTH = $(CACHE_WIDTH)
LEVEL_HEIGHT = $(CACHE_HEIGHT)
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macros_cache.tcl
# The SRAM pairs stand 10 um from the north and south edges, which leaves
# the centre band 128 um tall for the lines that cross between the halves.
# With the pairs centered in their halves, global route kept five times the
# overflow.
export CACHE_SRAM_END_GAP = 10
# The inner bank of each pair is turned over (MX, R180), so that its read
# data pins face its pair's outer bank and not the centre band.
export CACHE_SRAM_FLIP_INNER = 1
export IO_CONSTRAINTS = $(SCRIPTS)/pins_cache.tcl
export PDN_TCL = $(SCRIPTS)/pdn_partition.tcl

# placement
export PLACE_DENSITY = 0.58

# line address ports read by bank selection: line width, bank bits
export BANK_PORTS = req_line fill_line
export BANK_LINE = 26 2

# answer, credit and fill registers at their pins after global placement
export PORT_REGISTERS_AT_PINS = 1
# clock tree
# Each SRAM clock pin gets a buffer fed from a net of the register tree,
# chosen so that the SRAM is clocked about 20 ps ahead of the registers'
# mean. That eases the SRAMs' 50 ps of hold on their data pins and leaves
# enough of the cycle to the address paths, which have about 5 ps to spare.
export CLOCK_SRAM_ADVANCE = 20
export CLOCK_SRAM_REACH = 60
# Each SRAM data pin needs about 45 ps more at the fast corner to meet the
# SRAM's 50 ps of hold, which took four to seven BUFx2 a pin (7,700 buffers
# in all) and crowded the SRAM columns' edges. Hold repair may use the HB
# delay cells too.
export CLOCK_HOLD_DELAY_CELLS = */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rtu_node_cache/global_route.tcl
# Global route leaves about 750 gcells over capacity by one to three tracks,
# in two bands beside the inner banks' far edges, and more iterations no
# longer lower that. The detailed router is left to clear them, and its
# violation count decides the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# detailed route
# The detailed route of the global route above (run O) fell from 34,004
# violations to 2,571 over nine passes of about ten minutes each and had not
# ended, since the bank bands stay over capacity. Until they are cured, the
# route stops: the router counts its passes from 0 to this setting, so it
# runs seven, and the layout keeps the violations left, which sign-off's
# DRC counts.
export DETAILED_ROUTE_END_ITERATION = 6
# final
# Nets named as instances take a suffix before fill (the slice's ECO does the
# same for the slice).
export PRE_FILLCELL_TCL = $(SCRIPTS)/net_names.tcl
