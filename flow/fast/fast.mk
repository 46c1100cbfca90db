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

.PHONY: fast-floorplan fast-global-place fast-place fast-cts fast-grt fast-route fast-finish \
  fast-flow-script fast-ci-place fast-place-def fast-check-floorplan fast-place-timing \
  fast-place-congestion fast-picture fast-routed-picture fast-scan-check fast-layout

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
# Stages
#------------------------------------------------------------------------------
fast-floorplan: $(FAST_HANDOVER)
	$(FAST_ORFS) floorplan

fast-global-place: $(FAST_HANDOVER)
	$(FAST_ORFS) $(FAST_RESULTS)/3_3_place_gp.odb

fast-place: $(FAST_HANDOVER)
	$(FAST_ORFS) place

fast-cts: $(FAST_HANDOVER)
	$(FAST_ORFS) cts

fast-grt: $(FAST_HANDOVER)
	$(FAST_ORFS) grt

fast-route: $(FAST_HANDOVER)
	$(FAST_ORFS) route

fast-finish: $(FAST_HANDOVER)
	$(FAST_ORFS) finish

#------------------------------------------------------------------------------
# Checks and views of the placed layout
#------------------------------------------------------------------------------
fast-flow-script:
	$(FAST_ORFS) flow-script FLOW_SCRIPT=$(FLOW_SCRIPT)

fast-ci-place: fast-global-place
	mkdir -p $(FAST_REPORTS)
	$(FAST_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/ci_checks.tcl \
	  > $(FAST_REPORTS)/ci_checks.log 2>&1; status=$$?; \
	  cat $(FAST_REPORTS)/ci_checks.log; exit $$status

fast-place-def: fast-place
	$(FAST_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/write_def.tcl

# The floorplan check reads one settings file, so the grade's settings are
# appended to release 1.0's, which they override.
fast-check-floorplan: fast-place-def
	mkdir -p $(dir $(FAST_CONFIG))
	cat $(FLOW_DIR)/config.mk $(FAST_FLOW_DIR)/config.mk > $(FAST_CONFIG)
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(FAST_RESULTS)/3_place.def \
	  --config $(FAST_CONFIG) --lef $(LAYOUT_LEFS)

fast-place-timing: fast-place
	mkdir -p $(FAST_REPORTS)
	$(FAST_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/placed_timing.tcl \
	  > $(FAST_REPORTS)/placed_timing.log 2>&1; status=$$?; \
	  cat $(FAST_REPORTS)/placed_timing.log; exit $$status

fast-place-congestion: fast-place
	mkdir -p $(FAST_REPORTS)
	$(FAST_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/placed_congestion.tcl \
	  > $(FAST_REPORTS)/placed_congestion.log 2>&1; status=$$?; \
	  grep -A30 "Final congestion report" $(FAST_REPORTS)/placed_congestion.log; exit $$status

fast-picture: fast-place-def
	DEF_FILE=$(FAST_RESULTS)/3_place.def LEF_FILES="$(LAYOUT_LEFS)" \
	  IMAGE_FILE=$(FAST_REPORTS)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_DIR)/picture.tcl
	convert $(FAST_REPORTS)/placed_full.png -resize 900x -colors 64 \
	  $(PROJECT_ROOT)/doc/fast_placed.png

fast-routed-picture:
	DEF_FILE=$(FAST_RESULTS)/6_final.def LEF_FILES="$(LAYOUT_LEFS)" SHOW_NETS=1 \
	  IMAGE_FILE=$(FAST_REPORTS)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_DIR)/picture.tcl
	convert $(FAST_REPORTS)/routed_full.png -resize 900x -colors 64 \
	  $(PROJECT_ROOT)/doc/fast_routed.png

fast-scan-check:
	$(FAST_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/scan_check.tcl SCAN_CHECK_STAGE=6_final

#------------------------------------------------------------------------------
# Layout to GDS
#------------------------------------------------------------------------------
# The chains are traced in the final layout.
fast-layout: fast-finish
	$(MAKE) fast-scan-check > $(FAST_LOGS)/fast_scan_check.log 2>&1; status=$$?; \
	  tail -3 $(FAST_LOGS)/fast_scan_check.log; exit $$status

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
