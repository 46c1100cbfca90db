#==============================================================================
# sim.mk
# Testbench runs in Verilator and Poppy
#==============================================================================

# Usage from the project root:
#   make -f tools/sim.mk sim-bench        all runs in Verilator, as sign-off runs them
#   make -f tools/sim.mk sim-bench-fourstate  all runs in Poppy (four-state)
#   make -f tools/sim.mk sim-known-miss   known misses in both simulators, which must fail as listed
#   make -f tools/sim.mk sim-lanes2       workload and stalls at DEROT_LANES = 2, both simulators
#   make -f tools/sim.mk sim-vectors      regenerate tests/cases from the model
#   make -f tools/sim.mk sim-eco1         release 1.1 runs from the patched copy, both simulators
#   make -f tools/sim.mk sim-eco2-miss    stopped_clock without ECO 2's RTL patch, which must fail
#   make -f tools/sim.mk sim-eco3-miss    stopped_clock without ECO 3's RTL patch, which must fail
#   make -f tools/sim.mk sim-eco1-late-sync  release 1.1 reset runs with late synchronizer takes
#   make -f tools/sim.mk sim-eco1-late-sync-fourstate  the same in Poppy (four-state)
#   make -f tools/sim.mk sim-random-start sign-off runs in Verilator from random register values
# RUNS="axi loops" limits the runs, SEED=N sets the stimulus seed, and
# SIM_SRC=folder takes rtl/ and tb/ from a copy instead of the checkout.

SIM_DIR      ?= build/tb
SIM_THREADS  ?= 4
CORE_PERIOD  ?= 0.8889
SEED         ?=
PYTHON       ?= python3

# Sources
SIM_SRC      ?=
SRC_PREFIX   := $(if $(SIM_SRC),$(SIM_SRC)/)
SIM_RTL_FILES    := $(addprefix $(SRC_PREFIX),$(shell cat $(SRC_PREFIX)rtl/files.f))
MACRO_MODELS := macros/asap7_cells.v macros/fakeram_256x128.v macros/fakeregfile_64x64.v
BENCH_FILES  := $(SRC_PREFIX)tb/leery_tb_pkg.sv $(SRC_PREFIX)tb/leery_cata_tb.sv
BENCH_TOP    := leery_cata_tb
VECTORS      := tests/cases/sincos.hex tests/cases/derot.hex tests/cases/loops.hex tests/cases/freq.hex

# Extra sources compiled with the bench, such as a bound checker. Lines that
# a checker prints after BENCH PASS are judged by its own runner.
SIM_EXTRA_FILES ?=

# The sign-off bench takes twelve runs at most, so core_stop_held runs here
# only; its sequence is also part of stopped_clock.
RUNS         ?= workload slow_lanes stalls repeated_stalls delays loops \
                resets_alone resets_min stopped_clock word_phase lane_reset_marker axi \
                core_stop_held
LANES2_RUNS  ?= workload stalls

# Known misses, each as run:lines with the number of ERROR lines it gives
KNOWN_MISS_RUNS ?= core_stop_released:5

RUN_ARGS      = $(if $(SEED),+seed=$(SEED)) +period_ns=$(CORE_PERIOD)

VERILATOR    ?= verilator
VERILATOR_OPTS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                 -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -j $(SIM_THREADS) --top-module $(BENCH_TOP)

POPPY        ?= poppy
POPPY_OPTS    = --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache $(if $(SEED),--seed $(SEED))

# A run passes when its last line of its own is BENCH PASS and the simulator
# exits 0; Verilator's closing report lines start with "- ".

# A known miss passes only when it fails in the listed way: BENCH FAIL, exit
# status 0, exactly the listed number of ERROR lines tagged "known miss" and
# no other ERROR line. A pass, a crash or any other error fails the target.
# $(call KNOWN_MISS_JUDGE,simulator name,failed-flag file), inside the loop
KNOWN_MISS_JUDGE = \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  tagged=$$(grep -c '^ERROR.*known miss' $$log); \
  other=$$(grep '^ERROR' $$log | grep -vc 'known miss'); \
  if [ "$$last" = "BENCH FAIL" ] && [ "$$(cat $$log.rc)" = "0" ] && [ $$tagged -eq $$lines ] && [ $$other -eq 0 ]; then \
    echo "KNOWN MISS  $$run ($(1)): $$tagged ERROR lines as listed in tb/README.rst"; \
  else \
    echo "FAIL  $$run ($(1)): last line '$$last', exit $$(cat $$log.rc), $$tagged of $$lines known-miss lines, $$other other ERROR lines"; \
    touch $(2); \
  fi

.PHONY: sim-bench sim-bench-fourstate sim-known-miss sim-known-miss-verilator sim-known-miss-poppy \
  sim-lanes2 sim-lanes2-verilator sim-lanes2-poppy sim-vectors sim-eco1 sim-random-start

#------------------------------------------------------------------------------
# Vectors
#------------------------------------------------------------------------------

sim-vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

#------------------------------------------------------------------------------
# Verilator, chosen lane count
#------------------------------------------------------------------------------

$(SIM_DIR)/verilator/V$(BENCH_TOP): $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SIM_EXTRA_FILES)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_OPTS) -Mdir $(SIM_DIR)/verilator $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SIM_EXTRA_FILES) \
	  > $(SIM_DIR)/verilator.build.log 2>&1 || (tail -n 30 $(SIM_DIR)/verilator.build.log; exit 1)

sim-bench: $(SIM_DIR)/verilator/V$(BENCH_TOP) $(VECTORS)
	@mkdir -p $(SIM_DIR)/logs; rm -f $(SIM_DIR)/logs/failed
	@for run in $(RUNS); do \
	  log=$(SIM_DIR)/logs/$$run.log; \
	  $(SIM_DIR)/verilator/V$(BENCH_TOP) +test=$$run $(RUN_ARGS) > $$log 2>&1; echo $$? > $$log.rc; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && [ "$$(cat $$log.rc)" = "0" ]; then echo "PASS  $$run"; \
	  else echo "FAIL  $$run: $$(grep -m 1 ERROR $$log)"; touch $(SIM_DIR)/logs/failed; fi; \
	done; test ! -e $(SIM_DIR)/logs/failed

#------------------------------------------------------------------------------
# Poppy, chosen lane count
#------------------------------------------------------------------------------

sim-bench-fourstate: $(VECTORS)
	@mkdir -p $(SIM_DIR)/poppy/logs; rm -f $(SIM_DIR)/poppy/logs/failed
	@for run in $(RUNS); do \
	  log=$(SIM_DIR)/poppy/logs/$$run.log; \
	  $(POPPY) sim $(POPPY_OPTS) $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SIM_EXTRA_FILES) --top $(BENCH_TOP) \
	    +test=$$run $(RUN_ARGS) > $$log 2>&1; echo $$? > $$log.rc; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && [ "$$(cat $$log.rc)" = "0" ]; then echo "PASS  $$run"; \
	  else echo "FAIL  $$run: $$(grep -m 1 ERROR $$log)"; touch $(SIM_DIR)/poppy/logs/failed; fi; \
	done; test ! -e $(SIM_DIR)/poppy/logs/failed

#------------------------------------------------------------------------------
# Known misses, both simulators
#------------------------------------------------------------------------------

sim-known-miss-verilator: $(SIM_DIR)/verilator/V$(BENCH_TOP) $(VECTORS)
	@mkdir -p $(SIM_DIR)/logs; rm -f $(SIM_DIR)/logs/failed.miss
	@for entry in $(KNOWN_MISS_RUNS); do \
	  run=$${entry%%:*}; lines=$${entry##*:}; \
	  log=$(SIM_DIR)/logs/$$run.log; \
	  $(SIM_DIR)/verilator/V$(BENCH_TOP) +test=$$run $(RUN_ARGS) > $$log 2>&1; echo $$? > $$log.rc; \
	  $(call KNOWN_MISS_JUDGE,Verilator,$(SIM_DIR)/logs/failed.miss); \
	done; test ! -e $(SIM_DIR)/logs/failed.miss

sim-known-miss-poppy: $(VECTORS)
	@mkdir -p $(SIM_DIR)/poppy/logs; rm -f $(SIM_DIR)/poppy/logs/failed.miss
	@for entry in $(KNOWN_MISS_RUNS); do \
	  run=$${entry%%:*}; lines=$${entry##*:}; \
	  log=$(SIM_DIR)/poppy/logs/$$run.log; \
	  $(POPPY) sim $(POPPY_OPTS) $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SIM_EXTRA_FILES) --top $(BENCH_TOP) \
	    +test=$$run $(RUN_ARGS) > $$log 2>&1; echo $$? > $$log.rc; \
	  $(call KNOWN_MISS_JUDGE,Poppy,$(SIM_DIR)/poppy/logs/failed.miss); \
	done; test ! -e $(SIM_DIR)/poppy/logs/failed.miss

sim-known-miss: sim-known-miss-verilator sim-known-miss-poppy

#------------------------------------------------------------------------------
# Lane count not chosen
#------------------------------------------------------------------------------

# The bench may not set parameters on its dut, so Poppy takes a configuration
# that sets DEROT_LANES = 2 on the dut instance, and Verilator, which has no
# configurations, builds from a copy of the top whose default is 2.
LANES2_DIR := $(SIM_DIR)/lanes2

$(LANES2_DIR)/leery_cata.sv: $(SRC_PREFIX)rtl/leery_cata.sv
	@mkdir -p $(LANES2_DIR)
	sed 's/\(parameter[[:space:]]\+int[[:space:]]\+DEROT_LANES[[:space:]]*=[[:space:]]*\)4/\12/' $< > $@
	grep -q 'DEROT_LANES[[:space:]]*=[[:space:]]*2' $@

$(LANES2_DIR)/verilator/V$(BENCH_TOP): $(LANES2_DIR)/leery_cata.sv $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SIM_EXTRA_FILES)
	$(VERILATOR) $(VERILATOR_OPTS) -Mdir $(LANES2_DIR)/verilator \
	  $(filter-out $(SRC_PREFIX)rtl/leery_cata.sv,$(SIM_RTL_FILES)) $(LANES2_DIR)/leery_cata.sv $(MACRO_MODELS) $(BENCH_FILES) $(SIM_EXTRA_FILES) \
	  > $(LANES2_DIR)/verilator.build.log 2>&1 || (tail -n 30 $(LANES2_DIR)/verilator.build.log; exit 1)

sim-lanes2-verilator: $(LANES2_DIR)/verilator/V$(BENCH_TOP) $(VECTORS)
	@mkdir -p $(LANES2_DIR)/logs; rm -f $(LANES2_DIR)/logs/failed
	@for run in $(LANES2_RUNS); do \
	  log=$(LANES2_DIR)/logs/$$run.verilator.log; \
	  $(LANES2_DIR)/verilator/V$(BENCH_TOP) +test=$$run +derot_lanes=2 $(RUN_ARGS) > $$log 2>&1; echo $$? > $$log.rc; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && [ "$$(cat $$log.rc)" = "0" ]; then echo "PASS  $$run (2 lanes, Verilator)"; \
	  else echo "FAIL  $$run (2 lanes, Verilator): $$(grep -m 1 ERROR $$log)"; touch $(LANES2_DIR)/logs/failed; fi; \
	done; test ! -e $(LANES2_DIR)/logs/failed

sim-lanes2-poppy: $(VECTORS)
	@mkdir -p $(LANES2_DIR)/logs; rm -f $(LANES2_DIR)/logs/failed.poppy
	@for run in $(LANES2_RUNS); do \
	  log=$(LANES2_DIR)/logs/$$run.poppy.log; \
	  $(POPPY) sim $(POPPY_OPTS) $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SIM_EXTRA_FILES) $(SRC_PREFIX)tb/leery_cata_lanes2.sv \
	    --top leery_cata_lanes2 +test=$$run +derot_lanes=2 $(RUN_ARGS) > $$log 2>&1; echo $$? > $$log.rc; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && [ "$$(cat $$log.rc)" = "0" ]; then echo "PASS  $$run (2 lanes, Poppy)"; \
	  else echo "FAIL  $$run (2 lanes, Poppy): $$(grep -m 1 ERROR $$log)"; touch $(LANES2_DIR)/logs/failed.poppy; fi; \
	done; test ! -e $(LANES2_DIR)/logs/failed.poppy

sim-lanes2: sim-lanes2-verilator sim-lanes2-poppy

#------------------------------------------------------------------------------
# Release 1.1
#------------------------------------------------------------------------------

# The patched copy comes from make -f eco/eco1/eco1.mk eco1-src. Release
# 1.1 has no known miss: core_stop_released passes there, and its 1.0 target
# above stays on the checkout.
ECO1_SRC      ?= build/eco1/src
ECO1_SIM_DIR  ?= build/eco1/tb
ECO1_RUNS     ?= $(RUNS) core_stop_released

sim-eco1:
	$(MAKE) -k -f tools/sim.mk sim-bench sim-bench-fourstate SIM_SRC=$(ECO1_SRC) SIM_DIR=$(ECO1_SIM_DIR) \
	  RUNS="$(ECO1_RUNS)" $(if $(SEED),SEED=$(SEED))

#------------------------------------------------------------------------------
# Release 1.1 without ECO 2's RTL patch, both simulators
#------------------------------------------------------------------------------

# stopped_clock on a copy without the patch must fail its checks A, B and C:
# BENCH FAIL, exit status 0, at least one ERROR line of each check and no
# other ERROR line. Verilator compiles this copy without C++ optimization,
# which builds in about a minute where the optimized build takes three to
# four, and the run then takes about 20 s instead of 3 s.
ECO2_MISS_DIR    ?= build/eco2_miss
ECO2_MISS_SRC    := $(ECO2_MISS_DIR)/src
ECO2_MISS_BIN    := $(ECO2_MISS_DIR)/verilator/V$(BENCH_TOP)
ECO2_MISS_RTL     = $(addprefix $(ECO2_MISS_SRC)/,$(shell cat rtl/files.f))
ECO2_MISS_BENCH   = $(ECO2_MISS_SRC)/tb/leery_tb_pkg.sv $(ECO2_MISS_SRC)/tb/leery_cata_tb.sv
ECO2_MISS_CHECKS := A B C
ECO2_MISS_CFLAGS := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: sim-eco2-miss

$(ECO2_MISS_SRC)/files.f: $(wildcard rtl/*.sv rtl/files.f tb/*.sv) $(wildcard eco/eco*/*.patch)
	$(MAKE) -f eco/eco1/eco1.mk eco1-src ECO1_SRC=$(ECO2_MISS_SRC) ECO2_RTL= ECO3_RTL= ECO3_TB=

$(ECO2_MISS_BIN): $(ECO2_MISS_SRC)/files.f $(MACRO_MODELS)
	$(VERILATOR) $(VERILATOR_OPTS) -MAKEFLAGS "$(ECO2_MISS_CFLAGS)" -Mdir $(ECO2_MISS_DIR)/verilator \
	  $(ECO2_MISS_RTL) $(MACRO_MODELS) $(ECO2_MISS_BENCH) > $(ECO2_MISS_DIR)/verilator.build.log 2>&1 \
	  || (tail -n 30 $(ECO2_MISS_DIR)/verilator.build.log; exit 1)

# $(call MISS_JUDGE,simulator name,checks,patch name), inside the recipe with
# $$log set. Errors of other checks count as other errors.
MISS_JUDGE = \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  found=; missing=; letters=; \
  for check in $(2); do \
    letters="$$letters$$check"; \
    if grep -q "^ERROR.*(check $$check, " $$log; then found="$$found $$check"; else missing="$$missing $$check"; fi; \
  done; \
  other=$$(grep '^ERROR' $$log | grep -vc "(check [$$letters], "); \
  if [ "$$last" = "BENCH FAIL" ] && [ "$$(cat $$log.rc)" = "0" ] && [ -z "$$missing" ] && [ $$other -eq 0 ]; then \
    echo "MISS  stopped_clock without $(3) ($(1)): errors of checks$$found, as listed in tb/README.rst"; \
  else \
    echo "FAIL  stopped_clock without $(3) ($(1)): last line '$$last', exit $$(cat $$log.rc), checks with no error:$${missing:- none}, $$other other ERROR lines"; \
    status=1; \
  fi

ECO2_MISS_JUDGE = $(call MISS_JUDGE,$(1),$(ECO2_MISS_CHECKS),ECO 2's RTL patch)

sim-eco2-miss: $(ECO2_MISS_BIN) $(VECTORS)
	@mkdir -p $(ECO2_MISS_DIR)/logs; status=0; \
	log=$(ECO2_MISS_DIR)/logs/stopped_clock.verilator.log; \
	$(ECO2_MISS_BIN) +test=stopped_clock $(RUN_ARGS) > $$log 2>&1; echo $$? > $$log.rc; \
	$(call ECO2_MISS_JUDGE,Verilator); \
	log=$(ECO2_MISS_DIR)/logs/stopped_clock.poppy.log; \
	$(POPPY) sim --threads $(SIM_THREADS) --cache $(ECO2_MISS_DIR)/poppy/cache $(if $(SEED),--seed $(SEED)) \
	  $(ECO2_MISS_RTL) $(MACRO_MODELS) $(ECO2_MISS_BENCH) --top $(BENCH_TOP) +test=stopped_clock $(RUN_ARGS) \
	  > $$log 2>&1; echo $$? > $$log.rc; \
	$(call ECO2_MISS_JUDGE,Poppy); \
	exit $$status

#------------------------------------------------------------------------------
# Release 1.1 without ECO 3's RTL patch, both simulators
#------------------------------------------------------------------------------

# stopped_clock on a copy with ECO 2's RTL patch but not ECO 3's must fail
# its checks D and E in the same way, with no error of checks A, B and C.
# Verilator builds it as ECO 2's copy, and its run takes about 45 s.
ECO3_MISS_DIR    ?= build/eco3_miss
ECO3_MISS_SRC    := $(ECO3_MISS_DIR)/src
ECO3_MISS_BIN    := $(ECO3_MISS_DIR)/verilator/V$(BENCH_TOP)
ECO3_MISS_RTL     = $(addprefix $(ECO3_MISS_SRC)/,$(shell cat rtl/files.f))
ECO3_MISS_BENCH   = $(ECO3_MISS_SRC)/tb/leery_tb_pkg.sv $(ECO3_MISS_SRC)/tb/leery_cata_tb.sv
ECO3_MISS_CHECKS := D E

.PHONY: sim-eco3-miss

$(ECO3_MISS_SRC)/files.f: $(wildcard rtl/*.sv rtl/files.f tb/*.sv) $(wildcard eco/eco*/*.patch)
	$(MAKE) -f eco/eco1/eco1.mk eco1-src ECO1_SRC=$(ECO3_MISS_SRC) ECO3_RTL=

$(ECO3_MISS_BIN): $(ECO3_MISS_SRC)/files.f $(MACRO_MODELS)
	$(VERILATOR) $(VERILATOR_OPTS) -MAKEFLAGS "$(ECO2_MISS_CFLAGS)" -Mdir $(ECO3_MISS_DIR)/verilator \
	  $(ECO3_MISS_RTL) $(MACRO_MODELS) $(ECO3_MISS_BENCH) > $(ECO3_MISS_DIR)/verilator.build.log 2>&1 \
	  || (tail -n 30 $(ECO3_MISS_DIR)/verilator.build.log; exit 1)

sim-eco3-miss: $(ECO3_MISS_BIN) $(VECTORS)
	@mkdir -p $(ECO3_MISS_DIR)/logs; status=0; \
	log=$(ECO3_MISS_DIR)/logs/stopped_clock.verilator.log; \
	$(ECO3_MISS_BIN) +test=stopped_clock $(RUN_ARGS) > $$log 2>&1; echo $$? > $$log.rc; \
	$(call MISS_JUDGE,Verilator,$(ECO3_MISS_CHECKS),ECO 3's RTL patch); \
	log=$(ECO3_MISS_DIR)/logs/stopped_clock.poppy.log; \
	$(POPPY) sim --threads $(SIM_THREADS) --cache $(ECO3_MISS_DIR)/poppy/cache $(if $(SEED),--seed $(SEED)) \
	  $(ECO3_MISS_RTL) $(MACRO_MODELS) $(ECO3_MISS_BENCH) --top $(BENCH_TOP) +test=stopped_clock $(RUN_ARGS) \
	  > $$log 2>&1; echo $$? > $$log.rc; \
	$(call MISS_JUDGE,Poppy,$(ECO3_MISS_CHECKS),ECO 3's RTL patch); \
	exit $$status

#------------------------------------------------------------------------------
# Release 1.1 with late synchronizer takes, Verilator or Poppy
#------------------------------------------------------------------------------

# The bench of release 1.1 runs with bench models in place of sync_bit,
# sync_bus and the reset synchronizer cell (tb/late_sync). A crossing bit or
# a reset release reaches its first stage over a wire, and the first stage
# takes the change at the first edge after it arrives or, with LATE_PERCENT
# chance, LATE_EDGES edges later, but only where the change arrived less than
# the late window before that first edge. The checker of tb/late_sync
# measures every clear of every buffer in lane edges and fails past
# REOPEN_BOUND. A run passes with BENCH PASS, REOPEN PASS, no ERROR line,
# exit 0 and at least one late take.
#
# Crossing models, as wire (ns) and late window (ns):
#   first    no wire, any change within 0.6 ns of the edge may be taken late
#   wire     0 to 0.6 ns of wire (pointer bits within 0.15 ns of each other),
#            late takes only for arrivals within 0.1 ns of the edge
#   literal  0 to 0.6 ns of wire and a 0.6 ns late window; a request can then
#            pass two core edges after the answer sent with it, which no flip-flop
#            does, and buffers stay closed at some seeds
LATE_WIRE_first    := 0
LATE_WINDOW_first  := 0.6
LATE_WIRE_wire     := 0.6
LATE_WINDOW_wire   := 0.1
LATE_WIRE_literal  := 0.6
LATE_WINDOW_literal := 0.6

LATE_DIR      ?= build/eco1/tb_late
LATE_SRC      ?= $(LATE_DIR)/src
LATE_LOG_DIR  ?= $(LATE_DIR)/logs
LATE_CONFIGS  ?= first wire
LATE_RUNS     ?= resets_min stopped_clock resets_alone core_stop_released core_stop_held loops \
                 lane_reset_marker word_phase
LATE_SEEDS    ?= 1 2 3 4 5 6 7 8
LATE_JOBS     ?= 4
LATE_PERCENT  ?= 50
LATE_EDGES    ?= 1
REOPEN_BOUND  ?= 12

LATE_SIM      ?= verilator
LATE_TOP      := late_sync_top
LATE_BIN      := $(LATE_DIR)/verilator/V$(LATE_TOP)
LATE_MODELS   := tb/late_sync/late_sync_pkg.sv tb/late_sync/sync_bit.sv tb/late_sync/sync_bus.sv \
                 tb/late_sync/reset_cell.sv
LATE_CHECKER  := tb/late_sync/reopen_check.sv tb/late_sync/late_sync_top.sv
LATE_RTL      := $(filter-out %/sync_bit.sv %/sync_bus.sv,$(addprefix $(LATE_SRC)/,$(shell cat rtl/files.f)))
LATE_CELLS    := $(LATE_DIR)/clock_gate_cell.v
LATE_BENCH    := $(LATE_SRC)/tb/leery_tb_pkg.sv $(LATE_SRC)/tb/leery_cata_tb.sv
LATE_LOGS     := $(foreach config,$(LATE_CONFIGS),$(foreach seed,$(LATE_SEEDS),$(foreach run,$(LATE_RUNS),\
                   $(LATE_LOG_DIR)/$(config)/$(run).$(seed).log)))

.PHONY: sim-eco1-late-sync sim-eco1-late-sync-fourstate late-sync-logs

$(LATE_SRC)/files.f: $(wildcard rtl/*.sv rtl/files.f tb/*.sv) $(wildcard eco/eco*/*.patch)
	$(MAKE) -f eco/eco1/eco1.mk eco1-src ECO1_SRC=$(LATE_SRC)

# The reset synchronizer cell is replaced, so only the clock gate is taken
# from the cell models.
$(LATE_CELLS): macros/asap7_cells.v
	@mkdir -p $(@D)
	awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' $< > $@
	grep -q '^module ICGx1_ASAP7_75t_R' $@
	! grep -q DFFASRHQNx1 $@

$(LATE_BIN): $(LATE_SRC)/files.f $(LATE_MODELS) $(LATE_CHECKER) $(LATE_CELLS) $(MACRO_MODELS)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  -Wno-MULTIDRIVEN -j $(SIM_THREADS) --top-module $(LATE_TOP) -Mdir $(LATE_DIR)/verilator \
	  $(LATE_MODELS) $(LATE_RTL) $(LATE_CELLS) macros/fakeram_256x128.v macros/fakeregfile_64x64.v \
	  $(LATE_BENCH) $(LATE_CHECKER) > $(LATE_DIR)/verilator.build.log 2>&1 \
	  || (tail -n 30 $(LATE_DIR)/verilator.build.log; exit 1)

# Poppy compiles each run on its own, with a cache of its own per run.
ifeq ($(LATE_SIM),poppy)
LATE_READY    := $(LATE_SRC)/files.f $(LATE_MODELS) $(LATE_CHECKER) $(LATE_CELLS) $(MACRO_MODELS)
LATE_COMMAND   = $(POPPY) sim --threads 1 --cache $@.cache $(LATE_MODELS) $(LATE_RTL) $(LATE_CELLS) \
                 macros/fakeram_256x128.v macros/fakeregfile_64x64.v $(LATE_BENCH) $(LATE_CHECKER) --top $(LATE_TOP)
else
LATE_READY    := $(LATE_BIN)
LATE_COMMAND   = $(LATE_BIN)
endif

# Logs are CONFIG/RUN.SEED.log; the stimulus and the late choices share the seed.
$(LATE_LOG_DIR)/%.log: $(LATE_READY) $(VECTORS)
	@mkdir -p $(@D)
	@config=$(notdir $(@D)); name=$(basename $(notdir $*)); seed=$(subst .,,$(suffix $*)); \
	$(LATE_COMMAND) +test=$$name +seed=$$seed +late_seed=$$seed +period_ns=$(CORE_PERIOD) \
	  +late_percent=$(LATE_PERCENT) +late_edges=$(LATE_EDGES) +reopen_bound=$(REOPEN_BOUND) \
	  +wire_ns=$(LATE_WIRE_$(notdir $(@D))) +window_ns=$(LATE_WINDOW_$(notdir $(@D))) \
	  > $@.part 2>&1; echo $$? > $@.rc; mv $@.part $@; rm -rf $@.cache

late-sync-logs: $(LATE_LOGS)

sim-eco1-late-sync-fourstate:
	$(MAKE) --no-print-directory -f tools/sim.mk sim-eco1-late-sync LATE_SIM=poppy LATE_LOG_DIR=$(LATE_DIR)/poppy/logs

sim-eco1-late-sync: $(LATE_READY) $(VECTORS)
	@rm -rf $(LATE_LOG_DIR)
	@$(MAKE) --no-print-directory -f tools/sim.mk -j $(LATE_JOBS) late-sync-logs
	@mkdir -p $(LATE_LOG_DIR); status=0; \
	for config in $(LATE_CONFIGS); do \
	  worst=0; worst_ns=0; worst_run=; takes_all=0; \
	  for seed in $(LATE_SEEDS); do for run in $(LATE_RUNS); do \
	    log=$(LATE_LOG_DIR)/$$config/$$run.$$seed.log; \
	    last=$$(grep -Ev '^(- |REOPEN|LATE_SYNC|FIGURE reopen)' $$log | tail -n 1); \
	    cycles=$$(sed -n 's/^FIGURE reopen_lane_cycles_max //p' $$log); \
	    ns=$$(sed -n 's/^FIGURE reopen_ns_max //p' $$log); \
	    late=$$(sed -n 's/^LATE_SYNC late takes: bit \([0-9]*\) of [0-9]* changes, bus \([0-9]*\) of [0-9]* bit changes, reset release \([0-9]*\) of [0-9]*$$/\1 \2 \3/p' $$log); \
	    takes=$$(echo $$late | awk '{print $$1 + $$2 + $$3}'); \
	    summary="reopen $${cycles:-none} lane cycles ($${ns:-none} ns), late takes bit/bus/reset $${late:-none}"; \
	    if [ "$$last" = "BENCH PASS" ] && [ "$$(cat $$log.rc)" = "0" ] && ! grep -q '^ERROR' $$log \
	       && grep -q '^REOPEN PASS' $$log && [ -n "$$cycles" ] \
	       && { [ "$(LATE_PERCENT)" = "0" ] || [ "$${takes:-0}" -gt 0 ]; }; then \
	      echo "PASS  $$config $$run seed $$seed: $$summary"; \
	    else \
	      echo "FAIL  $$config $$run seed $$seed: $$summary; $$(grep -m 1 -E '^ERROR|^REOPEN FAIL|%Error' $$log)"; \
	      status=1; \
	    fi; \
	    takes_all=$$((takes_all + $${takes:-0})); \
	    if [ -n "$$cycles" ] && [ "$$cycles" -gt "$$worst" ]; then worst=$$cycles; worst_ns=$$ns; worst_run="$$run seed $$seed"; fi; \
	  done; done; \
	  echo "FIGURE reopen_lane_cycles_max $$worst ($$config: $$worst_ns ns, $$worst_run; $$takes_all late takes; bound $(REOPEN_BOUND))"; \
	done; exit $$status

#------------------------------------------------------------------------------
# Random start, Verilator
#------------------------------------------------------------------------------

# Every register and memory starts from random values. The design's own
# assertions are switched off, because they judge registers before the first
# reset has reached them; the bench judges nothing before a reset has acted.
RANDOM_SEEDS  ?= 1 2 3
SIGNOFF_RUNS  ?= workload slow_lanes stalls repeated_stalls delays loops \
                 resets_alone resets_min stopped_clock word_phase lane_reset_marker axi

sim-random-start: $(SIM_DIR)/verilator/V$(BENCH_TOP) $(VECTORS)
	@mkdir -p $(SIM_DIR)/logs; rm -f $(SIM_DIR)/logs/failed.random
	@for start in $(RANDOM_SEEDS); do for run in $(SIGNOFF_RUNS); do \
	  log=$(SIM_DIR)/logs/$$run.random$$start.log; \
	  $(SIM_DIR)/verilator/V$(BENCH_TOP) +test=$$run $(RUN_ARGS) +verilator+rand+reset+2 +verilator+seed+$$start \
	    +verilator+noassert > $$log 2>&1; echo $$? > $$log.rc; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && [ "$$(cat $$log.rc)" = "0" ]; then echo "PASS  $$run (random start $$start)"; \
	  else echo "FAIL  $$run (random start $$start): $$(grep -m 1 ERROR $$log)"; touch $(SIM_DIR)/logs/failed.random; fi; \
	done; done; test ! -e $(SIM_DIR)/logs/failed.random
