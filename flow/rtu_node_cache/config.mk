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
# Data SRAMs in two 2 x 2 blocks, low halves north and high halves south,
# each around a 36.3 um centre channel that both columns' pins face. The
# strips outside the columns (8 um) hold the slices' port registers. The
# cut count behind these sizes is in the specification (node-cache
# floorplan). With 10 um strips and a 32.3 um channel, global route kept
# the inner rows' stretch of the channel at nearly all of its M3 and M5
# tracks, and the detailed router did not finish there. With 6 um strips
# the answers' way along the strips beside the south block's inner row
# overflowed instead (832 gcells, up to 3 tracks).
export CACHE_SRAM_STRIP = 8
export CACHE_SRAM_END_GAP = 10
export CACHE_SRAM_ROW_GAP = 5.4
# The two rows of tag SRAMs stand apart by this gap (um): abutting, their
# pins next to the shared edge left 2 M4 spacing markers after detailed
# route (u_bank0_tag against u_bank2_tag, u_bank1_tag against u_bank3_tag).
export CACHE_TAG_GAP = 1.08
# The strips beside the columns leave rows 5.8 um wide, which the stock
# 14 um minimum removes, and the answer registers at the slices' pins then
# found no place within the legalizer's reach.
export TAP_ROW_MIN_WIDTH = 4
export IO_CONSTRAINTS = $(SCRIPTS)/pins_cache.tcl
export PDN_TCL = $(SCRIPTS)/pdn_cache.tcl

# placement
export PLACE_DENSITY = 0.58
# Repair of slew and capacitance keeps 20% below the limits: the routed
# cache read up to 439 ps of slew against 320 ps on 90 pins at the slow
# corner (select and enable nets of the half-line columns), where repair
# at global route had left them within the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# line address ports read by bank selection: line width, bank bits
export BANK_PORTS = req_line fill_line
export BANK_LINE = 26 2

# answer, credit and fill registers at their pins after global placement
export PORT_REGISTERS_AT_PINS = 1
# spare cells for the late change beside each bank selection
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/global_place_cache.tcl

# clock tree
# the stock tree, and a buffer at the clock pin for the wire to its root
export CLOCK_TRUNK_TCL = $(SCRIPTS)/clock_root_cache.tcl
# one mean register arrival at the slow corner for both partitions
export CLOCK_INSERTION_TARGET = 470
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
# Global route may end with overflow, so that its congestion map can be
# read, but detailed routing starts only from a global route without any.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose

# detailed route
# After routing, an SRAM whose inputs miss setup by 15 ps gets buffers ahead
# of its clock buffer, each counted at 25 ps at SS (24 ps measured on the
# hold build's cache), while its hold at FF stays above -10 ps for the hold
# repair that follows (sram_clock_retap.tcl).
export ROUTE_REPAIR_SRAM_SETUP = 15
export ROUTE_REPAIR_SRAM_STAGE = 25
export ROUTE_REPAIR_SRAM_HOLD = -10

# final
# Nets named as instances take a suffix before fill (the slice's ECO does the
# same for the slice).
export PRE_FILLCELL_TCL = $(SCRIPTS)/net_names.tcl

# eco
# The timing ECO on the routed cache (eco_cache_timing.tcl): an SRAM whose
# inputs miss setup by 15 ps gets buffers behind its clock buffer, each
# counted at 20 ps at SS (21.8 ps read for such a buffer on the order build's
# routed cache), while the hold of its inputs at FF stays at 10 ps or more.
export ECO_SRAM_SETUP = 15
export ECO_SRAM_STAGE = 20
export ECO_SRAM_HOLD = 10
# Setup is repaired by sizing to 30 ps above zero and slew to 5% below its
# limit, for the new route of every net.
export ECO_SLEW_MARGIN = 5
export ECO_SETUP_MARGIN = 30
# With the router's default order of nets the route left one marker after
# its 64 passes; seed 2 orders them otherwise.
export ECO_ROUTE_SEED = 2
