#==============================================================================
# eb_crossing.mk
# Elastic buffer crossing test on the simulator
#==============================================================================

SIM                 ?= poppy
EB_CROSSING_FILES   ?= tests/eb_crossing.f
EB_CROSSING_SEEDS   ?= 1 2 3 4
EB_CROSSING_THREADS ?= 4
EB_CROSSING_ARGS    ?=
EB_CROSSING_DIR     ?= build/eb_crossing

# A seed passes only with exit status 0 and TEST PASS as its last line, since
# an RTL assertion ends the run with status 1 but does not reach that line.
.PHONY: eb-crossing
eb-crossing:
	@mkdir -p $(EB_CROSSING_DIR)
	@status=0; \
	for seed in $(EB_CROSSING_SEEDS); do \
	  log=$(EB_CROSSING_DIR)/seed_$$seed.log; \
	  $(SIM) sim -F $(EB_CROSSING_FILES) --top eb_crossing_tb \
	    --seed $$seed --threads $(EB_CROSSING_THREADS) \
	    +seed=$$seed $(EB_CROSSING_ARGS) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(tail -n 1 $$log); \
	  echo "seed $$seed: $$last (exit $$code, $$log)"; \
	  if [ $$code -ne 0 ] || [ "$$last" != "TEST PASS" ]; then status=1; fi; \
	done; \
	exit $$status
