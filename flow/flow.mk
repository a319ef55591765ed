# Physical flow per level: synth-LEVEL to final-LEVEL, abstract-LEVEL, ci-place

FLOW_LEVELS := rtu_slice rtu_node_cache rtu_top
FLOW_PARTITIONS := rtu_slice rtu_node_cache
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 6

# The platform overwrites DONT_USE_CELLS unless it comes from the command line.
# DFFHQx4 has no scan twin, so it is kept out.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_SETTING_ARGS := DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_EXTRA)
FLOW_ARGS := NUM_CORES=$(FLOW_CORES) $(FLOW_SETTING_ARGS)

# ORFS for one level, with its work folders under build/flow/LEVEL
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
  LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
  $(FLOW_ARGS)

# A stage runs when the hash of its inputs differs from the one in its stamp.
# The settings files count only up to the first section of a later stage
# (a line "# clock tree", "# routing", "# detailed route" or "# final"), so
# that a change to a later stage leaves the earlier ones standing. The
# thread count is no input, so that a level can be continued at another.
# $(1) stamp, $(2) input files, $(3) command, $(4) the later sections
flow_stage = @mkdir -p $(dir $(1)); \
  hash=$$( { sha256sum $(2); \
    awk -v later='$(4)' 'FNR == 1 { skip = 0 } later != "" && $$0 ~ ("^\# (" later ")$$") { skip = 1 } \
      !skip { print FILENAME ": " $$0 }' $(FLOW_SETTINGS); \
    echo "$(FLOW_SETTING_ARGS)"; } | sha256sum | cut -c1-64 ); \
  if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
    echo "$(notdir $(1)) of $*: inputs unchanged"; \
  else \
    rm -f $(1) && $(3) && echo $$hash > $(1); \
  fi
FLOW_AFTER_PLACE = clock tree|routing|final
FLOW_AFTER_CTS = routing|final
FLOW_AFTER_GRT = detailed route|final
FLOW_AFTER_ROUTE = final

# A partition's netlist stage counts the files of its own hierarchy only, so
# that an edit to the other partition's RTL leaves it standing; make
# rtl-lists checks that each list holds every module that its level
# instantiates. The top counts every file.
FLOW_RTL_rtu_slice := rtu_pkg rtu_slice rtu_slice_* rtu_box_* rtu_clock_gate rtu_regfile_64x64 rtu_sram_1rw_64x256
FLOW_RTL_rtu_node_cache := rtu_pkg rtu_node_cache rtu_cache_* rtu_bank_select rtu_clock_gate rtu_sram_1rw_*
flow_rtl_list = $(sort $(wildcard $(addprefix $(FLOW_ROOT)/rtl/,$(addsuffix .sv,$(FLOW_RTL_$(1))))))
FLOW_RTL = $(if $(FLOW_RTL_$*),$(call flow_rtl_list,$*),$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))

# each partition's list against its hierarchy; the slice's list without its
# clock-gate wrapper must fail
.PHONY: rtl-lists rtl-lists-faults
rtl-lists:
	$(foreach level,$(FLOW_PARTITIONS),python3 $(FLOW_ROOT)/scripts/check_rtl_lists.py $(level) $(FLOW_ROOT)/rtl $(call flow_rtl_list,$(level)) &&) true
rtl-lists-faults:
	! python3 $(FLOW_ROOT)/scripts/check_rtl_lists.py rtu_slice $(FLOW_ROOT)/rtl \
	  $(filter-out %/rtu_clock_gate.sv,$(call flow_rtl_list,rtu_slice))
	@echo "rtl-lists faults: the slice's list without rtu_clock_gate was seen to fail"
FLOW_SETTINGS = $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/$*/config.mk
FLOW_HOOK = $(foreach name,$(1),$(FLOW_ROOT)/flow/scripts/$(name).tcl)
# Each level's floorplan counts its own pin, macro and grid scripts only.
FLOW_LEVEL_SCRIPTS_rtu_slice := pins_slice macros_slice pdn_slice
FLOW_LEVEL_SCRIPTS_rtu_node_cache := pins_cache macros_cache pdn_cache
FLOW_LEVEL_SCRIPTS_rtu_top := pins_top macros_top pdn_top
FLOW_FLOORPLAN_HOOKS = $(call FLOW_HOOK,layer_rc scan_replace pins tapcell $(FLOW_LEVEL_SCRIPTS_$*))
FLOW_GLOBAL_HOOKS = $(call FLOW_HOOK,layer_rc port_registers global_place_post scan_stitch \
  $(if $(filter rtu_top,$*),global_place_pre_top global_place_top) \
  $(if $(filter rtu_node_cache,$*),global_place_cache spare_cells_cache))
FLOW_PLACE_HOOKS = $(call FLOW_HOOK,layer_rc supplies report_place save_image)
FLOW_CTS_HOOKS = $(call FLOW_HOOK,layer_rc cts timing_summary $(if $(filter rtu_top,$*),clock_trunk_top) \
  $(if $(filter rtu_node_cache,$*),clock_root_cache))
FLOW_ROUTE_HOOKS = $(call FLOW_HOOK,layer_rc supplies report_route timing_summary \
  $(if $(filter $*,$(FLOW_OWN_GRT)),global_route)) \
  $(wildcard $(FLOW_ROOT)/flow/$*/global_route.tcl)
# The levels whose final stage is not followed by the ECO that renames them
# rename nets that carry an instance's name before fill (net_names); the
# slice's ECO does it there.
FLOW_ECO_NAMES := rtu_slice
FLOW_FINAL_HOOKS = $(call FLOW_HOOK,layer_rc supplies report_route timing_summary \
  $(if $(filter $*,$(FLOW_ECO_NAMES)),,net_names))
FLOW_SDC = $(FLOW_ROOT)/constraints/$*.func.sdc
FLOW_MARGIN = $(wildcard $(FLOW_ROOT)/flow/$*/margin.sdc)
FLOW_STAMPS = $(FLOW_BUILD)/$*/stamps
FLOW_RESULTS = $(FLOW_BUILD)/$*/results

.PHONY: FORCE
FORCE:

.PRECIOUS: $(addprefix $(FLOW_BUILD)/%/stamps/,netlist synth floorplan global place cts views grt route repair final abstract)

# synthesis: netlist, then the database with the constraints and any
# flow-only margin of the level
$(FLOW_BUILD)/%/stamps/netlist: FORCE
	$(call flow_stage,$@,$(FLOW_RTL) $(call FLOW_HOOK,synth_hierarchy),\
	  $(call flow_orfs,$*) do-yosys-canonicalize do-yosys,$(FLOW_AFTER_PLACE))

$(FLOW_BUILD)/%/stamps/synth: $(FLOW_BUILD)/%/stamps/netlist FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_SDC) $(FLOW_MARGIN),\
	  cat $(FLOW_SDC) $(FLOW_MARGIN) > $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(call flow_orfs,$*) do-1_synth,$(FLOW_AFTER_PLACE))

# floorplan: outline, pins, macros, taps, power grid and scan flops
$(FLOW_BUILD)/%/stamps/floorplan: $(FLOW_BUILD)/%/stamps/synth FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_FLOORPLAN_HOOKS),\
	  $(call flow_orfs,$*) do-floorplan,$(FLOW_AFTER_PLACE))

# global placement, timing driven, with the scan chains stitched after it
$(FLOW_BUILD)/%/stamps/global: $(FLOW_BUILD)/%/stamps/floorplan FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_GLOBAL_HOOKS),\
	  $(call flow_orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_AFTER_PLACE))

# resizing, detailed placement and timing repair, then the placement report
$(FLOW_BUILD)/%/stamps/place: $(FLOW_BUILD)/%/stamps/global FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_PLACE_HOOKS),\
	  $(call flow_orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	    do-3_6_place_repair_timing && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_place.tcl \
	    RUN_LOG_NAME_STEM=report_place && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/save_image.tcl \
	    RUN_LOG_NAME_STEM=save_image,$(FLOW_AFTER_PLACE))

# clock tree on the repaired placement, then timing repair against it
$(FLOW_BUILD)/%/stamps/cts: $(FLOW_BUILD)/%/stamps/place FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_SDC) $(FLOW_MARGIN) $(FLOW_CTS_HOOKS),\
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/cts.tcl \
	    RUN_LOG_NAME_STEM=4_1_cts,$(FLOW_AFTER_CTS))

# global route with repair, which fails on any overflow; the levels whose
# overflow goes to the detailed router take the own script, which repairs
# in one session and routes the repaired database afresh in the next.
# The node cache's global route has had no overflow since its 36.3 um
# channel, and the fresh route of the own script's second session undid its
# repair: setup +5.8 ps and hold +10.1 ps at FF after repair, -16.7 ps and
# -23.7 ps (44 endpoints) on the second route, where a register of slice
# 1's queue was clocked 399.5 ps at FF against 300.1 ps at most after the
# tree (commit 552ed2b). So the cache takes the stock stage, which reroutes
# only the repaired nets.
FLOW_OWN_GRT := rtu_top
flow_grt = $(if $(filter $(1),$(FLOW_OWN_GRT)),run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/global_route.tcl \
  RUN_LOG_NAME_STEM=5_1_grt_repair GRT_SESSION=repair && \
  $(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/global_route.tcl \
  RUN_LOG_NAME_STEM=5_1_grt GRT_SESSION=route,do-5_1_grt)
$(FLOW_BUILD)/%/stamps/grt: $(FLOW_BUILD)/%/stamps/cts FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_ROUTE_HOOKS),\
	  $(call flow_orfs,$*) $(call flow_grt,$*) && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_route.tcl \
	    RUN_LOG_NAME_STEM=report_grt REPORT_STAGE=5_1_grt,$(FLOW_AFTER_GRT))

# detailed route and antenna repair; the router's database is kept apart
# for the repair stage
$(FLOW_BUILD)/%/stamps/route: $(FLOW_BUILD)/%/stamps/grt FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(wildcard $(FLOW_ROOT)/flow/$*/detail_route.tcl),\
	  $(call flow_orfs,$*) do-5_2_route && \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_router.odb,$(FLOW_AFTER_ROUTE))

# timing, slew and capacitance repair on the routed database with extracted
# parasitics, and a new detailed route once anything changed (route_repair.tcl),
# for the levels of FLOW_REPAIR_LEVELS; it writes 5_2_route.odb afresh from
# the router's database each time it runs
FLOW_REPAIR_LEVELS := rtu_slice rtu_node_cache
$(FLOW_BUILD)/%/stamps/repair: $(FLOW_BUILD)/%/stamps/route FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(call FLOW_HOOK,layer_rc timing_summary route_repair route_markers sram_clock_retap),\
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_repair.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_extract ROUTE_REPAIR_STEP=extract && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_repair.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_repair ROUTE_REPAIR_STEP=repair,$(FLOW_AFTER_ROUTE))
$(foreach level,$(FLOW_REPAIR_LEVELS),$(eval $(FLOW_BUILD)/$(level)/stamps/final: $(FLOW_BUILD)/$(level)/stamps/repair))

# filler cells, the final database, netlist, DEF and parasitics, and the GDS
$(FLOW_BUILD)/%/stamps/final: $(FLOW_BUILD)/%/stamps/route FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_FINAL_HOOKS),\
	  $(call flow_orfs,$*) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_route.tcl \
	    RUN_LOG_NAME_STEM=report_final REPORT_STAGE=6_final,eco)

# partition views for the top: LEF and Liberty from the routed block, one
# session a corner
$(FLOW_BUILD)/%/stamps/abstract: $(FLOW_BUILD)/%/stamps/final FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(call FLOW_HOOK,layer_rc abstract),\
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_slow CORNERS= CORNER=WC && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_typical CORNERS= CORNER=TC && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_fast CORNERS= CORNER=BC,)

# views of a partition's clock-tree database, on which the top is laid out
# while the partitions route; its LEF must equal the routed one (views-match)
$(FLOW_BUILD)/%/stamps/views: $(FLOW_BUILD)/%/stamps/cts FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(call FLOW_HOOK,layer_rc abstract),\
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_slow CORNERS= CORNER=WC VIEW_SOURCE=cts VIEWS_DIR=$(FLOW_BUILD)/$*/views && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_typical CORNERS= CORNER=TC VIEW_SOURCE=cts VIEWS_DIR=$(FLOW_BUILD)/$*/views && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_fast CORNERS= CORNER=BC VIEW_SOURCE=cts VIEWS_DIR=$(FLOW_BUILD)/$*/views,$(FLOW_AFTER_CTS))

# ECO on a routed level in a variant folder of its own, with the level's
# own script (FLOW_ECO_SCRIPT_LEVEL) and incremental routing, then the
# final report and GDS. The synthesized netlist goes along, for the late
# change's ECO on the node cache. A settings section "# eco" counts for
# this stage only.
FLOW_ECO_LEVELS := rtu_slice rtu_node_cache
FLOW_ECO_SCRIPT_rtu_slice := eco_slice
FLOW_ECO_SCRIPT_rtu_node_cache := eco_cache_timing
ECO_SLICE = $(FLOW_BUILD)/rtu_slice/eco
FLOW_ECO = $(FLOW_BUILD)/$*/eco
flow_eco = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$*/config.mk \
  WORK_HOME=$(FLOW_ECO) RESULTS_DIR=$(FLOW_ECO)/results LOG_DIR=$(FLOW_ECO)/logs \
  REPORTS_DIR=$(FLOW_ECO)/reports OBJECTS_DIR=$(FLOW_ECO)/objects $(FLOW_ARGS)

FLOW_ECO_FINAL := $(foreach level,$(FLOW_ECO_LEVELS),$(FLOW_BUILD)/$(level)/eco/stamps/final)
FLOW_ECO_ABSTRACT := $(foreach level,$(FLOW_ECO_LEVELS),$(FLOW_BUILD)/$(level)/eco/stamps/abstract)
.PRECIOUS: $(FLOW_ECO_FINAL) $(FLOW_ECO_ABSTRACT)

$(FLOW_ECO_FINAL): $(FLOW_BUILD)/%/eco/stamps/final: $(FLOW_BUILD)/%/stamps/final FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_FINAL_HOOKS) $(call FLOW_HOOK,$(FLOW_ECO_SCRIPT_$*) route_markers),\
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(FLOW_ECO_SCRIPT_$*).tcl \
	    RUN_LOG_NAME_STEM=6_eco ECO_BASE=$(FLOW_RESULTS) && \
	  cp $(FLOW_ECO)/results/6_1_fill.sdc $(FLOW_ECO)/results/6_final.sdc && \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_ECO)/results/1_2_yosys.v && \
	  $(flow_eco) do-6_report do-gds && \
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_route.tcl \
	    RUN_LOG_NAME_STEM=report_final REPORT_STAGE=6_final,)

# views of a level for the top from its ECO database, which sign-off reads
$(FLOW_ECO_ABSTRACT): $(FLOW_BUILD)/%/eco/stamps/abstract: $(FLOW_BUILD)/%/eco/stamps/final FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(call FLOW_HOOK,layer_rc abstract),\
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_slow CORNERS= CORNER=WC && \
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_typical CORNERS= CORNER=TC && \
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_fast CORNERS= CORNER=BC,)

.PHONY: $(foreach level,$(FLOW_ECO_LEVELS),eco-$(level) abstract-eco-$(level))
$(foreach level,$(FLOW_ECO_LEVELS),$(eval eco-$(level): $(FLOW_BUILD)/$(level)/eco/stamps/final))
$(foreach level,$(FLOW_ECO_LEVELS),$(eval abstract-eco-$(level): $(FLOW_BUILD)/$(level)/eco/stamps/abstract))

# picture of the routed level from its GDS
$(FLOW_BUILD)/%/reports/routed.png: $(FLOW_BUILD)/%/stamps/final FORCE
	klayout -zz -r $(FLOW_ROOT)/flow/scripts/save_routed_image.py \
	  -rd gds=$(FLOW_RESULTS)/6_final.gds -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd image=$@

# The top is laid out on the partitions' clock-tree views and takes their
# routed layouts at its final stage, each from its ECO, once their routed
# LEF is seen to equal the one it was laid out on.
ECO_CACHE_LAYOUT = $(FLOW_BUILD)/rtu_node_cache/eco
FLOW_VIEWS_ROUTED_rtu_slice = $(ECO_SLICE)/results
FLOW_VIEWS_ROUTED_rtu_node_cache = $(ECO_CACHE_LAYOUT)/results
$(FLOW_BUILD)/rtu_top/stamps/synth: $(foreach block,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(block)/stamps/views)
$(FLOW_BUILD)/rtu_top/stamps/final: $(FLOW_BUILD)/rtu_top/stamps/partitions
FLOW_ROUTED_VIEWS := $(ECO_SLICE)/stamps/abstract $(ECO_CACHE_LAYOUT)/stamps/abstract
$(FLOW_BUILD)/rtu_top/stamps/partitions: $(FLOW_ROUTED_VIEWS) FORCE
	@mkdir -p $(dir $@)
	scripts/check_views_match.sh $(FLOW_BUILD)/rtu_slice/views/rtu_slice.lef $(FLOW_VIEWS_ROUTED_rtu_slice)/rtu_slice.lef
	scripts/check_views_match.sh $(FLOW_BUILD)/rtu_node_cache/views/rtu_node_cache.lef $(FLOW_VIEWS_ROUTED_rtu_node_cache)/rtu_node_cache.lef
	cat $(FLOW_ROUTED_VIEWS) > $@.new && mv $@.new $@

define flow_level
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) views-$(1) grt-$(1) route-$(1) repair-$(1) final-$(1) abstract-$(1) image-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/stamps/synth
floorplan-$(1): $(FLOW_BUILD)/$(1)/stamps/floorplan
place-$(1): $(FLOW_BUILD)/$(1)/stamps/place
cts-$(1): $(FLOW_BUILD)/$(1)/stamps/cts
views-$(1): $(FLOW_BUILD)/$(1)/stamps/views
grt-$(1): $(FLOW_BUILD)/$(1)/stamps/grt
route-$(1): $(FLOW_BUILD)/$(1)/stamps/route
repair-$(1): $(FLOW_BUILD)/$(1)/stamps/repair
final-$(1): $(FLOW_BUILD)/$(1)/stamps/final
abstract-$(1): $(FLOW_BUILD)/$(1)/stamps/abstract
image-$(1): $(FLOW_BUILD)/$(1)/reports/routed.png
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# databases for signoff's early run: the slice as CI places it, the others
# from synthesis
EARLY_rtu_slice = $(FLOW_BUILD)/rtu_slice/results/3_3_place_gp.odb
EARLY_rtu_node_cache = $(FLOW_BUILD)/rtu_node_cache/results/1_2_yosys.v
EARLY_rtu_top = $(FLOW_BUILD)/rtu_top/results/1_2_yosys.v

# CI: the slice through global placement, held to its constraints, macros and supplies
.PHONY: ci-place
ci-place: $(FLOW_BUILD)/rtu_slice/stamps/global
	$(call flow_orfs,rtu_slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_place
