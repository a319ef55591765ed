# The project's own checks: scan shift, four-state reset, flat timing, clock
# tree and the targets that signoff does not measure

CHECKS := $(CURDIR)/build/checks
CHECK_LEVELS := rtu_slice rtu_node_cache rtu_top
CHECK_PARTITIONS := rtu_slice rtu_node_cache
KIT_DIR := $(FLOW_HOME)/platforms/asap7
VT_FLAVORS := R L SL

# place: netlists written from 3_place.odb; final: the flow's 6_final.v
CHECK_STAGE ?= place
CHECK_DB_STAGE := $(if $(filter final,$(CHECK_STAGE)),6_final,3_place)
# A partition's final database and views are those of its ECO, which sign-off reads.
final_results = build/flow/$(1)/$(if $(filter rtu_slice rtu_node_cache,$(1)),eco/)results
stage_results = $(if $(filter 6_final,$(2)),$(call final_results,$(1)),build/flow/$(1)/results)
check_db = $(call stage_results,$(1),$(CHECK_DB_STAGE))/$(CHECK_DB_STAGE).odb
check_netlist = $(if $(filter final,$(CHECK_STAGE)),$(call final_results,$(1))/6_final.v,$(CHECKS)/netlists/$(1).place.v)

CHECK_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVORS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(KIT_DIR)/lef/$(macro).lef) \
  $(foreach level,$(CHECK_PARTITIONS),$(call final_results,$(level))/$(level).lef)

# standard cells of one corner (SS, TT or FF), every threshold voltage
corner_libs = $(foreach vt,$(VT_FLAVORS),\
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACRO_MODELS := $(wildcard macros/*.sv)
MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(KIT_DIR)/lib/NLDM/$(macro).lib)

.PHONY: scan-shift scan-shift-faults four-state four-state-faults flat-timing check-targets check-targets-faults clock-check check-clock-faults views-match-faults

$(CHECKS)/netlists/%.place.v: build/flow/%/results/3_place.odb
	mkdir -p $(@D)
	DB=$< NETLIST=$@ openroad -exit -no_init -threads 1 scripts/write_views.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# scan shift
SCAN_DIR := $(CHECKS)/scan_shift/$(CHECK_STAGE)

$(SCAN_DIR)/cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(call corner_libs,TT); write_verilog -noattr $@"

# $(1) level, $(2) netlist, $(3) folder, $(4) partitions' chain tables for
# the trace, or other sources for the simulation
scan_trace = mkdir -p $(3) && \
  LEVEL=$(1) NETLIST=$(2) OUT=$(3) LEFS='$(CHECK_LEFS)' PARTITIONS='$(4)' \
  openroad -exit -no_init -threads 1 scripts/scan_shift/trace.tcl > $(3)/$(1).trace.log 2>&1; \
  status=$$?; grep -E '^(FAIL|scan trace|$(1):)' $(3)/$(1).trace.log; \
  test $$status -eq 0 && grep -q '^scan trace of $(1): [0-9]* chains' $(3)/$(1).trace.log
scan_simulate = mkdir -p $(3)/$(1) && cp $(3)/$(1).chains.svh $(3)/$(1)/chains.svh && \
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --timescale 1ns/1ps --top-module scan_shift_tb -DLEVEL=$(1) $(if $(filter rtu_top,$(1)),-DREGISTER_CLOCK) \
    -I$(3)/$(1) -CFLAGS -O1 --Mdir $(3)/$(1)/obj \
    $(SCAN_DIR)/cells.v scripts/asap7_icg.v $(3)/$(1).physical.v $(4) $(2) \
    scripts/scan_shift/scan_shift_tb.sv > $(3)/$(1)/build.log 2>&1 || { tail -20 $(3)/$(1)/build.log; exit 1; }; \
  timeout 300 $(3)/$(1)/obj/Vscan_shift_tb > $(3)/$(1)/run.log 2>&1; \
  status=$$?; grep -E '^(FAIL|chain|scan shift)' $(3)/$(1)/run.log; \
  test $$status -eq 0 && grep -q '^scan shift: all [0-9]* chains passed' $(3)/$(1)/run.log

define scan_shift_level
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SCAN_DIR)/cells.v $(call check_netlist,$(1))
	@$$(call scan_trace,$(1),$$(call check_netlist,$(1)),$(SCAN_DIR),$(2))
	@$$(call scan_simulate,$(1),$$(call check_netlist,$(1)),$(SCAN_DIR),$(3) $$(MACRO_MODELS))
endef
$(eval $(call scan_shift_level,rtu_slice))
$(eval $(call scan_shift_level,rtu_node_cache))
# The top is simulated with the partitions as delay lines of their traced
# chains, since each partition's netlist is shifted in its own run.
$(eval $(call scan_shift_level,rtu_top,$(foreach level,$(CHECK_PARTITIONS),$(SCAN_DIR)/$(level).chains),$(foreach level,$(CHECK_PARTITIONS),$(SCAN_DIR)/$(level).chain_model.v)))
scan-shift-rtu_top: scan-shift-rtu_slice scan-shift-rtu_node_cache

scan-shift: scan-shift-rtu_top

# One scan input cut, then one clock gate's test enable opened, in copies of
# the node cache's netlist. The first must fail the trace and, with the good
# chain table, the simulation. The second passes the trace and must fail the
# simulation.
FAULT_DIR := $(CHECKS)/scan_shift/faults
scan-shift-faults: scan-shift-rtu_node_cache
	mkdir -p $(FAULT_DIR)
	for fault in cut gate; do \
	  LEVEL=rtu_node_cache NETLIST=$(call check_netlist,rtu_node_cache) LEFS='$(CHECK_LEFS)' FAULT=$$fault \
	    BROKEN=$(FAULT_DIR)/$$fault.v openroad -exit -no_init -threads 1 tests/cases/scan_shift/break_netlist.tcl \
	    > $(FAULT_DIR)/$$fault.log 2>&1 || exit 1; \
	  grep -E '^(cut|opened)' $(FAULT_DIR)/$$fault.log; \
	done
	! { $(call scan_trace,rtu_node_cache,$(FAULT_DIR)/cut.v,$(FAULT_DIR)/cut,); }
	grep -q '^FAIL rtu_node_cache: chain [0-9]* has 0 successors' $(FAULT_DIR)/cut/rtu_node_cache.trace.log
	cp $(SCAN_DIR)/rtu_node_cache.chains.svh $(SCAN_DIR)/rtu_node_cache.physical.v $(FAULT_DIR)/cut/
	! { $(call scan_simulate,rtu_node_cache,$(FAULT_DIR)/cut.v,$(FAULT_DIR)/cut,$(MACRO_MODELS)); }
	grep -q '^FAIL chain' $(FAULT_DIR)/cut/rtu_node_cache/run.log
	$(call scan_trace,rtu_node_cache,$(FAULT_DIR)/gate.v,$(FAULT_DIR)/gate,)
	! { $(call scan_simulate,rtu_node_cache,$(FAULT_DIR)/gate.v,$(FAULT_DIR)/gate,$(MACRO_MODELS)); }
	grep -q '^FAIL chain' $(FAULT_DIR)/gate/rtu_node_cache/run.log
	@echo "scan shift faults: both seen to fail"

# four-state reset
# Icarus cannot read the streaming concatenation in rtu_box_subtract, so that
# one module is read by Yosys and simulated as its plain Verilog netlist.
FOUR_STATE_DIR := $(CHECKS)/four_state
FOUR_STATE_SOURCES := rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv rtl/rtu_box_subtract.sv,$(sort $(wildcard rtl/*.sv))) \
  $(FOUR_STATE_DIR)/rtu_box_subtract.v $(MACRO_MODELS) scripts/asap7_icg.v scripts/four_state/four_state_tb.sv

$(FOUR_STATE_DIR)/rtu_box_subtract.v: rtl/rtu_box_subtract.sv rtl/rtu_box_leading_zeros.sv
	mkdir -p $(@D)
	yosys -m slang -q -p "read_slang $^ --top rtu_box_subtract; proc; flatten; opt_clean; write_verilog -noattr $@"

$(FOUR_STATE_DIR)/four_state.vvp: $(FOUR_STATE_SOURCES)
	iverilog -g2012 -o $@ -s four_state_tb $^ > $(FOUR_STATE_DIR)/compile.log 2>&1 || { tail -20 $(FOUR_STATE_DIR)/compile.log; exit 1; }

four-state: $(FOUR_STATE_DIR)/four_state.vvp
	@timeout 300 vvp -n $< > $(FOUR_STATE_DIR)/run.log 2>&1; status=$$?; cat $(FOUR_STATE_DIR)/run.log; \
	  test $$status -eq 0 && grep -q '^four-state: every control output known' $(FOUR_STATE_DIR)/run.log

# A one-cycle core reset is shorter than the two edges that the core needs to
# enter reset, so the control outputs must come out unknown.
four-state-faults: $(FOUR_STATE_DIR)/four_state.vvp
	! timeout 300 vvp -n $< +core_reset=1 > $(FOUR_STATE_DIR)/short_reset.log 2>&1
	grep '^FAIL at' $(FOUR_STATE_DIR)/short_reset.log
	@echo "four-state faults: the short reset was seen to fail"

# netlists and parasitics written from a stage's databases: estimated before
# routing, extracted with the kit's rules after it
VIEW_DIR := $(CHECKS)/views
define level_views
$(VIEW_DIR)/$(1)/$(2).spef: $(call stage_results,$(2),$(1))/$(1).odb
	mkdir -p $$(@D)
	DB=$$< NETLIST=$(VIEW_DIR)/$(1)/$(2).v SPEF=$$@ PARASITICS=$(if $(filter 6_final,$(1)),extract,estimate) \
	  LIBS='$$(call corner_libs,SS) $$(MACRO_LIBS) $(foreach level,$(CHECK_PARTITIONS),$(call final_results,$(level))/$(level)_slow.lib)' \
	  openroad -exit -no_init -threads 1 scripts/write_views.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
$(VIEW_DIR)/$(1)/$(2).v: $(VIEW_DIR)/$(1)/$(2).spef
	test -f $$@
endef
$(foreach stage,3_place 4_cts 6_final,$(foreach level,$(CHECK_LEVELS),$(eval $(call level_views,$(stage),$(level)))))

# flat timing
# place or cts: the flow's databases of that stage with estimated parasitics
# flow: the flow's final databases, extracted here
# signoff: the final netlists and parasitics of signoff's own runs
FLAT_SOURCE ?= place
SIGNOFF_OUT ?= build/signoff
FLAT_MODES := func scan_shift
FLAT_CORNERS := SS FF
flat_instances = $(if $(filter rtu_slice,$(1)),u_slice0 u_slice1 u_slice2 u_slice3,$(if $(filter rtu_node_cache,$(1)),u_node_cache,.))
# A placed design has no tree, so its clocks are ideal unless asked otherwise.
FLAT_CLOCKS ?= $(if $(filter place,$(FLAT_SOURCE)),ideal,propagated)
FLAT_DIR := $(CHECKS)/flat_timing/$(FLAT_SOURCE)_$(FLAT_CLOCKS)
flat_stage = $(if $(filter flow,$(1)),6_final,$(if $(filter cts,$(1)),4_cts,3_place))

ifeq ($(FLAT_SOURCE),signoff)
flat_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
flat_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
else
flat_netlist = $(VIEW_DIR)/$(call flat_stage,$(FLAT_SOURCE))/$(1).v
flat_spef = $(VIEW_DIR)/$(call flat_stage,$(FLAT_SOURCE))/$(1).spef
endif

define flat_session
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(foreach level,$(CHECK_LEVELS),$(call flat_netlist,$(level)) $(call flat_spef,$(level),$(2)))
	mkdir -p $(FLAT_DIR)
	MODE=$(1) CORNER=$(2) LIBS='$(call corner_libs,$(2)) $(MACRO_LIBS)' \
	  NETLISTS='$(foreach level,$(CHECK_LEVELS),$(call flat_netlist,$(level)))' \
	  PARASITICS='$(foreach level,$(CHECK_LEVELS),$(foreach instance,$(call flat_instances,$(level)),$(instance) $(call flat_spef,$(level),$(2))))' \
	  CLOCKS=$(FLAT_CLOCKS) REPORT=$(FLAT_DIR)/$(1)_$(2).rpt \
	  sta -no_init -exit -threads 1 scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(flat|FAIL)' $(FLAT_DIR)/$(1)_$(2).log; \
	  test $$$$status -eq 0 && grep -q '^flat timing $(1) $(2): done' $(FLAT_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# The same inputs with 2,000 ps of setup and hold uncertainty must fail on
# both worst slacks (func at SS).
.PHONY: flat-timing-faults
flat-timing-faults: $(foreach level,$(CHECK_LEVELS),$(call flat_netlist,$(level)) $(call flat_spef,$(level),SS))
	mkdir -p $(FLAT_DIR)/faults
	! MODE=func CORNER=SS LIBS='$(call corner_libs,SS) $(MACRO_LIBS)' \
	  NETLISTS='$(foreach level,$(CHECK_LEVELS),$(call flat_netlist,$(level)))' \
	  PARASITICS='$(foreach level,$(CHECK_LEVELS),$(foreach instance,$(call flat_instances,$(level)),$(instance) $(call flat_spef,$(level),SS)))' \
	  CLOCKS=$(FLAT_CLOCKS) REPORT=$(FLAT_DIR)/faults/func_SS.rpt EXTRA_SDC=tests/cases/flat_timing/uncertainty.sdc \
	  sta -no_init -exit -threads 1 scripts/flat_timing.tcl > $(FLAT_DIR)/faults/func_SS.log 2>&1
	grep -q '^FAIL flat func SS: setup WNS .* is negative' $(FLAT_DIR)/faults/func_SS.log
	grep -q '^FAIL flat func SS: hold WNS .* is negative' $(FLAT_DIR)/faults/func_SS.log
	@echo "flat-timing faults: 2,000 ps of uncertainty was seen to fail setup and hold"

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt)) > $(FLAT_DIR)/summary.rpt
	cat $(FLAT_DIR)/summary.rpt

# outline, channels and utilization, and the floorplan check on the same databases
TARGET_DIR := $(CHECKS)/targets/$(CHECK_STAGE)
check-targets: $(foreach level,$(CHECK_LEVELS),$(call check_db,$(level)))
	mkdir -p $(TARGET_DIR)
	TOP_DB=$(call check_db,rtu_top) \
	  PARTITION_DBS='$(foreach level,$(CHECK_PARTITIONS),$(level) $(call check_db,$(level)))' \
	  openroad -exit -no_init -threads 1 scripts/check_targets.tcl > $(TARGET_DIR)/targets.log 2>&1; \
	  status=$$?; grep -E '^(rtu_|FAIL|target check)' $(TARGET_DIR)/targets.log; \
	  test $$status -eq 0 && grep -q '^target check: [0-9]* checks passed' $(TARGET_DIR)/targets.log
	for pair in $(foreach level,$(CHECK_LEVELS),$(level):$(call check_db,$(level))); do \
	  level=$${pair%%:*}; \
	  LEVEL=$$level FLOORPLAN_DB=build/flow/$$level/results/2_floorplan.odb PLACED_DB=$${pair#*:} \
	    CONFIG=flow/$$level/config.mk openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(TARGET_DIR)/$$level.floorplan.log 2>&1; \
	  status=$$?; grep -E '^(rtu_|FAIL|floorplan check)' $(TARGET_DIR)/$$level.floorplan.log; \
	  test $$status -eq 0 && grep -q "^floorplan check of $$level: [0-9]* checks passed" $(TARGET_DIR)/$$level.floorplan.log || exit 1; \
	done

# slice 0 moved 1 um west must fail the channel limit
check-targets-faults: $(foreach level,$(CHECK_LEVELS),$(call check_db,$(level)))
	mkdir -p $(TARGET_DIR)
	DB=$(call check_db,rtu_top) WIDE=$(TARGET_DIR)/wide_channel.odb \
	  openroad -exit -no_init -threads 1 tests/cases/targets/widen_channel.tcl > $(TARGET_DIR)/wide_channel.log 2>&1
	! TOP_DB=$(TARGET_DIR)/wide_channel.odb \
	  PARTITION_DBS='$(foreach level,$(CHECK_PARTITIONS),$(level) $(call check_db,$(level)))' \
	  openroad -exit -no_init -threads 1 scripts/check_targets.tcl > $(TARGET_DIR)/wide_channel_check.log 2>&1
	grep '^FAIL channel u_node_cache to u_slice0' $(TARGET_DIR)/wide_channel_check.log
	@echo "target check faults: the wide channel was seen to fail"

# clock tree: insertion delay and skew at every level's registers, and the
# skew across the partition boundaries of the flat top
CLOCK_STAGE ?= 4_cts
CLOCK_DIR := $(CHECKS)/clock/$(CLOCK_STAGE)
clock_levels = $(if $(filter rtu_top,$(1)),$(CHECK_LEVELS),$(1))
define clock_session
.PHONY: clock-check-$(1)-$(2)
clock-check-$(1)-$(2): $(foreach level,$(call clock_levels,$(1)),$(VIEW_DIR)/$(CLOCK_STAGE)/$(level).v $(VIEW_DIR)/$(CLOCK_STAGE)/$(level).spef)
	mkdir -p $(CLOCK_DIR)
	LEVEL=$(1) CORNER=$(2) LIBS='$(call corner_libs,$(2)) $(MACRO_LIBS)' \
	  NETLISTS='$(foreach level,$(call clock_levels,$(1)),$(VIEW_DIR)/$(CLOCK_STAGE)/$(level).v)' \
	  PARASITICS='$(if $(filter rtu_top,$(1)),$(foreach level,$(CHECK_LEVELS),$(foreach instance,$(call flat_instances,$(level)),$(instance) $(VIEW_DIR)/$(CLOCK_STAGE)/$(level).spef)),. $(VIEW_DIR)/$(CLOCK_STAGE)/$(1).spef)' \
	  REPORT=$(CLOCK_DIR)/$(1)_$(2).rpt sta -no_init -exit -threads 1 scripts/clock_check.tcl > $(CLOCK_DIR)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E '^($(1)|FAIL|clock check)' $(CLOCK_DIR)/$(1)_$(2).log; \
	  test $$$$status -eq 0 && grep -q '^clock check $(1) $(2): done' $(CLOCK_DIR)/$(1)_$(2).log
endef
$(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,$(eval $(call clock_session,$(level),$(corner)))))

clock-check: $(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,clock-check-$(level)-$(corner)))

# The placed design has no clock tree, so with its clocks propagated the
# boundaries show far more than 30 ps of skew, and both checks must fail.
check-clock-faults:
	! $(MAKE) --no-print-directory flat-timing-func-SS FLAT_SOURCE=place FLAT_CLOCKS=propagated
	grep '^flat timing func SS: [0-9]* crossings over' $(CHECKS)/flat_timing/place_propagated/func_SS.log
	! $(MAKE) --no-print-directory clock-check-rtu_top-SS CLOCK_STAGE=3_place
	grep '^clock check rtu_top SS: [0-9]* crossings over' $(CHECKS)/clock/3_place/rtu_top_SS.log
	@echo "clock faults: flat timing and the clock check were seen to fail without a tree"

# views match: the cache's laid-out LEF against a copy with one pin moved
# by one database unit must fail, and against itself must pass
VIEWS_FAULT_DIR := $(CHECKS)/views_match
.PHONY: views-match-faults
views-match-faults: build/flow/rtu_node_cache/stamps/views
	mkdir -p $(VIEWS_FAULT_DIR)
	python3 tests/cases/views/move_pin.py build/flow/rtu_node_cache/views/rtu_node_cache.lef $(VIEWS_FAULT_DIR)/moved_pin.lef
	scripts/check_views_match.sh build/flow/rtu_node_cache/views/rtu_node_cache.lef build/flow/rtu_node_cache/views/rtu_node_cache.lef
	! scripts/check_views_match.sh build/flow/rtu_node_cache/views/rtu_node_cache.lef $(VIEWS_FAULT_DIR)/moved_pin.lef 2> $(VIEWS_FAULT_DIR)/moved_pin.log
	grep -q '^views-match: FAIL' $(VIEWS_FAULT_DIR)/moved_pin.log
	@echo "views match faults: the moved pin was seen to fail"

# The repair stage's marker count: a clean report passes, and a report with
# two markers, a garbled report and a missing one must fail.
ROUTE_MARKER_CASES := tests/cases/route_markers
route_markers_check = REPORT=$(1) openroad -exit -no_init -threads 1 flow/scripts/route_markers_check.tcl
.PHONY: route-markers-faults
route-markers-faults:
	$(call route_markers_check,$(ROUTE_MARKER_CASES)/clean.rpt)
	! $(call route_markers_check,$(ROUTE_MARKER_CASES)/two_markers.rpt)
	! $(call route_markers_check,$(ROUTE_MARKER_CASES)/garbled.rpt)
	! $(call route_markers_check,$(ROUTE_MARKER_CASES)/missing.rpt)
	@echo "route-markers faults: two markers, a garbled and a missing report were seen to fail"
