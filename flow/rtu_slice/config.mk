# rtu_slice: traversal slice partition
export DESIGN_NAME = rtu_slice
include $(dir $(DESIGN_CONFIG))../common.mk

# macros
export ADDITIONAL_LEFS = $(call MACRO_LEF,fakeram7_64x256) $(call MACRO_LEF,fakeregfile_64x64)
export ADDITIONAL_LIBS = $(call MACRO_LIB,fakeram7_64x256) $(call MACRO_LIB,fakeregfile_64x64)

# floorplan
LEVEL_WIDTH = $(SLICE_WIDTH)
LEVEL_HEIGHT = $(SLICE_HEIGHT)
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macros_slice.tcl
export IO_CONSTRAINTS = $(SCRIPTS)/pins_slice.tcl
export PDN_TCL = $(SCRIPTS)/pdn_slice.tcl

# placement
export PLACE_DENSITY = 0.62

# clock tree
# Both partitions are built to one mean register arrival at the slow
# corner, which the top's trunk is balanced to. The slice's own tree is the
# faster one (415.3 ps at its clock-tree stage, 413.9 ps routed), so it
# takes buffers at its root.
export CLOCK_INSERTION_TARGET = 470
# Setup repair keeps 20 ps, because the routed slice lost up to 7 ps
# against its global route and one path ended 1.8 ps short.
export SETUP_SLACK_MARGIN = 20
# Port registers clocked more than 25 ps before the mean take delay buffers
# on their clock pins, against the clocks check's 50 ps (5% of the period).
export CLOCK_PORT_EARLY_LIMIT = 25
export CLOCK_PORT_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_PORT_SKIP = clk rst_n scan_en scan_in* scan_out*
