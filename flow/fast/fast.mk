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

# The final layout routed globally again with every signal wire taken out,
# by the ECO's script. Passes when that route ends with no overflow.
fast-whole-route:
	mkdir -p $(FAST_REPORTS)
	$(FAST_ORFS) flow-script FLOW_SCRIPT=$(ECO1_LAYOUT_DIR)/whole_route.tcl \
	  WHOLE_ROUTE_DB=$(FAST_RESULTS)/6_final.odb WHOLE_ROUTE_REPORT=$(FAST_REPORTS)/whole_route.rpt \
	  > $(FAST_REPORTS)/whole_route.log 2>&1; status=$$?; \
	  overflow=$$(sed -n '/GRT-0096/,/^Total/p' $(FAST_REPORTS)/whole_route.log | awk '$$1 == "Total" {print $$NF}'); \
	  if [ $$status -eq 0 ] && [ "$$overflow" = 0 ]; then echo "WHOLE ROUTE PASS fast: no overflow"; \
	  else echo "WHOLE ROUTE FAIL fast: overflow '$$overflow'"; exit 1; fi

#------------------------------------------------------------------------------
# Checks, hand-off views and sign-off of release 3.0
#------------------------------------------------------------------------------
# The project's checks run on the fast variant with these settings and write
# their excerpts in runs/excerpts/fast.
FAST_RUN            ?= F4
FAST_SIGNOFF_RUN    ?= S30
FAST_CHECK_VARS      = FLOW_RESULTS=$(FAST_RESULTS) CHECKS_DIR=build/fast/checks \
  EXCERPTS=runs/excerpts/fast SYNTH_NETLIST=$(FAST_NETLIST) RTL_DIR=$(FAST_SRC)/rtl CHECKS_SDC=$(FAST_SDC)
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

# With FLOW_RESULTS pointing at the fast results, release 1.0's rules would
# remake the database with release 1.0's netlist and settings. The sub-makes
# below take the database as it is, so the layout is made first, and views
# older than the database are thrown away.
FAST_KEEP            = -o $(FAST_RESULTS)/6_final.odb -o $(FAST_RESULTS)/1_2_yosys.v \
  FLOW_NETLIST=$(FAST_NETLIST) FLOW_SDC=$(FAST_SDC)
FAST_FRESH_VIEWS     = if [ $(PROJECT_ROOT)/build/handoff_fast/raw/leery_cata.lef -ot $(FAST_RESULTS)/6_final.odb ]; \
  then rm -rf $(PROJECT_ROOT)/build/handoff_fast/raw; fi

.PHONY: fast-whole-route fast-checks fast-handoff fast-handoff-update fast-handoff-check \
  fast-floorplan-check signoff-fast fast-early fast-ci

fast-checks: fast-finish
	$(MAKE) -k $(FAST_KEEP) $(FAST_CHECKS) $(FAST_CHECK_VARS)

fast-handoff: fast-finish
	$(FAST_FRESH_VIEWS)
	$(MAKE) $(FAST_KEEP) handoff $(FAST_CHECK_VARS) $(FAST_HANDOFF_VARS)

fast-handoff-update: fast-finish
	$(FAST_FRESH_VIEWS)
	$(MAKE) $(FAST_KEEP) handoff-update $(FAST_CHECK_VARS) $(FAST_HANDOFF_VARS)

# The check's report goes to runs/excerpts/fast/handoff_check.txt, pass or
# fail.
fast-handoff-check:
	mkdir -p runs/excerpts/fast
	rm -f build/handoff_fast/check/report.txt
	$(MAKE) $(FAST_KEEP) handoff-check $(FAST_CHECK_VARS) $(FAST_HANDOFF_VARS); status=$$?; \
	  { echo "Written by make fast-handoff-check (scripts/check_abstract.py compare) on the views of flow run $(FAST_RUN)"; \
	    cat build/handoff_fast/check/report.txt; } > runs/excerpts/fast/handoff_check.txt || status=1; \
	  exit $$status

# Outline, utilization, macros, regions, pins, layers and scan of the placed
# layout, with its excerpt
fast-floorplan-check:
	mkdir -p runs/excerpts/fast build/fast
	$(MAKE) fast-check-floorplan > build/fast/floorplan_check.log 2>&1; status=$$?; \
	  { echo "Written by scripts/check_floorplan.py on the placed fast layout (make fast-check-floorplan)"; \
	    grep -E '^(Die|Scan|MISS|FLOORPLAN)' build/fast/floorplan_check.log; } \
	  | tee runs/excerpts/fast/floorplan_check.txt; exit $$status

# Every step runs, and the target fails if any of them failed. The final
# netlist is proved equal to the patched RTL in one step, as release 2.0's
# is.
signoff-fast: fast-layout
	status=0; \
	$(MAKE) fast-src || status=1; \
	$(MAKE) fast-floorplan-check || status=1; \
	$(MAKE) fast-handoff || status=1; \
	$(MAKE) fast-handoff-check || status=1; \
	$(PYTHON) scripts/vt_share.py $(FAST_RESULTS)/6_final.def || status=1; \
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
fast-early: fast-place-def
	signoff run signoff/leery_cata_fast.toml --early $(FAST_RESULTS)/3_place.def --out build/fast/early

fast-ci: fast-ci-place fast-check-floorplan fast-early
