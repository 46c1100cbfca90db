#==============================================================================
# Makefile
# Build, check and sign-off targets of leery_cata
#==============================================================================

.DEFAULT_GOAL := all

LANES      ?= 4
SYNTH_DIR  := $(CURDIR)/build/synth
NETLIST    := $(SYNTH_DIR)/leery_cata.v
RTL_FILES  := $(shell grep -v '^[[:space:]]*$$' rtl/files.f)
SIGNOFF    := signoff run signoff/leery_cata.toml
# --record on a whole run renews runs/signoff.csv
SIGNOFF_FLAGS ?=
PYTHON     ?= python3

include tools/tools.mk
include tools/eco1.mk
include tools/checks.mk
include tools/eb_crossing.mk
include tools/fast.mk
include flow/flow.mk
include flow/handoff.mk
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
include eco/eco3/eco3.mk
include eco/eco1/layout.mk
include eco/eco1/formal.mk
include flow/compact/compact.mk
include eco/eco2/layout.mk
include eco/eco3/layout.mk
include fast/fast.mk
include flow/fast/fast.mk

PLACED     := $(FLOW_RESULTS)/3_place
FINAL      := $(FLOW_RESULTS)/6_final

.PHONY: all ci bench mutants synth lanes eq eq-synth eq-placed placed-views \
  early vt-share final-views checks gating-report hold-report signoff signoff-excerpt \
  known-miss eco2-miss eco3-miss mutant-answers tool-versions

#==============================================================================
# Synthesis
#==============================================================================
synth: $(NETLIST)

$(NETLIST): rtl/files.f $(RTL_FILES) tools/synth.tcl constraints/leery_cata.sdc
	mkdir -p $(SYNTH_DIR)
	$(call SYNTH_RUN,$(SYNTH_DIR),$(LANES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp constraints/leery_cata.sdc $(SYNTH_DIR)/leery_cata.sdc
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	sed -n '2,6p' $(SYNTH_DIR)/results.txt

# First-synthesis cell counts at both derotator lane counts
lanes: rtl/files.f $(RTL_FILES) tools/synth.tcl constraints/leery_cata.sdc
	set -e; for lanes in 4 2; do \
	  out=$(SYNTH_DIR)/lanes$$lanes; mkdir -p $$out; \
	  $(call SYNTH_RUN,$$out,$$lanes) > $$out/synth.log 2>&1 \
	    || { tail -20 $$out/synth.log; exit 1; }; \
	  echo "DEROT_LANES $$lanes"; grep -h 'FLOW-040' $$out/synth.log; \
	  $(PYTHON) scripts/vt_share.py $$out/leery_cata.v; \
	done

#==============================================================================
# Function: bench and mutants
#==============================================================================
bench:
	$(SIGNOFF) --only lock,design,bench --out build/ci/so_bench

mutants:
	$(SIGNOFF) --only coverage,mutants --out build/ci/so_mutants

#==============================================================================
# Layout views for the checks
#==============================================================================
# The flow's databases are read by the router only, so DEF and netlist are
# written from them in a flow session.
placed-views: place
	$(ORFS) flow-script FLOW_SCRIPT=$(CURDIR)/scripts/write_views.tcl VIEW_STAGE=3_place

# The flow's final report writes the final DEF and netlist itself
final-views: $(HANDOVER)
	$(ORFS) finish

#==============================================================================
# Equivalence
#==============================================================================
eq: eq-synth eq-placed

eq-synth: $(NETLIST)
	$(call EQUIV_RUN,$(NETLIST),build/eq/synth)

eq-placed: placed-views $(NETLIST)
	$(call EQUIV_RUN,$(PLACED).v,build/eq/placed,scan)

#==============================================================================
# Early sign-off and threshold share
#==============================================================================
early: placed-views
	$(SIGNOFF) --early $(PLACED).def --out build/early

vt-share: placed-views
	$(PYTHON) scripts/vt_share.py $(PLACED).def

#==============================================================================
# Continuous integration and sign-off
#==============================================================================
ci: bench mutants known-miss mutant-answers eb-crossing ci-place check-floorplan early \
  eq-placed vt-share eco1-bench eco2-miss eco3-miss eco1-proof-1v0 eco1-proof-marker-bad compact-ci fast-ci \
  fast-bench fast-marker-rule

# Review row R16's failing run must fail exactly as listed, in both simulators
known-miss:
	$(MAKE) -f tools/sim.mk sim-known-miss

# The ECO 2 and ECO 3 checks of stopped_clock must fail on release 1.1
# without each ECO's RTL patch, in both simulators
eco2-miss:
	$(MAKE) -f tools/sim.mk sim-eco2-miss

eco3-miss:
	$(MAKE) -f tools/sim.mk sim-eco3-miss

# Tests that kill three surviving mutants and proofs that two others are equal
mutant-answers:
	$(MAKE) -f tools/mutants.mk mutant-kills mutant-proofs

# Own checks of the targets that the sign-off command does not measure
checks: bus-report clock-report scan-shift xcheck eb-crossing gating-report hold-report

# Clock-gated share by domain, failing on an ungated group that is not listed.
# A release adds its own exceptions with GATING_EXTRA.
GATING_EXTRA ?=

gating-report:
	mkdir -p $(EXCERPTS) $(CHECKS_DIR)
	$(PYTHON) scripts/gating_report.py $(FINAL).v --exceptions scripts/gating_exceptions.txt $(GATING_EXTRA) \
	  > $(CHECKS_DIR)/gating_report.txt; status=$$?; \
	  { echo "Written by scripts/gating_report.py on $(notdir $(FINAL)).v (make gating-report)"; \
	    cat $(CHECKS_DIR)/gating_report.txt; } > $(EXCERPTS)/gating_report.txt; \
	  cat $(CHECKS_DIR)/gating_report.txt; exit $$status

# Hold buffers of the final netlist by endpoint group
hold-report:
	mkdir -p $(EXCERPTS) $(CHECKS_DIR)
	$(PYTHON) scripts/hold_report.py $(FINAL).v > $(CHECKS_DIR)/hold_report.txt; status=$$?; \
	  { echo "Written by scripts/hold_report.py on $(notdir $(FINAL)).v (make hold-report)"; \
	    cat $(CHECKS_DIR)/hold_report.txt; } > $(EXCERPTS)/hold_report.txt; \
	  cat $(CHECKS_DIR)/hold_report.txt; exit $$status

# Every step runs, and the target fails if any of them failed. The hand-off
# views are built first, since the sign-off run compares them with the
# committed ones.
signoff:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-compact || status=1; \
	$(MAKE) signoff-fast || status=1; \
	exit $$status

signoff-base: eq-synth final-views
	status=0; \
	$(MAKE) handoff || status=1; \
	$(PYTHON) scripts/vt_share.py $(FINAL).def || status=1; \
	$(call EQUIV_RUN,$(FINAL).v,build/eq/final,scan) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	exit $$status

all: lanes signoff

# Power excerpt of the last whole sign-off run, for the hand-off headers:
# make signoff-excerpt SIGNOFF_RUN_NAME=S05
signoff-excerpt:
	$(PYTHON) scripts/signoff_excerpt.py build/signoff/report.json \
	  --run $(SIGNOFF_RUN_NAME) --out runs/excerpts/signoff_power.json

tool-versions:
	$(TOOL_VERSIONS)
