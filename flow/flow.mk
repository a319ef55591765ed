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
# (a line "# clock tree", "# routing" or "# final"), so that a change to a
# later stage leaves the earlier ones standing. The thread count is no
# input, so that a level can be continued at another.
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
FLOW_AFTER_ROUTE = final

# The partitions leave out the top's own files, as common.mk does.
FLOW_TOP_RTL = $(wildcard $(FLOW_ROOT)/rtl/rtu_top*.sv $(FLOW_ROOT)/rtl/rtu_reg_*.sv)
FLOW_RTL = $(sort $(filter-out $(if $(filter rtu_top,$*),,$(FLOW_TOP_RTL)),$(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_SETTINGS = $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/$*/config.mk
FLOW_HOOK = $(foreach name,$(1),$(FLOW_ROOT)/flow/scripts/$(name).tcl)
FLOW_FLOORPLAN_HOOKS = $(call FLOW_HOOK,layer_rc scan_replace pins pins_slice pins_cache pins_top \
  macros_slice macros_cache macros_top tapcell pdn_partition pdn_top)
FLOW_GLOBAL_HOOKS = $(call FLOW_HOOK,layer_rc port_registers global_place_post scan_stitch \
  $(if $(filter rtu_top,$*),global_place_pre_top global_place_top))
FLOW_PLACE_HOOKS = $(call FLOW_HOOK,layer_rc supplies report_place save_image)
FLOW_CTS_HOOKS = $(call FLOW_HOOK,layer_rc cts timing_summary $(if $(filter rtu_top,$*),clock_trunk_top))
FLOW_ROUTE_HOOKS = $(call FLOW_HOOK,layer_rc supplies report_route timing_summary global_route) \
  $(wildcard $(FLOW_ROOT)/flow/$*/global_route.tcl)
FLOW_FINAL_HOOKS = $(call FLOW_HOOK,layer_rc supplies report_route timing_summary)
FLOW_SDC = $(FLOW_ROOT)/constraints/$*.func.sdc
FLOW_MARGIN = $(wildcard $(FLOW_ROOT)/flow/$*/margin.sdc)
FLOW_STAMPS = $(FLOW_BUILD)/$*/stamps
FLOW_RESULTS = $(FLOW_BUILD)/$*/results

.PHONY: FORCE
FORCE:

.PRECIOUS: $(addprefix $(FLOW_BUILD)/%/stamps/,netlist synth floorplan global place cts grt route final abstract)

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
# overflow goes to the detailed router take the own script without repair
FLOW_OWN_GRT := rtu_node_cache rtu_top
flow_grt = $(if $(filter $(1),$(FLOW_OWN_GRT)),run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/global_route.tcl \
  RUN_LOG_NAME_STEM=5_1_grt,do-5_1_grt)
$(FLOW_BUILD)/%/stamps/grt: $(FLOW_BUILD)/%/stamps/cts FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_ROUTE_HOOKS),\
	  $(call flow_orfs,$*) $(call flow_grt,$*) && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_route.tcl \
	    RUN_LOG_NAME_STEM=report_grt REPORT_STAGE=5_1_grt,$(FLOW_AFTER_ROUTE))

# detailed route and antenna repair
$(FLOW_BUILD)/%/stamps/route: $(FLOW_BUILD)/%/stamps/grt FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^),\
	  $(call flow_orfs,$*) do-5_2_route,$(FLOW_AFTER_ROUTE))

# filler cells, the final database, netlist, DEF and parasitics, and the GDS
$(FLOW_BUILD)/%/stamps/final: $(FLOW_BUILD)/%/stamps/route FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_FINAL_HOOKS),\
	  $(call flow_orfs,$*) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_route.tcl \
	    RUN_LOG_NAME_STEM=report_final REPORT_STAGE=6_final,)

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

# ECO on the routed slice in a variant folder of its own: the edits with
# incremental routing, then the final report and GDS
ECO_SLICE = $(FLOW_BUILD)/rtu_slice/eco
flow_eco = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/rtu_slice/config.mk \
  WORK_HOME=$(ECO_SLICE) RESULTS_DIR=$(ECO_SLICE)/results LOG_DIR=$(ECO_SLICE)/logs \
  REPORTS_DIR=$(ECO_SLICE)/reports OBJECTS_DIR=$(ECO_SLICE)/objects $(FLOW_ARGS)

$(ECO_SLICE)/stamps/final: $(FLOW_BUILD)/%/eco/stamps/final: $(FLOW_BUILD)/%/stamps/final FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(FLOW_FINAL_HOOKS) $(call FLOW_HOOK,eco_slice),\
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_slice.tcl \
	    RUN_LOG_NAME_STEM=6_eco ECO_BASE=$(FLOW_RESULTS) && \
	  cp $(ECO_SLICE)/results/6_1_fill.sdc $(ECO_SLICE)/results/6_final.sdc && \
	  $(flow_eco) do-6_report do-gds && \
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_route.tcl \
	    RUN_LOG_NAME_STEM=report_final REPORT_STAGE=6_final,)

# views of the slice for the top from the ECO database, which sign-off reads
$(ECO_SLICE)/stamps/abstract: $(FLOW_BUILD)/%/eco/stamps/abstract: $(ECO_SLICE)/stamps/final FORCE
	$(call flow_stage,$@,$(filter-out FORCE,$^) $(call FLOW_HOOK,layer_rc abstract),\
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_slow CORNERS= CORNER=WC && \
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_typical CORNERS= CORNER=TC && \
	  $(flow_eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_fast CORNERS= CORNER=BC,)

.PHONY: eco-rtu_slice abstract-eco-rtu_slice
eco-rtu_slice: $(ECO_SLICE)/stamps/final
abstract-eco-rtu_slice: $(ECO_SLICE)/stamps/abstract

# picture of the routed level from its GDS
$(FLOW_BUILD)/%/reports/routed.png: $(FLOW_BUILD)/%/stamps/final FORCE
	klayout -zz -r $(FLOW_ROOT)/flow/scripts/save_routed_image.py \
	  -rd gds=$(FLOW_RESULTS)/6_final.gds -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd image=$@

# The top links the partitions from their views, the slice's from its ECO.
$(FLOW_BUILD)/rtu_top/stamps/synth: $(ECO_SLICE)/stamps/abstract $(FLOW_BUILD)/rtu_node_cache/stamps/abstract

define flow_level
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) abstract-$(1) image-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/stamps/synth
floorplan-$(1): $(FLOW_BUILD)/$(1)/stamps/floorplan
place-$(1): $(FLOW_BUILD)/$(1)/stamps/place
cts-$(1): $(FLOW_BUILD)/$(1)/stamps/cts
grt-$(1): $(FLOW_BUILD)/$(1)/stamps/grt
route-$(1): $(FLOW_BUILD)/$(1)/stamps/route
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
