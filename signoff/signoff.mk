# Sign-off runs per level; each --only run gets its own folder
SIGNOFF_CORES ?= 8

# Pattern rules do not apply to phony targets, so these hang on FORCE.
bench-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/$*.bench

early-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(EARLY_$*) --out build/signoff/$*.early

# SIGNOFF_FLAGS passes --record or --release; make signoff records its runs.
SIGNOFF_FLAGS ?=
signoff-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Every level from synthesis to GDS, the sign-off run of each level, the
# late change on the routed node cache and the top with it, and the own
# checks on the routed levels. It takes hours and runs outside CI. Each
# step runs even after another has failed, and the target fails if any did.
.PHONY: signoff
signoff:
	$(MAKE) final-rtu_top
	status=0; \
	for level in $(LEVELS); do $(MAKE) signoff-$$level SIGNOFF_FLAGS=--record || status=1; done; \
	$(MAKE) eco || status=1; \
	for level in rtu_node_cache_eco rtu_top_eco; do $(MAKE) signoff-$$level SIGNOFF_FLAGS=--record || status=1; done; \
	for check in scan-shift four-state clock-check check-targets; do \
	  $(MAKE) $$check CHECK_STAGE=final || status=1; \
	done; \
	$(MAKE) flat-timing FLAT_SOURCE=signoff || status=1; \
	$(MAKE) flat-timing-faults FLAT_SOURCE=signoff || status=1; \
	exit $$status
