#==============================================================================
# fast.mk
# Patched sources and netlist of release 3.0, the 1,228.8 MHz speed grade
#==============================================================================

# Included from the Makefile after tools/fast.mk and eco/eco1/eco1.mk.
# Release 3.0 is release 1.1's function at core_clk 1,228.8 MHz: its copy
# holds rtl/ and tb/ with the ECO 1 patches applied and then its own, each
# with patch -p1.
FAST_DIR        := fast
FAST_BUILD      ?= $(PROJECT_ROOT)/build/fast
FAST_SRC        ?= $(FAST_BUILD)/src
FAST_PATCHES    := $(wildcard $(FAST_DIR)/rtl.patch $(FAST_DIR)/tb.patch)
FAST_SDC        := $(PROJECT_ROOT)/constraints/leery_cata_fast.sdc
FAST_CTL_PERIOD := 1627.6
FAST_SYNTH_OUT   = $(FAST_BUILD)/synth
FAST_NETLIST     = $(FAST_SYNTH_OUT)/leery_cata.v

.PHONY: fast-src fast-synth

fast-src:
	$(MAKE) --no-print-directory -f $(ECO1_DIR)/eco1.mk eco1-src ECO1_SRC=$(FAST_SRC)
	for patch_file in $(FAST_PATCHES); do \
	  patch -p1 -s -d $(FAST_SRC) < $$patch_file || exit 1; \
	done

# Fresh synthesis at the grade's periods
fast-synth: $(FAST_NETLIST)

# Synthesis reads a copy of its own, so that bench runs on the shared copy
# go on undisturbed; only the RTL patches restart it.
FAST_SYNTH_SRC   = $(FAST_SYNTH_OUT)/src
FAST_RTL_PATCHES = $(wildcard $(ECO1_DIR)/rtl.patch $(ECO2_DIR)/rtl.patch $(ECO3_DIR)/rtl.patch $(FAST_DIR)/rtl.patch)

$(FAST_NETLIST): $(FAST_RTL_PATCHES) $(RTL_FILES) rtl/files.f tools/synth.tcl \
  $(FAST_SDC) constraints/leery_cata.sdc
	$(MAKE) --no-print-directory fast-src FAST_SRC=$(FAST_SYNTH_SRC)
	mkdir -p $(FAST_SYNTH_OUT)
	$(call FAST_SYNTH_RUN,$(FAST_SYNTH_OUT),$(FAST_SYNTH_SRC)/files.f,$(FAST_SDC),$(FAST_CTL_PERIOD)) \
	  > $(FAST_SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(FAST_SYNTH_OUT)/synth.log; exit 1; }
	grep -h 'FLOW-04[02]' $(FAST_SYNTH_OUT)/synth.log

#==============================================================================
# Bench runs of release 3.0
#==============================================================================
# The simulator targets make a copy of their own under build/fast/tb, so that
# they never replace the copy that synthesis and sign-off read. Each target
# runs on four simulator threads with two jobs at most.
FAST_TB_DIR     := build/fast/tb
FAST_TB_SRC     := $(FAST_TB_DIR)/src
FAST_PERIOD     := 0.8138
FAST_SIM         = $(MAKE) --no-print-directory -f tools/sim.mk SIM_THREADS=4

# Release 1.1's runs and the 2-lane runs in both simulators, logs by period
# $(call FAST_SIM_RUNS,core period in ns)
FAST_SIM_RUNS    = $(FAST_SIM) -k sim-eco1 sim-lanes2 CORE_PERIOD=$(1) \
  ECO1_SRC=$(FAST_TB_SRC) ECO1_SIM_DIR=$(FAST_TB_DIR)/$(1) SIM_SRC=$(FAST_TB_SRC) SIM_DIR=$(FAST_TB_DIR)/$(1)

.PHONY: fast-bench fast-sim fast-sim-1v1 fast-sim-late-sync fast-floor-bad

$(FAST_TB_SRC)/files.f: $(wildcard rtl/*.sv tb/*.sv) rtl/files.f $(ECO1_PATCHES) $(FAST_PATCHES)
	$(MAKE) --no-print-directory fast-src FAST_SRC=$(FAST_TB_SRC)

# Lock, design and bench checks of the 3.0 configuration on the shared copy
fast-bench: fast-src
	signoff run signoff/leery_cata_fast.toml --only lock,design,bench --out build/fast/so_bench

fast-sim: $(FAST_TB_SRC)/files.f
	$(call FAST_SIM_RUNS,$(FAST_PERIOD))

# The same runs at release 1.1's period, where the floor is 4,369
fast-sim-1v1: $(FAST_TB_SRC)/files.f
	$(call FAST_SIM_RUNS,0.8889)

# Late synchronizer takes at the grade's period. The copy is made first, so
# the copy rule of sim.mk finds it newer than its sources and leaves it.
fast-sim-late-sync: $(FAST_TB_SRC)/files.f
	$(FAST_SIM) sim-eco1-late-sync CORE_PERIOD=$(FAST_PERIOD) LATE_JOBS=2 \
	  LATE_SRC=$(FAST_TB_SRC) LATE_DIR=$(FAST_TB_DIR)_late

# The workload run must fail with the floor one instant too high
fast-floor-bad:
	sh tests/throughput_floor_bad.sh $(FAST_TB_DIR)_bad

#==============================================================================
# Marker rule mutants of release 3.0
#==============================================================================
# Each patch of tests/marker_mutants changes bank_sched in a copy of the 3.0
# sources, which then runs with tests/marker_rule.sv bound to the scheduler.
# The unit bench drives bank_sched alone and builds the same-cycle case,
# which no run of the testbench reached at its default seed.
MARKER_MUTANTS_DIR ?= $(FAST_BUILD)/marker_mutants

.PHONY: fast-marker-mutants fast-marker-rule fast-marker-mutants-bad

fast-marker-mutants:
	bash tests/marker_mutants.sh $(MARKER_MUTANTS_DIR)

# The unit bench alone, on the unchanged scheduler and on each mutant
fast-marker-rule:
	MARKER_RUN_SETS=unit bash tests/marker_mutants.sh $(MARKER_MUTANTS_DIR)_unit

# A mutant that changes only a comment must survive and fail the runner
fast-marker-mutants-bad:
	sh tests/marker_mutants_bad.sh $(MARKER_MUTANTS_DIR)_bad
