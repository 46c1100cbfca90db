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

$(SIM_DIR)/verilator/V$(BENCH_TOP): $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_OPTS) -Mdir $(SIM_DIR)/verilator $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) \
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
	  $(POPPY) sim $(POPPY_OPTS) $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) \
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
	  $(POPPY) sim $(POPPY_OPTS) $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) \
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

$(LANES2_DIR)/verilator/V$(BENCH_TOP): $(LANES2_DIR)/leery_cata.sv $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)
	$(VERILATOR) $(VERILATOR_OPTS) -Mdir $(LANES2_DIR)/verilator \
	  $(filter-out $(SRC_PREFIX)rtl/leery_cata.sv,$(SIM_RTL_FILES)) $(LANES2_DIR)/leery_cata.sv $(MACRO_MODELS) $(BENCH_FILES) \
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
	  $(POPPY) sim $(POPPY_OPTS) $(SIM_RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SRC_PREFIX)tb/leery_cata_lanes2.sv \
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
