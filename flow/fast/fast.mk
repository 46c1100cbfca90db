#==============================================================================
# fast.mk
# Flow variant fast: release 3.0 from its own netlist in release 1.0's outline
#==============================================================================

# Included from the Makefile after flow/flow.mk, eco/eco1 and fast/fast.mk.
# The variant lays out the netlist synthesized at 1,228.8 MHz afresh, on
# release 1.0's floorplan (flow run B16), against the grade's constraints.
FAST_FLOW_DIR    := $(FLOW_DIR)/fast
FAST_RESULTS      = $(FLOW_WORK)/results/asap7/leery_cata/fast
FAST_REPORTS      = $(FLOW_WORK)/reports/asap7/leery_cata/fast
FAST_LOGS         = $(FLOW_WORK)/logs/asap7/leery_cata/fast
FAST_CONFIG       = $(PROJECT_ROOT)/build/fast/config.mk

FAST_ORFS         = $(ORFS) -f $(FAST_FLOW_DIR)/stages.mk FLOW_VARIANT=fast \
  DESIGN_CONFIG=$(FAST_FLOW_DIR)/config.mk SYNTH_NETLIST_FILES=$(FAST_NETLIST) SDC_FILE=$(FAST_SDC) \
  -o $(FAST_RESULTS)/1_2_yosys.v -o $(FAST_RESULTS)/1_2_yosys.sdc

#------------------------------------------------------------------------------
# Hand-over from synthesis
#------------------------------------------------------------------------------
# The grade's constraints read release 1.1's from their own folder, so the
# flow's copy has both files side by side.
$(FAST_RESULTS)/1_2_yosys.v: $(FAST_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FAST_RESULTS)/1_2_yosys.sdc: $(FAST_SDC) $(PROJECT_ROOT)/constraints/leery_cata.sdc
	mkdir -p $(@D)
	cp $(PROJECT_ROOT)/constraints/leery_cata.sdc $(@D)/leery_cata.sdc
	cp $< $@

FAST_HANDOVER = $(FAST_RESULTS)/1_2_yosys.v $(FAST_RESULTS)/1_2_yosys.sdc

#------------------------------------------------------------------------------
# Path classes
#------------------------------------------------------------------------------
# Worst path of each class of the grade's tight paths at a stage
PATH_CLASS_STAGE ?= 3_place
fast-path-classes:
	mkdir -p $(FAST_REPORTS)
	$(FAST_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/path_classes.tcl PATH_CLASS_STAGE=$(PATH_CLASS_STAGE) \
	  PATH_CLASS_DETAIL="$(PATH_CLASS_DETAIL)" \
	  > $(FAST_REPORTS)/path_classes_$(PATH_CLASS_STAGE).log 2>&1; status=$$?; \
	  grep -q PATH-CLASSES-DONE $(FAST_REPORTS)/path_classes_$(PATH_CLASS_STAGE).log || status=1; \
	  sed -n '/^Path classes/,/PATH-CLASSES-DONE/p' $(FAST_REPORTS)/path_classes_$(PATH_CLASS_STAGE).log; \
	  [ $$status -eq 0 ] || tail -5 $(FAST_REPORTS)/path_classes_$(PATH_CLASS_STAGE).log; exit $$status

#------------------------------------------------------------------------------
# Checks, hand-off views and sign-off of release 3.0
#------------------------------------------------------------------------------
# The project's checks run on the fast variant with these settings and write
# their excerpts in runs/excerpts/fast.
FAST_RUN            ?= F14
FAST_SIGNOFF_RUN    ?= S69
FAST_CHECK_VARS      = FLOW_RESULTS=$(FAST_RESULTS) CHECKS_DIR=build/fast/checks \
  EXCERPTS=runs/excerpts/fast SYNTH_NETLIST=$(FAST_NETLIST) RTL_DIR=$(FAST_SRC)/rtl CHECKS_SDC=$(FAST_SDC) \
  GATING_EXTRA=$(ECO3_DIR)/gating_exceptions.txt
FAST_HANDOFF_VARS    = FLOW_VARIANT=fast HANDOFF_DIR=$(PROJECT_ROOT)/build/handoff_fast \
  HANDOFF_COMMIT=$(PROJECT_ROOT)/handoff_fast HANDOFF_RUN=$(FAST_RUN) \
  HANDOFF_SIGNOFF=$(PROJECT_ROOT)/runs/excerpts/fast/signoff_power.json \
  HANDOFF_SIGNOFF_RUN=$(FAST_SIGNOFF_RUN) HANDOFF_SDC_func=$(FAST_SDC) \
  HANDOFF_CONSTRAINTS_SCRIPT=handoff_constraints_netlist.tcl HANDOFF_CONSTRAINTS_EXE=$(OPENROAD) \
  HANDOFF_CONSTRAINTS_NEEDS=$(PROJECT_ROOT)/build/handoff_fast/raw/leery_cata.v \
  HANDOFF_MODEL_FREE_scan=scan_en \
  HANDOFF_GRADE="3.0, core_clk 813.8 ps, ctl_clk 1,627.6 ps, lanes 4,068 ps" \
  HANDOFF_MACRO_MW="fakeram_256x128=3.3 fakeregfile_64x64=1.32"
FAST_CHECKS          = bus-report clock-report scan-shift xcheck gating-report hold-report

$(eval $(call VARIANT_RULES,fast,FAST,FAST_FLOW_DIR))

.PHONY: fast-path-classes signoff-fast fast-ci fast-vt-share

# SLVT share of the final layout, with its excerpt
fast-vt-share:
	mkdir -p runs/excerpts/fast build/fast
	$(PYTHON) scripts/vt_share.py $(FAST_RESULTS)/6_final.def > build/fast/vt_share.txt; status=$$?; \
	  { echo "Written by scripts/vt_share.py on 6_final.def of the fast layout (make fast-vt-share)"; \
	    cat build/fast/vt_share.txt; } | tee runs/excerpts/fast/vt_share.txt; exit $$status

# Every step runs, and the target fails if any of them failed. The final
# netlist is proved equal to the patched RTL in one step, as release 2.0's
# is.
signoff-fast: fast-layout
	status=0; \
	$(MAKE) fast-src || status=1; \
	$(MAKE) fast-floorplan-check || status=1; \
	$(MAKE) fast-handoff || status=1; \
	$(MAKE) fast-handoff-check || status=1; \
	$(MAKE) fast-vt-share || status=1; \
	RTL_LIST=$(FAST_SYNTH_SRC)/files.f SYNTH_OUT=$(FAST_SYNTH_OUT) \
	  $(call EQUIV_RUN,$(FAST_RESULTS)/6_final.v,build/fast/eq/final,scan) || status=1; \
	$(MAKE) fast-checks || status=1; \
	$(MAKE) fast-whole-route || status=1; \
	signoff run signoff/leery_cata_fast.toml $(SIGNOFF_FLAGS) --out build/signoff_fast || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
# Placement with the floorplan checks and the early sign-off run on the
# placed DEF
fast-ci: fast-ci-place fast-check-floorplan fast-early
