# Fairmont-RTU build: model, cases, flow per level, sign-off
SHELL := /bin/bash
LEVELS := rtu_slice rtu_node_cache rtu_top
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all cases test-model ci ci-model ci-function ci-early ci-floorplan early-views formal-room formal-room-faults clean

all: cases

# reference model and testbench cases
cases:
	python3 model/gen_cases.py
	python3 model/plane_case.py
	python3 model/place_case.py
	python3 model/held_case.py
	python3 model/reread_case.py
	python3 model/reserve_case.py
	python3 model/step_case.py

test-model:
	python3 tests/test_model.py

include model/model.mk
include flow/flow.mk
include signoff/signoff.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk

# continuous integration
# A plain `make ci` runs its steps side by side through a sub-make with its
# own job count.
ci:
	$(MAKE) -j 8 --output-sync=recurse ci-model ci-function ci-slice-place ci-early ci-floorplan formal-room formal-room-faults rtl-lists rtl-lists-faults route-markers-faults
	@echo "CI: every step passed"

# the model's tests, and the committed cases equal to freshly generated ones
ci-model:
	python3 tests/test_model.py
	python3 model/gen_cases.py
	python3 model/plane_case.py
	python3 model/place_case.py
	python3 model/held_case.py
	python3 model/reread_case.py
	python3 model/reserve_case.py
	python3 model/step_case.py
	git diff --exit-code --stat -- tests/cases

# Bench, coverage and mutants of each level, after the cases are written.
# The function runs take 8, 4 and 2 of the 15 cores and run at a lower
# priority (nice) than the slice's synthesis, placement and early check,
# which form the longest chain.
CI_FUNCTION := $(addprefix ci-function-,$(LEVELS))
CI_CORES_rtu_top := 8
CI_CORES_rtu_slice := 4
CI_CORES_rtu_node_cache := 2
.PHONY: $(CI_FUNCTION) ci-slice-synth ci-slice-place ci-cache-synth ci-views
.PHONY: ci-early-rtu_slice ci-early-rtu_node_cache ci-early-rtu_top
ci-function: $(CI_FUNCTION)

$(CI_FUNCTION): ci-function-%: ci-model
	mkdir -p build/ci
	nice -n 5 signoff run signoff/$*.toml -j $(CI_CORES_$*) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$*.ci > build/ci/$*.function.log 2>&1; \
	status=$$?; \
	tail -n 40 build/ci/$*.function.log; \
	exit $$status

# The flow's make takes several steps as goals of one call and would run
# them side by side under -j, so CI calls the flow through serial makes.
ci-slice-synth:
	$(MAKE) -j1 synth-rtu_slice

ci-slice-place: ci-slice-synth
	$(MAKE) -j1 ci-place

ci-cache-synth:
	$(MAKE) -j1 synth-rtu_node_cache

# The top's early check reads the partitions' timing views; in CI they come
# from the synthesized partitions, one corner a session.
EARLY_VIEWS := build/early_views
EARLY_MACRO_LIBS := $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeram7_64x28.lib $(KIT_LIB)/fakeregfile_64x64.lib
early-views: ci-place synth-rtu_node_cache
	for level in rtu_slice rtu_node_cache; do \
	  for corner in slow:SS typical:TT fast:FF; do \
	    LIBS="$$(ls $(KIT_LIB)/asap7sc7p5t_*_[LR]VT_$${corner#*:}_*.lib*) $(EARLY_MACRO_LIBS)" \
	    DB=build/flow/$$level/results/1_synth.odb \
	    SDC=constraints/$$level.func.sdc NAME=$$level CORNER=$${corner%:*} \
	    OUT=$(EARLY_VIEWS)/$$level/results/$${level}_$${corner%:*}.lib \
	    openroad -exit -no_init scripts/early_views.tcl > build/ci/views_$${level}_$${corner%:*}.log 2>&1 \
	    || { tail -20 build/ci/views_$${level}_$${corner%:*}.log; exit 1; }; \
	  done; \
	done

# The top's own logic, synthesized against the partitions' early views, for
# its early check. The partitions stand as port-only stubs cut from their RTL,
# because Yosys's reader hands a black box's local parameters to its instance.
TOP_ALONE := $(CURDIR)/build/flow_alone/rtu_top
TOP_FILES := $(CURDIR)/rtl/rtu_pkg.sv $(foreach file,$(sort $(wildcard rtl/rtu_top*.sv rtl/rtu_reg_*.sv)) \
  rtl/rtu_sync2.sv rtl/rtu_clock_gate.sv,$(CURDIR)/$(file)) \
  $(CURDIR)/build/stubs/rtu_slice.sv $(CURDIR)/build/stubs/rtu_node_cache.sv
build/stubs/%.sv: rtl/%.sv
	mkdir -p build/stubs
	awk '{ print } /^\);/ { print "endmodule"; exit }' $< > $@

$(TOP_ALONE)/results/1_2_yosys.v: early-views build/stubs/rtu_slice.sv build/stubs/rtu_node_cache.sv
	rm -rf $(TOP_ALONE)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rtu_top/config.mk \
	  WORK_HOME=$(TOP_ALONE) RESULTS_DIR=$(TOP_ALONE)/results LOG_DIR=$(TOP_ALONE)/logs \
	  REPORTS_DIR=$(TOP_ALONE)/reports OBJECTS_DIR=$(TOP_ALONE)/objects NUM_CORES=2 \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(TOP_FILES)' ADDITIONAL_LEFS= \
	  ADDITIONAL_LIBS='$(CURDIR)/$(EARLY_VIEWS)/rtu_slice/results/rtu_slice_slow.lib $(CURDIR)/$(EARLY_VIEWS)/rtu_node_cache/results/rtu_node_cache_slow.lib' \
	  do-yosys-canonicalize do-yosys

# early views and the top's own netlist
# The views come from the synthesized slice, and -o leaves out the
# placement that early-views lists.
ci-views: ci-slice-synth ci-cache-synth
	mkdir -p build/ci
	$(MAKE) -j1 -o ci-place -o synth-rtu_node_cache early-views $(TOP_ALONE)/results/1_2_yosys.v

# constraints of every level: the slice on its placement, the others on their netlists
ci-early: ci-early-rtu_slice ci-early-rtu_node_cache ci-early-rtu_top

ci-early-rtu_slice: ci-slice-place
	signoff run signoff/rtu_slice.toml -j 4 --early build/flow/rtu_slice/results/3_3_place_gp.odb --out build/signoff/rtu_slice.early

ci-early-rtu_node_cache: ci-cache-synth
	signoff run signoff/rtu_node_cache.toml -j 4 --early build/flow/rtu_node_cache/results/1_2_yosys.v --out build/signoff/rtu_node_cache.early

ci-early-rtu_top: ci-views
	signoff run signoff/rtu_top.toml -j 4 -D slice_views=$(EARLY_VIEWS)/rtu_slice/results -D cache_views=$(EARLY_VIEWS)/rtu_node_cache/results --early $(TOP_ALONE)/results/1_2_yosys.v --out build/signoff/rtu_top.early

# floorplan and scan targets of the placed slice, and the check's own failure on a bad setting
ci-floorplan: ci-slice-place
	LEVEL=rtu_slice FLOORPLAN_DB=build/flow/rtu_slice/results/2_floorplan.odb \
	  PLACED_DB=build/flow/rtu_slice/results/3_3_place_gp.odb CONFIG=flow/rtu_slice/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	mkdir -p build/ci
	sed 's/MAX_ROUTING_LAYER = M6/MAX_ROUTING_LAYER = M7/' flow/rtu_slice/config.mk > build/ci/bad_config.mk
	! LEVEL=rtu_slice FLOORPLAN_DB=build/flow/rtu_slice/results/2_floorplan.odb \
	  PLACED_DB=build/flow/rtu_slice/results/3_3_place_gp.odb CONFIG=build/ci/bad_config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl > build/ci/bad_config.log 2>&1
	grep -q "MAX_ROUTING_LAYER is not M6" build/ci/bad_config.log

# formal check of slice 0's update queue against its room count
# The harness runs from the repository root, and the headroom_8 task reads
# its copy of the update unit from FORMAL_ROOM_DIR.
FORMAL_ROOM_DIR := build/formal/room
FORMAL_ROOM_SBY := tb/formal/rtu_update_room.sby
FORMAL_TIMEOUT := 1200

# $(1) task, $(2) the return code and $(3) the status that sby must give
formal_room_run = timeout $(FORMAL_TIMEOUT) sby -f -j 2 -d $(FORMAL_ROOM_DIR)/$(1) $(FORMAL_ROOM_SBY) $(1) \
  > $(FORMAL_ROOM_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E 'summary: |DONE' $(FORMAL_ROOM_DIR)/$(1).log; \
  test $$status -eq $(2) && grep -q 'DONE ($(3), rc=$(2))' $(FORMAL_ROOM_DIR)/$(1).log

formal-room:
	mkdir -p $(FORMAL_ROOM_DIR)
	@$(call formal_room_run,bmc,0,PASS)
	@$(call formal_room_run,prove,0,PASS)
	grep -q 'summary: successful proof by k-induction' $(FORMAL_ROOM_DIR)/prove.log
	@$(call formal_room_run,cover,0,PASS)
	grep -q 'reached cover statement .*queue_fills' $(FORMAL_ROOM_DIR)/cover.log
	@echo "formal room: no overflow in 40 cycles, proved by induction, and the queue can fill"

# The update unit with the earlier headroom of 8 must overflow the queue.
formal-room-faults:
	mkdir -p $(FORMAL_ROOM_DIR)
	sed 's/^  localparam int HEADROOM = 10;$$/  localparam int HEADROOM = 8;/' rtl/rtu_slice_update.sv \
	  > $(FORMAL_ROOM_DIR)/rtu_slice_update_headroom_8.sv
	grep -q '^  localparam int HEADROOM = 8;$$' $(FORMAL_ROOM_DIR)/rtu_slice_update_headroom_8.sv
	@$(call formal_room_run,headroom_8,2,FAIL)
	grep -q 'failed assertion .*queue_never_overflows' $(FORMAL_ROOM_DIR)/headroom_8.log
	test -s $(FORMAL_ROOM_DIR)/headroom_8/engine_0/trace.vcd
	@echo "formal room faults: headroom 8 was seen to overflow the queue"

clean:
	rm -rf build/*
