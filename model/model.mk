# Murphi models of the node-cache miss protocol and pipeline

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
RUMUR ?= rumur
# Unpacked states cost memory that the models can spare and save about a fifth of the run time.
RUMUR_FLAGS ?= --threads 1 --deadlock-detection stuttering --pack-state off
MODEL_CC ?= cc -O2 -mcx16
MODEL_TIMEOUT ?= 900

.PHONY: model model-tools model-check model-faults

model: model-check model-faults

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Build a copy of model $(1) named $(2), with each constant NAME=VALUE of $(3) set and
# the covers whose names match $(4) left out.
model_name = $(firstword $(subst =, ,$(1)))
model_value = $(lastword $(subst =, ,$(1)))

define model_build
	sed -e '' $(foreach swap,$(3),-e 's/^  $(call model_name,$(swap)): .*;/  $(call model_name,$(swap)): $(call model_value,$(swap));/') \
	  $(if $(4),-e '/^ *cover "[^"]*\($(4)\)/d') \
	  $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(2).m
	$(foreach swap,$(3),grep -q '^  $(call model_name,$(swap)): $(call model_value,$(swap));' $(MODEL_BUILD)/$(2).m &&) true
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
endef

# The run must end without error, and every cover must be hit. Rumur checks liveness
# only when every cover is hit, so a cover that a run cannot reach is left out with $(4).
define model_pass
	$(call model_build,$(1),$(2),$(3),$(4))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$(2).log; echo "model: $(2) FAILED"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(2).log
	@echo "model: $(2) passed, $$(grep -E '^\s+[0-9]+ states,' $(MODEL_BUILD)/$(2).log | tr -s ' \t' ' ')"
endef

# The run must stop on the named check, and on nothing else.
define model_fault
	$(call model_build,$(1),$(2),$(3))
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1
	grep -q '$(4)' $(MODEL_BUILD)/$(2).log \
	  || { tail -40 $(MODEL_BUILD)/$(2).log; echo "model: $(2) did not stop on '$(4)'"; exit 1; }
	@echo "model: $(2) stopped on '$(4)' after $$(grep -c '^Rule' $(MODEL_BUILD)/$(2).log) steps"
endef

model-check: model-tools
	$(call model_pass,miss_protocol,miss_protocol,)
	$(call model_pass,miss_protocol,miss_protocol_one_entry,ENTRY_COUNT=1)
	$(call model_pass,cache_pipeline,cache_pipeline,)
	$(call model_pass,cache_pipeline,cache_pipeline_one_entry,ENTRY_COUNT=1,blocked\|resent\|waiting)

# Each design rule switched off once. The message model has no hold, so its reread
# fault stands for a cache without one. Park answers in the slice's buffer are harmless
# while entries are held, so that fault runs with the hold and its check off.
model-faults: model-tools
	$(call model_fault,miss_protocol,protocol_no_generation,GENERATION_BIT=false,a parked ray has its wake due)
	$(call model_fault,miss_protocol,protocol_no_stale_mark,INVALIDATE_MARKS_STALE=false,a valid line was fetched after)
	$(call model_fault,miss_protocol,protocol_stale_fill_writes,STALE_FILL_WRITES_NOTHING=false,a valid line was fetched after)
	$(call model_fault,miss_protocol,protocol_short_reset,RESET_OUTLASTS_FILLS=false,a valid line was fetched after)
	$(call model_fault,miss_protocol,protocol_reread,SOFTWARE_EVENTS=false REREAD_MUST_HIT=true,woken ray lost its line)
	$(call model_fault,cache_pipeline,pipeline_join_closing_entry,RETRY_CLOSING_ENTRY=false,a parked ray has its wake due)
	$(call model_fault,cache_pipeline,pipeline_no_follow_bypass,FOLLOW_BYPASS=false,one miss entry per line)
	$(call model_fault,cache_pipeline,pipeline_park_in_buffer,PARK_SKIPS_BUFFER=false HOLD_ENTRY=false HOLD_PLACE=false REREAD_MUST_HIT=false,an answer outlives)
	$(call model_fault,cache_pipeline,pipeline_early_stale_read,MATCH_AT_LOAD=false STALE_READ_AT_WRITE=false,a valid line was fetched after)
	$(call model_fault,cache_pipeline,pipeline_fill_beats_invalidate,INVALIDATE_BEATS_FILL=false,a valid line was fetched after)
	$(call model_fault,cache_pipeline,pipeline_fill_port_collision,ALLOCATOR_YIELDS_TO_FILL=false,fill write and tag read in one bank)
	$(call model_fault,cache_pipeline,pipeline_short_reset,RESET_OUTLASTS_FILLS=false,fill match taken at load differs at write)
	$(call model_fault,cache_pipeline,pipeline_no_place_hold,HOLD_PLACE=false,woken ray lost its line)
	$(call model_fault,cache_pipeline,pipeline_held_entry_reused,HOLD_ENTRY=false,a held place keeps its line)
	$(call model_fault,cache_pipeline,pipeline_no_resend,RESEND_BLOCKED=false,every busy entry has its fill due)
	$(call model_fault,cache_pipeline,pipeline_no_waiting,WAIT_FOR_PLACE=false,a waiting line is passed only)
	$(call model_fault,cache_pipeline,pipeline_dropped_reread,REREAD_WAITS_FOR_DROP=false,woken ray lost its line)
	$(call model_fault,cache_pipeline,pipeline_dropped_step,STEP_KEEPS_ANSWER=false,woken ray lost its line)
