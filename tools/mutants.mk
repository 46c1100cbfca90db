#==============================================================================
# mutants.mk
# Listed mutants: bench runs that kill them, and proofs
#==============================================================================

# Usage from the project root:
#   make -f tools/mutants.mk mutant-kills    each killed mutant fails its run, the design passes it
#   make -f tools/mutants.mk mutant-proofs   each proved mutant is equal to the design at its scope's ports
#   make -f tools/mutants.mk mutant-equiv    the same comparisons in eqcheck, on the lane path
# MUTANT_SIM=verilator runs the kills in Verilator instead of Poppy (one
# build for each mutant, a few minutes each). NAMES="a b" limits the mutants.

PYTHON         ?= python3
MUTANTS        ?= tests/cases/mutants.toml
MUTANT_DIR     ?= build/mutants
MUTANT_SIM     ?= poppy
MUTANT_THREADS ?= 4
CORE_PERIOD    ?= 0.8889
NAMES          ?=

POPPY          ?= poppy
VERILATOR      ?= verilator
SYNTH          ?= gatesyn
EQUIV          ?= eqcheck

MACRO_MODELS   := macros/asap7_cells.v macros/fakeram_256x128.v macros/fakeregfile_64x64.v
BENCH_FILES    := tb/leery_tb_pkg.sv tb/leery_cata_tb.sv
BENCH_TOP      := leery_cata_tb
VERILATOR_OPTS  = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -j $(MUTANT_THREADS) --top-module $(BENCH_TOP)

# Name and answer of every listed mutant, as name:answer
MUTANT_LIST     = $(shell $(PYTHON) scripts/apply_mutant.py --mutants $(MUTANTS) --list | tr ' ' ':')
SELECTED        = $(if $(NAMES),$(filter $(addsuffix :%,$(NAMES)),$(MUTANT_LIST)),$(MUTANT_LIST))

.PHONY: mutant-kills mutant-proofs mutant-equiv

#------------------------------------------------------------------------------
# Kills in simulation
#------------------------------------------------------------------------------
# $(call BENCH_BUILD,files.f,build folder) builds the bench in Verilator;
# Poppy compiles at each run. $(call BENCH_RUN,files.f,build folder,run,log)
# runs one bench run and leaves its exit status in LOG.rc.
BENCH_BUILD = \
  if [ "$(MUTANT_SIM)" = verilator ]; then \
    $(VERILATOR) $(VERILATOR_OPTS) -Mdir $(2)/verilator $$(cat $(1)) $(MACRO_MODELS) $(BENCH_FILES) \
      > $(2)/verilator.build.log 2>&1 || tail -n 20 $(2)/verilator.build.log; \
  fi

BENCH_RUN = \
  if [ "$(MUTANT_SIM)" = verilator ]; then \
    $(2)/verilator/V$(BENCH_TOP) +test=$(3) +period_ns=$(CORE_PERIOD) > $(4) 2>&1; \
  else \
    $(POPPY) sim --threads $(MUTANT_THREADS) --cache $(MUTANT_DIR)/poppy_cache $$(cat $(1)) $(MACRO_MODELS) \
      $(BENCH_FILES) --top $(BENCH_TOP) +test=$(3) +period_ns=$(CORE_PERIOD) > $(4) 2>&1; \
  fi; echo $$? > $(4).rc

# A kill is a run that does not end in BENCH PASS with exit status 0. The
# same run must pass on the design, or the kill proves nothing.
# A selection with nothing in it fails, so that an unread list is no pass.
mutant-kills:
	@test -n "$(strip $(filter-out %:proof,$(SELECTED)))" || { echo "FAIL  no mutant to kill in $(MUTANTS)"; exit 1; }
	@mkdir -p $(MUTANT_DIR)/design; rm -f $(MUTANT_DIR)/failed
	@sed 's|^|$(CURDIR)/|' rtl/files.f > $(MUTANT_DIR)/design/files.f
	@$(call BENCH_BUILD,$(MUTANT_DIR)/design/files.f,$(MUTANT_DIR)/design)
	@for entry in $(filter-out %:proof,$(SELECTED)); do \
	  name=$${entry%%:*}; run=$${entry##*:}; folder=$(MUTANT_DIR)/$$name; \
	  mkdir -p $$folder; \
	  $(PYTHON) scripts/apply_mutant.py --mutants $(MUTANTS) --name $$name --out $$folder > $$folder/apply.log \
	    || { cat $$folder/apply.log; touch $(MUTANT_DIR)/failed; continue; }; \
	  $(call BENCH_BUILD,$$folder/rtl/files.f,$$folder); \
	  $(call BENCH_RUN,$(MUTANT_DIR)/design/files.f,$(MUTANT_DIR)/design,$$run,$$folder/design.log); \
	  $(call BENCH_RUN,$$folder/rtl/files.f,$$folder,$$run,$$folder/mutant.log); \
	  design=$$(grep -v '^- ' $$folder/design.log | tail -n 1); \
	  mutant=$$(grep -v '^- ' $$folder/mutant.log | tail -n 1); \
	  if [ "$$design" = "BENCH PASS" ] && [ "$$(cat $$folder/design.log.rc)" = "0" ] && \
	     ! { [ "$$mutant" = "BENCH PASS" ] && [ "$$(cat $$folder/mutant.log.rc)" = "0" ]; }; then \
	    echo "KILLED  $$name by $$run ($(MUTANT_SIM)): $$(grep -m 1 '^ERROR' $$folder/mutant.log)"; \
	  else \
	    echo "FAIL  $$name by $$run ($(MUTANT_SIM)): design '$$design', mutant '$$mutant'"; \
	    touch $(MUTANT_DIR)/failed; \
	  fi; \
	done; test ! -e $(MUTANT_DIR)/failed

#------------------------------------------------------------------------------
# Proofs
#------------------------------------------------------------------------------
# eqcheck found no relation between the registers for these mutants within
# its budget (runs/verification_r16_mutants.rst), so the proofs are made by
# property-directed reachability on a miter; mutant-equiv repeats the
# eqcheck attempts.
PROOF_TIMEOUT  ?= 1800
EQ_BUDGET_S    ?= 600

mutant-proofs:
	@test -n "$(strip $(filter %:proof,$(SELECTED)))" || { echo "FAIL  no mutant to prove in $(MUTANTS)"; exit 1; }
	@mkdir -p $(MUTANT_DIR); rm -f $(MUTANT_DIR)/failed.proof
	@for entry in $(filter %:proof,$(SELECTED)); do \
	  name=$${entry%%:*}; \
	  $(PYTHON) scripts/mutant_proof.py $$name $(MUTANT_DIR)/$$name/proof --mutants $(MUTANTS) \
	    --timeout $(PROOF_TIMEOUT) || touch $(MUTANT_DIR)/failed.proof; \
	done; test ! -e $(MUTANT_DIR)/failed.proof

mutant-equiv:
	@test -n "$(strip $(filter %:proof,$(SELECTED)))" || { echo "FAIL  no mutant to compare in $(MUTANTS)"; exit 1; }
	@mkdir -p $(MUTANT_DIR); rm -f $(MUTANT_DIR)/failed.eqcheck
	@for entry in $(filter %:proof,$(SELECTED)); do \
	  name=$${entry%%:*}; \
	  SYNTH=$(SYNTH) EQUIV=$(EQUIV) MUTANTS=$(MUTANTS) THREADS=$(MUTANT_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) \
	    tools/mutant_eqcheck.sh $$name $(MUTANT_DIR)/$$name/eqcheck || touch $(MUTANT_DIR)/failed.eqcheck; \
	done; test ! -e $(MUTANT_DIR)/failed.eqcheck
