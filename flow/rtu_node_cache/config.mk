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
export IO_CONSTRAINTS = $(SCRIPTS)/pins_cache.tcl
export PDN_TCL = $(SCRIPTS)/pdn_partition.tcl

# placement
export PLACE_DENSITY = 0.58

# line address ports read by bank selection: line width, bank bits
export BANK_PORTS = req_line fill_line
export BANK_LINE = 26 2

# answer, credit and fill registers at their pins after global placement
export PORT_REGISTERS_AT_PINS = 1
# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rtu_node_cache/global_route.tcl
