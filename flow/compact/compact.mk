#==============================================================================
# compact.mk
# Flow variant compact from the patched netlist
#==============================================================================

# Included from the Makefile after flow/flow.mk and eco/eco1/layout.mk. The
# variant lays out the patched synthesis netlist of release 1.1 afresh.
COMPACT_DIR      := $(FLOW_DIR)/compact
COMPACT_RESULTS  =  $(FLOW_WORK)/results/asap7/leery_cata/compact
COMPACT_REPORTS  =  $(FLOW_WORK)/reports/asap7/leery_cata/compact
COMPACT_LOGS     =  $(FLOW_WORK)/logs/asap7/leery_cata/compact
COMPACT_NETLIST  =  $(ECO2_PRE_NETLIST)
COMPACT_CONFIG   =  $(PROJECT_ROOT)/build/compact/config.mk

COMPACT_ORFS     =  $(ORFS) -f $(COMPACT_DIR)/stages.mk FLOW_VARIANT=compact \
  DESIGN_CONFIG=$(COMPACT_DIR)/config.mk SYNTH_NETLIST_FILES=$(COMPACT_NETLIST) \
  -o $(COMPACT_RESULTS)/1_2_yosys.v -o $(COMPACT_RESULTS)/1_2_yosys.sdc

#------------------------------------------------------------------------------
# Hand-over from synthesis
#------------------------------------------------------------------------------
$(COMPACT_RESULTS)/1_2_yosys.v: $(COMPACT_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(COMPACT_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@

COMPACT_HANDOVER = $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_RESULTS)/1_2_yosys.sdc

#------------------------------------------------------------------------------
# Checks, hand-off views and sign-off of release 2.0
#------------------------------------------------------------------------------
# The project's checks run on ECO 3's flow variant eco3_2v0 (the layout of
# release 2.0, eco/eco3/layout.mk) with these settings and write their
# excerpts in runs/excerpts/compact.
COMPACT_RUN         ?= E33
COMPACT_SIGNOFF_RUN ?= S68
COMPACT_CHECK_VARS   = FLOW_RESULTS=$(eco3_2v0_RESULTS) CHECKS_DIR=build/compact/checks \
  EXCERPTS=runs/excerpts/compact SYNTH_NETLIST=$(ECO1_NETLIST) RTL_DIR=$(ECO1_SRC)/rtl \
  GATING_EXTRA=$(ECO3_DIR)/gating_exceptions.txt
COMPACT_HANDOFF_VARS = FLOW_VARIANT=eco3_2v0 HANDOFF_DIR=$(PROJECT_ROOT)/build/handoff_compact \
  HANDOFF_COMMIT=$(PROJECT_ROOT)/handoff_compact HANDOFF_RUN=$(COMPACT_RUN) \
  HANDOFF_SIGNOFF=$(PROJECT_ROOT)/runs/excerpts/compact/signoff_power.json \
  HANDOFF_SIGNOFF_RUN=$(COMPACT_SIGNOFF_RUN) \
  HANDOFF_CONSTRAINTS_SCRIPT=handoff_constraints_netlist.tcl HANDOFF_CONSTRAINTS_EXE=$(OPENROAD) \
  HANDOFF_CONSTRAINTS_NEEDS=$(PROJECT_ROOT)/build/handoff_compact/raw/leery_cata.v \
  HANDOFF_MODEL_FREE_scan=scan_en
COMPACT_CHECKS       = bus-report clock-report scan-shift xcheck gating-report hold-report

COMPACT_SDC          = $(FLOW_SDC)

$(eval $(call VARIANT_RULES,compact,COMPACT,COMPACT_DIR))

.PHONY: signoff-compact

# Every step runs, and the target fails if any of them failed. The ECO
# netlist is proved equal to the patched RTL in two steps, as release 1.1's
# is: the patched synthesis netlist against the RTL, and the ECO netlist
# against that netlist register by register. Each ECO layout (E8, E33) is
# held to its start by its frozen table.
signoff-compact: eco2_2v0-layout eco3_2v0-layout
	status=0; \
	$(MAKE) compact-floorplan-check || status=1; \
	$(MAKE) eco2_2v0-frozen-check || status=1; \
	$(MAKE) eco3_2v0-frozen-check || status=1; \
	$(MAKE) compact-handoff || status=1; \
	$(MAKE) compact-handoff-check || status=1; \
	$(PYTHON) scripts/vt_share.py $(eco3_2v0_RESULTS)/6_final.def || status=1; \
	RTL_LIST=$(ECO1_SRC)/files.f SYNTH_OUT=$(ECO1_SYNTH) \
	  $(call EQUIV_RUN,$(ECO1_SYNTH)/leery_cata.v,build/compact/eq/synth) || status=1; \
	GOLDEN=$(ECO1_SYNTH)/leery_cata.v \
	  $(call EQUIV_RUN,$(eco3_2v0_RESULTS)/6_final.v,build/compact/eq/final,scan) || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) eco3_2v0-whole-route || status=1; \
	signoff run signoff/leery_cata_compact.toml $(SIGNOFF_FLAGS) --out build/signoff_compact || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
# Placement with the floorplan checks, the early sign-off run on the placed
# DEF, and the floorplan check seen failing on release 1.0's outline
.PHONY: compact-floorplan-bad compact-ci

compact-floorplan-bad: place-def
	bash tests/check_floorplan_compact_bad.sh $(FLOW_RESULTS)/3_place.def

compact-ci: compact-ci-place compact-check-floorplan compact-early compact-floorplan-bad
