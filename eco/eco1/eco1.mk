#==============================================================================
# eco1.mk
# Patched sources of release 1.1
#==============================================================================

# The patches apply with patch -p1 to a copy holding rtl/ and tb/, ECO 1's
# first, then ECO 2's and ECO 3's. ECO3_RTL= leaves ECO 3's RTL mend out, and
# ECO2_RTL= ECO3_RTL= both mends, for the runs that must fail without them
# (ECO 3's RTL patch applies only on ECO 2's). ECO3_TB= leaves ECO 3's
# testbench patch out.
ECO1_DIR      := eco/eco1
ECO2_DIR      := eco/eco2
ECO3_DIR      := eco/eco3
ECO1_SRC      ?= build/eco1/src
ECO2_RTL      ?= $(ECO2_DIR)/rtl.patch
ECO3_RTL      ?= $(ECO3_DIR)/rtl.patch
ECO3_TB       ?= $(ECO3_DIR)/tb.patch
ECO1_PATCHES  := $(wildcard $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch $(ECO2_RTL) $(ECO2_DIR)/tb.patch \
                   $(ECO3_RTL) $(ECO3_TB))

.PHONY: eco1-src

eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch_file in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_SRC) < $$patch_file || exit 1; \
	done
	sed 's|^rtl/|$(ECO1_SRC)/rtl/|' rtl/files.f > $(ECO1_SRC)/files.f

#==============================================================================
# Checks and sign-off of the ECO layout
#==============================================================================
# The project's checks run on ECO 3's flow variant eco3_1v1 (the layout of
# release 1.1) with these settings, and write their excerpts beside release
# 1.0's, in runs/excerpts/eco1.
ECO1_RESULTS     = $(FLOW_WORK)/results/asap7/leery_cata/eco3_1v1
ECO1_SYNTH       = build/eco1/synth
ECO1_CHECK_VARS  = FLOW_RESULTS=$(ECO1_RESULTS) CHECKS_DIR=build/eco1/checks \
  EXCERPTS=runs/excerpts/eco1 SYNTH_NETLIST=$(ECO1_SYNTH)/leery_cata.v RTL_DIR=$(ECO1_SRC)/rtl \
  GATING_EXTRA=$(ECO3_DIR)/gating_exceptions.txt
ECO1_HANDOFF_VARS = FLOW_VARIANT=eco3_1v1 HANDOFF_DIR=$(CURDIR)/build/handoff_eco1 HANDOFF_COMMIT=$(CURDIR)/handoff_eco1 \
  HANDOFF_RUN=$(ECO1_RUN) HANDOFF_SIGNOFF=$(CURDIR)/runs/excerpts/eco1/signoff_power.json \
  HANDOFF_SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN)

# The layout run and the sign-off run that the 1.1 views name
ECO1_RUN         ?= E30
ECO1_SIGNOFF_RUN ?= S67

# The crossing test drives release 1.0's lane ports, so it is left to the
# 1.0 checks; the 1.1 crossings are proved in eco/eco1/formal.
ECO1_CHECKS      = bus-report clock-report scan-shift xcheck gating-report hold-report

.PHONY: eco1-frozen eco1-frozen-check eco1-bench eco1-handoff eco1-handoff-update eco1-handoff-check eco1-checks signoff-eco1

# The frozen table lists the start cells that the ECO removes. eco1-frozen
# renews the committed file; eco1-frozen-check fails if a rebuilt layout
# removes other cells.
ECO1_FROZEN_ARGS = --start build/flow/results/asap7/leery_cata/base/6_final.def \
  --start-path $(ECO1_START).def --final $(ECO1_LAYOUT_RESULTS)/6_final.def

eco1-frozen:
	$(PYTHON) $(ECO1_DIR)/frozen_except.py $(ECO1_FROZEN_ARGS) --out $(ECO1_DIR)/frozen.toml

eco1-frozen-check:
	mkdir -p build/eco1
	$(PYTHON) $(ECO1_DIR)/frozen_except.py $(ECO1_FROZEN_ARGS) --out build/eco1/frozen.toml
	diff $(ECO1_DIR)/frozen.toml build/eco1/frozen.toml

# Lock, design and bench checks of the 1.1 configuration on the patched copy
eco1-bench: eco1-src
	signoff run signoff/leery_cata_eco1.toml --only lock,design,bench --out build/ci/so_eco1_bench

eco1-handoff:
	$(MAKE) handoff $(ECO1_CHECK_VARS) $(ECO1_HANDOFF_VARS)

eco1-handoff-update:
	$(MAKE) handoff-update $(ECO1_CHECK_VARS) $(ECO1_HANDOFF_VARS)

eco1-handoff-check:
	$(MAKE) handoff-check $(ECO1_CHECK_VARS) $(ECO1_HANDOFF_VARS)

eco1-checks:
	$(MAKE) -k $(ECO1_CHECKS) $(ECO1_CHECK_VARS)

# Every step runs, and the target fails if any of them failed. The ECO
# netlist is proved equal to the patched RTL in two steps: the patched
# synthesis netlist against the RTL, and the ECO netlist against that netlist
# register by register. The ECO netlist against the RTL in one step ended
# with no answer (runs/eco1.rst). The reopen bound is checked by the bench
# runs with late synchronizer takes. Each ECO layout of the chain (E2, E7,
# E30) is held to its start by its frozen table, and the whole global route
# is judged on the released layout.
signoff-eco1: eco1-layout eco2_1v1-layout eco3_1v1-layout
	status=0; \
	$(MAKE) eco1-frozen-check || status=1; \
	$(MAKE) eco2_1v1-frozen-check || status=1; \
	$(MAKE) eco3_1v1-frozen-check || status=1; \
	$(MAKE) eco1-handoff || status=1; \
	$(PYTHON) scripts/vt_share.py $(ECO1_RESULTS)/6_final.def || status=1; \
	RTL_LIST=$(ECO1_SRC)/files.f SYNTH_OUT=$(ECO1_SYNTH) \
	  $(call EQUIV_RUN,$(ECO1_SYNTH)/leery_cata.v,build/eco1/eq/synth) || status=1; \
	GOLDEN=$(ECO1_SYNTH)/leery_cata.v \
	  $(call EQUIV_RUN,$(ECO1_RESULTS)/6_final.v,build/eco1/eq/final,scan) || status=1; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) eco3_1v1-whole-route || status=1; \
	$(MAKE) eco1-proof || status=1; \
	$(MAKE) -f tools/sim.mk sim-eco1-late-sync || status=1; \
	signoff run signoff/leery_cata_eco1.toml $(SIGNOFF_FLAGS) --out build/signoff_eco1 || status=1; \
	exit $$status
