# Late change to bank selection: the frozen sources patched in a copy, the
# workload before and after, and the ECO on the routed node cache

ECO_BUILD := $(CURDIR)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_CACHE := $(ECO_BUILD)/rtu_node_cache
ECO_PATCHES := eco/bank_select.patch eco/sibling_layout.patch
ECO_BASE ?= $(CURDIR)/build/flow/rtu_node_cache/eco/results
ECO_CORES ?= 4

.PHONY: eco eco-src eco-cases eco-bench eco-synth eco-cache eco-cache-grt eco-cache-views

eco: eco-bench eco-synth eco-cache eco-cache-views

# copy of the sources, patched
$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv macros/*.sv designs/rtu_node_cache.json)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb macros $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|tests|model)/#"build/eco/src/\1/#' designs/rtu_node_cache.json > $(ECO_SRC)/rtu_node_cache.json
	touch $@
eco-src: $(ECO_SRC)/patched

# the workload with siblings four lines apart, from the patched generator
ECO_CASES := $(ECO_BUILD)/cases
$(ECO_CASES)/siblings/workload/meta.hex: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/model/gen_cases.py --layout siblings --out $(ECO_CASES)/siblings workload
eco-cases: $(ECO_CASES)/siblings/workload/meta.hex

# The bench is built twice, on the frozen RTL and on the patched copy, with
# the same testbench, macro models and clock gate model.
ECO_BENCH := $(ECO_BUILD)/bench
eco_bench_build = mkdir -p $(ECO_BENCH)/$(1) && \
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module rtu_tb -CFLAGS -O1 --Mdir $(ECO_BENCH)/$(1)/obj \
    -I$(2)/rtl -I$(2)/tb scripts/asap7_icg.v $(wildcard macros/*.sv) $(2)/rtl/rtu_pkg.sv \
    $(filter-out %/rtu_pkg.sv,$(sort $(wildcard $(2)/rtl/*.sv))) \
    $(addprefix $(2)/tb/,rtu_tb_l1.sv rtu_tb_triangle.sv rtu_tb_regs.sv rtu_tb.sv) \
    > $(ECO_BENCH)/$(1)/build.log 2>&1 || { tail -20 $(ECO_BENCH)/$(1)/build.log; exit 1; }

$(ECO_BENCH)/frozen/obj/Vrtu_tb: $(wildcard rtl/*.sv tb/*.sv macros/*.sv)
	$(call eco_bench_build,frozen,$(CURDIR))

$(ECO_BENCH)/patched/obj/Vrtu_tb: $(ECO_SRC)/patched
	$(call eco_bench_build,patched,$(ECO_SRC))

# The workload run on each RTL with each layout. A run below 75% of peak
# fails the bench's own check but still gives its figure; the patched RTL
# must pass both.
ECO_LAYOUTS := breadth:$(CURDIR)/tests/cases siblings:$(ECO_CASES)/siblings
$(ECO_BENCH)/summary.txt: $(ECO_BENCH)/frozen/obj/Vrtu_tb $(ECO_BENCH)/patched/obj/Vrtu_tb \
  $(ECO_CASES)/siblings/workload/meta.hex
	rm -f $@.new
	status=0; \
	for rtl in frozen patched; do \
	  for layout in $(ECO_LAYOUTS); do \
	    log=$(ECO_BENCH)/$$rtl.$${layout%%:*}.log; \
	    timeout 900 $(ECO_BENCH)/$$rtl/obj/Vrtu_tb +test=workload +cases=$${layout#*:} +period_ns=1 > $$log 2>&1; \
	    figure=$$(sed -n 's/^FIGURE visit_rate_pct //p' $$log); \
	    verdict=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1); \
	    echo "$$rtl RTL, $${layout%%:*} layout: visit_rate_pct $${figure:-none}, $${verdict:-no verdict}" | tee -a $@.new; \
	    if [ -z "$$figure" ] || { [ $$rtl = patched ] && [ "$$verdict" != "BENCH PASS" ]; }; then status=1; fi; \
	  done; \
	done; \
	mv $@.new $@; exit $$status
eco-bench: $(ECO_BENCH)/summary.txt

# ORFS on the node cache, with its work folders under $(1)
eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rtu_node_cache/config.mk \
  WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects \
  NUM_CORES=$(ECO_CORES) $(FLOW_SETTING_ARGS)

# The patched RTL synthesized as the flow does, the netlist that
# equivalence holds the ECO to. Only rtu_bank_select differs, and it keeps
# its hierarchy, so every other cell and register keeps its name.
ECO_VERILOG = $(ECO_SRC)/rtl/rtu_pkg.sv $(filter-out %/rtu_pkg.sv $(ECO_SRC)/rtl/rtu_top% $(ECO_SRC)/rtl/rtu_reg_%,\
  $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
$(ECO_CACHE)/synth/results/1_2_yosys.v: $(ECO_SRC)/patched
	rm -rf $(ECO_CACHE)/synth
	$(call eco_orfs,$(ECO_CACHE)/synth) VERILOG_FILES='$(ECO_VERILOG)' do-yosys-canonicalize do-yosys
eco-synth: $(ECO_CACHE)/synth/results/1_2_yosys.v

# the ECO stage on the routed cache, then the final report, netlist and GDS
$(ECO_CACHE)/results/6_final.gds: $(ECO_BASE)/6_final.odb flow/scripts/eco_cache.tcl flow/scripts/route_markers.tcl
	rm -rf $(ECO_CACHE)/results $(ECO_CACHE)/reports
	$(call eco_orfs,$(ECO_CACHE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_cache.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_BASE=$(ECO_BASE)
	test -f $(ECO_CACHE)/results/6_1_fill.odb
	cp $(ECO_CACHE)/results/6_1_fill.sdc $(ECO_CACHE)/results/6_final.sdc
	$(call eco_orfs,$(ECO_CACHE)) do-6_report do-gds
eco-cache: $(ECO_CACHE)/results/6_final.gds

# the ECO cache's LEF and Liberty for the top, one corner a session, as the
# routed partitions' views are made
$(ECO_CACHE)/results/rtu_node_cache_fast.lib: $(ECO_CACHE)/results/6_final.gds flow/scripts/abstract.tcl
	$(call eco_orfs,$(ECO_CACHE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow CORNERS= CORNER=WC
	$(call eco_orfs,$(ECO_CACHE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typical CORNERS= CORNER=TC
	$(call eco_orfs,$(ECO_CACHE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast CORNERS= CORNER=BC
eco-cache-views: $(ECO_CACHE)/results/rtu_node_cache_fast.lib

# the edits and global routing alone, without the detailed router
eco-cache-grt:
	rm -rf $(ECO_CACHE)/grt
	$(call eco_orfs,$(ECO_CACHE)/grt) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_cache.tcl \
	  RUN_LOG_NAME_STEM=6_eco_grt ECO_BASE=$(ECO_BASE) ECO_DETAILED_ROUTE=0
	test -f $(ECO_CACHE)/grt/results/6_eco_grt.odb
