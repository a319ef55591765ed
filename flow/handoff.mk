# Hand-off views of every level

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The database of each folder, with the flow's results beside it. Each
# partition hands off its ECO database once that exists, as sign-off reads
# it. The late change's ECO of the node cache has a target of its own,
# handoff-eco.
HANDOFF_FOLDERS := rtu_slice rtu_node_cache rtu_top
HANDOFF_FROM_rtu_slice ?= $(if $(wildcard build/flow/rtu_slice/eco/results/6_final.odb),build/flow/rtu_slice/eco/results,build/flow/rtu_slice/results)
HANDOFF_FROM_rtu_node_cache ?= $(if $(wildcard build/flow/rtu_node_cache/eco/results/6_final.odb),build/flow/rtu_node_cache/eco/results,build/flow/rtu_node_cache/results)
HANDOFF_FROM_rtu_top ?= build/flow/rtu_top/results
HANDOFF_FROM_rtu_node_cache_eco ?= build/eco/rtu_node_cache/results

handoff_design = $(patsubst %_eco,%,$(1))
handoff_db = $(HANDOFF_FROM_$(1))/6_final.odb
handoff_out = $(HANDOFF)/$(1)/$(call handoff_design,$(1))

# standard cells of one corner as the flow reads them, and each
# partition's SRAMs, whose views are typical only
handoff_cell_libs = $(foreach vt,L R,\
  $(HANDOFF_KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(HANDOFF_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
HANDOFF_MACROS_rtu_slice := fakeram7_64x256 fakeregfile_64x64
HANDOFF_MACROS_rtu_node_cache := fakeram7_64x256 fakeram7_64x28
handoff_macro_libs = $(foreach macro,$(HANDOFF_MACROS_$(call handoff_design,$(1))),$(HANDOFF_KIT_LIB)/$(macro).lib)

# A step runs when the hash of its inputs differs from the one in its
# stamp, or when one of its files is gone, and it fails on a missing input.
# The level's database counts as an input of every step, so that all its
# views are made again together. Each file gets a note of its database and
# of how it was made, for the manifest.
# $(1) inputs, $(2) files written, $(3) command, $(4) how they were made
handoff_step = @mkdir -p $(@D); \
  for input in $(sort $(1) $(call handoff_db,$*)); do \
    test -s $$input || { echo "handoff $*: FAIL, $$input is missing or empty" >&2; exit 1; }; \
  done; \
  hash=$$(sha256sum $(sort $(1) $(call handoff_db,$*)) | sha256sum | cut -c1-64); \
  if [ "$$hash" = "$$(cat $@ 2>/dev/null)" ] && ls $(2) > /dev/null 2>&1; then \
    echo "handoff $* $(@F): inputs unchanged"; \
  else \
    echo "handoff $* $(@F): writing $(notdir $(2))"; \
    rm -f $@ && mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*/origin && $(3) && \
    database=$$(sha256sum $(call handoff_db,$*) | cut -c1-64) && \
    for file in $(notdir $(2)); do \
      echo "$(call handoff_db,$*) $$database $(strip $(4))" > $(HANDOFF_WORK)/$*/origin/$$file; \
    done && \
    echo $$hash > $@; \
  fi
handoff_copy = cp $(1) $(2).new && mv $(2).new $(2)

.PHONY: FORCE
FORCE:

.PRECIOUS: $(HANDOFF_WORK)/%/stamps/gds $(HANDOFF_WORK)/%/stamps/netlist $(HANDOFF_WORK)/%/stamps/spef \
  $(HANDOFF_WORK)/%/stamps/lef $(HANDOFF_WORK)/%/stamps/sdc_func $(HANDOFF_WORK)/%/stamps/sdc_scan_shift \
  $(HANDOFF_WORK)/%/stamps/database \
  $(HANDOFF_WORK)/%/stamps/liberty_slow $(HANDOFF_WORK)/%/stamps/liberty_typical $(HANDOFF_WORK)/%/stamps/liberty_fast

# layout and netlist, as the flow's final stage wrote them
$(HANDOFF_WORK)/%/stamps/gds: FORCE
	$(call handoff_step,$(HANDOFF_FROM_$*)/6_final.gds,$(call handoff_out,$*).gds,\
	  $(call handoff_copy,$(HANDOFF_FROM_$*)/6_final.gds,$(call handoff_out,$*).gds),\
	  copied from $(HANDOFF_FROM_$*)/6_final.gds)

$(HANDOFF_WORK)/%/stamps/netlist: FORCE
	$(call handoff_step,$(HANDOFF_FROM_$*)/6_final.v,$(call handoff_out,$*).v,\
	  $(call handoff_copy,$(HANDOFF_FROM_$*)/6_final.v,$(call handoff_out,$*).v),\
	  copied from $(HANDOFF_FROM_$*)/6_final.v)

# The kit's extraction rules hold one process corner, so the flow's own
# extraction serves every corner.
HANDOFF_SPEF_CORNERS := slow typical fast
$(HANDOFF_WORK)/%/stamps/spef: FORCE
	$(call handoff_step,$(HANDOFF_FROM_$*)/6_final.spef,$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(call handoff_out,$*)_$(corner).spef),\
	  for corner in $(HANDOFF_SPEF_CORNERS); do \
	    $(call handoff_copy,$(HANDOFF_FROM_$*)/6_final.spef,$(call handoff_out,$*)_$$corner.spef) || exit 1; \
	  done,copied from $(HANDOFF_FROM_$*)/6_final.spef)

# LEF: a partition's from the flow's abstract stage on the same database,
# which must not be older than it; otherwise written from the database
handoff_flow_lef = $(wildcard $(HANDOFF_FROM_$(1))/$(call handoff_design,$(1)).lef)
$(HANDOFF_WORK)/%/stamps/lef: FORCE
	$(if $(call handoff_flow_lef,$*),\
	  $(call handoff_step,$(call handoff_flow_lef,$*),$(call handoff_out,$*).lef,\
	    { test ! $(call handoff_flow_lef,$*) -ot $(call handoff_db,$*) || \
	      { echo "handoff $*: FAIL: $(call handoff_flow_lef,$*) is older than $(call handoff_db,$*)" >&2; exit 1; }; } && \
	    $(call handoff_copy,$(call handoff_flow_lef,$*),$(call handoff_out,$*).lef),\
	    copied from $(call handoff_flow_lef,$*)),\
	  $(call handoff_step,$(call handoff_db,$*) flow/scripts/handoff_lef.tcl,$(call handoff_out,$*).lef,\
	    DB=$(call handoff_db,$*) OUT=$(call handoff_out,$*).lef \
	      nice -n 10 openroad -exit -no_init -threads 1 flow/scripts/handoff_lef.tcl \
	      > $(HANDOFF_WORK)/$*/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$*/lef.log; exit 1; },\
	    written by flow/scripts/handoff_lef.tcl))

# constraints by mode, as committed
define handoff_sdc
$(HANDOFF_WORK)/%/stamps/sdc_$(1): FORCE
	$$(call handoff_step,constraints/$$(call handoff_design,$$*).$(1).sdc,$$(call handoff_out,$$*).$(1).sdc,\
	  $$(call handoff_copy,constraints/$$(call handoff_design,$$*).$(1).sdc,$$(call handoff_out,$$*).$(1).sdc),\
	  copied from constraints/$$(call handoff_design,$$*).$(1).sdc)
endef
$(eval $(call handoff_sdc,func))
$(eval $(call handoff_sdc,scan_shift))

# Liberty of a partition, one session a corner, since with several corners
# loaded the fast view took the slow clock-to-output. The SDC loses its
# driving cells, which write_timing_model would count into every arc: the
# clock port's into all of them, an input's into its own setup and hold.
define handoff_liberty
$(HANDOFF_WORK)/%/stamps/liberty_$(1): FORCE
	$$(call handoff_step,$$(call handoff_db,$$*) $$(HANDOFF_FROM_$$*)/6_final.spef \
	    constraints/$$(call handoff_design,$$*).func.sdc flow/scripts/handoff_liberty.tcl \
	    $$(call handoff_cell_libs,$(2)) $$(call handoff_macro_libs,$$*),\
	  $$(call handoff_out,$$*)_$(1).lib,\
	  grep -v '^set_driving_cell' constraints/$$(call handoff_design,$$*).func.sdc > $(HANDOFF_WORK)/$$*/$(1).sdc && \
	  ! grep -q set_driving_cell $(HANDOFF_WORK)/$$*/$(1).sdc && \
	  LIBS='$$(call handoff_cell_libs,$(2)) $$(call handoff_macro_libs,$$*)' DB=$$(call handoff_db,$$*) \
	    SPEF=$$(HANDOFF_FROM_$$*)/6_final.spef SDC=$(HANDOFF_WORK)/$$*/$(1).sdc \
	    NAME=$$(call handoff_design,$$*) CORNER=$(1) OUT=$$(call handoff_out,$$*)_$(1).lib \
	    nice -n 10 openroad -exit -no_init -threads 1 flow/scripts/handoff_liberty.tcl \
	    > $(HANDOFF_WORK)/$$*/liberty_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$$*/liberty_$(1).log; exit 1; },\
	  written by flow/scripts/handoff_liberty.tcl at $(2))
endef
$(eval $(call handoff_liberty,slow,SS))
$(eval $(call handoff_liberty,typical,TT))
$(eval $(call handoff_liberty,fast,FF))

# the ECO database itself
$(HANDOFF_WORK)/%/stamps/database: FORCE
	$(call handoff_step,$(call handoff_db,$*),$(call handoff_out,$*).odb,\
	  $(call handoff_copy,$(call handoff_db,$*),$(call handoff_out,$*).odb),\
	  copied from $(call handoff_db,$*))

handoff_views = $(addprefix $(HANDOFF_WORK)/$(1)/stamps/,gds netlist spef lef sdc_func sdc_scan_shift \
  $(if $(HANDOFF_MACROS_$(call handoff_design,$(1))),liberty_slow liberty_typical liberty_fast))

# The manifest lists every file of build/handoff with its size, its hash
# and the database it came from.
define handoff_manifest
	@{ echo "Fairmont-RTU hand-off views (make handoff, make handoff-eco)"; echo; \
	  echo "databases, hashed when the views were made"; \
	  cat $(HANDOFF_WORK)/*/origin/* | cut -d' ' -f1,2 | sort -u | awk '{ printf "  %s  %s\n", $$2, $$1 }'; echo; \
	  printf "%-50s %12s  %-64s  %-50s  %s\n" file bytes sha256 database "how it was made"; \
	  for file in $(HANDOFF)/*/*; do \
	    folder=$$(basename $$(dirname $$file)); name=$$(basename $$file); \
	    origin=$(HANDOFF_WORK)/$$folder/origin/$$name; \
	    test -s $$origin || { echo "handoff: FAIL, $$file has no origin note" >&2; exit 1; }; \
	    read database hash how < $$origin; \
	    printf "%-50s %12s  %-64s  %-50s  %s\n" $$folder/$$name $$(stat -c %s $$file) \
	      $$(sha256sum $$file | cut -c1-64) $$database "$$how"; \
	  done; } > $(HANDOFF)/MANIFEST.txt.new
	@if cmp -s $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt; then \
	  rm $(HANDOFF)/MANIFEST.txt.new; echo "handoff: manifest unchanged"; \
	else \
	  mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt; echo "handoff: wrote $(HANDOFF)/MANIFEST.txt"; \
	fi
	@echo "handoff: $$(ls $(HANDOFF)/*/* | wc -l) files, $$(du -cb $(HANDOFF)/*/* | tail -1 | cut -f1) bytes"
endef

.PHONY: handoff handoff-eco $(addprefix handoff-,$(HANDOFF_FOLDERS))
$(foreach folder,$(HANDOFF_FOLDERS),$(eval handoff-$(folder): $(call handoff_views,$(folder))))

handoff: $(addprefix handoff-,$(HANDOFF_FOLDERS))
	$(handoff_manifest)

# The ECO keeps the cache's outline and pins, so its LEF must equal the
# frozen cache's.
handoff-eco: $(call handoff_views,rtu_node_cache_eco) $(HANDOFF_WORK)/rtu_node_cache_eco/stamps/database \
  $(HANDOFF_WORK)/rtu_node_cache/stamps/lef
	scripts/check_views_match.sh $(HANDOFF)/rtu_node_cache/rtu_node_cache.lef $(HANDOFF)/rtu_node_cache_eco/rtu_node_cache.lef
	$(handoff_manifest)
