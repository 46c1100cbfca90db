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
COMPACT_NETLIST  =  $(ECO1_NETLIST)
COMPACT_CONFIG   =  $(PROJECT_ROOT)/build/compact/config.mk

COMPACT_ORFS     =  $(ORFS) -f $(COMPACT_DIR)/stages.mk FLOW_VARIANT=compact \
  DESIGN_CONFIG=$(COMPACT_DIR)/config.mk SYNTH_NETLIST_FILES=$(COMPACT_NETLIST) \
  -o $(COMPACT_RESULTS)/1_2_yosys.v -o $(COMPACT_RESULTS)/1_2_yosys.sdc

.PHONY: compact-floorplan compact-global-place compact-place compact-cts compact-grt compact-route \
  compact-finish compact-place-def compact-check-floorplan compact-place-congestion compact-place-timing \
  compact-picture compact-routed-picture compact-ci-place compact-scan-check compact-flow-script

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
# Stages
#------------------------------------------------------------------------------
compact-floorplan: $(COMPACT_HANDOVER)
	$(COMPACT_ORFS) floorplan

compact-global-place: $(COMPACT_HANDOVER)
	$(COMPACT_ORFS) $(COMPACT_RESULTS)/3_3_place_gp.odb

compact-place: $(COMPACT_HANDOVER)
	$(COMPACT_ORFS) place

compact-cts: $(COMPACT_HANDOVER)
	$(COMPACT_ORFS) cts

compact-grt: $(COMPACT_HANDOVER)
	$(COMPACT_ORFS) grt

compact-route: $(COMPACT_HANDOVER)
	$(COMPACT_ORFS) route

compact-finish: $(COMPACT_HANDOVER)
	$(COMPACT_ORFS) finish

#------------------------------------------------------------------------------
# Checks and views
#------------------------------------------------------------------------------
compact-flow-script:
	$(COMPACT_ORFS) flow-script FLOW_SCRIPT=$(FLOW_SCRIPT)

compact-ci-place: compact-global-place
	mkdir -p $(COMPACT_REPORTS)
	$(COMPACT_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/ci_checks.tcl \
	  > $(COMPACT_REPORTS)/ci_checks.log 2>&1; status=$$?; \
	  cat $(COMPACT_REPORTS)/ci_checks.log; exit $$status

compact-place-def: compact-place
	$(COMPACT_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/write_def.tcl

# The floorplan check reads one settings file, so the compact settings are
# appended to release 1.0's, which they override.
compact-check-floorplan: compact-place-def
	mkdir -p $(dir $(COMPACT_CONFIG))
	cat $(FLOW_DIR)/config.mk $(COMPACT_DIR)/config.mk > $(COMPACT_CONFIG)
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(COMPACT_RESULTS)/3_place.def \
	  --config $(COMPACT_CONFIG) --lef $(LAYOUT_LEFS)

compact-place-timing: compact-place
	mkdir -p $(COMPACT_REPORTS)
	$(COMPACT_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/placed_timing.tcl \
	  > $(COMPACT_REPORTS)/placed_timing.log 2>&1; status=$$?; \
	  cat $(COMPACT_REPORTS)/placed_timing.log; exit $$status

compact-place-congestion: compact-place
	mkdir -p $(COMPACT_REPORTS)
	$(COMPACT_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/placed_congestion.tcl \
	  > $(COMPACT_REPORTS)/placed_congestion.log 2>&1; status=$$?; \
	  grep -A30 "Final congestion report" $(COMPACT_REPORTS)/placed_congestion.log; exit $$status

compact-picture: compact-place-def
	DEF_FILE=$(COMPACT_RESULTS)/3_place.def LEF_FILES="$(LAYOUT_LEFS)" \
	  IMAGE_FILE=$(COMPACT_REPORTS)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_DIR)/picture.tcl
	convert $(COMPACT_REPORTS)/placed_full.png -resize 900x -colors 64 \
	  $(PROJECT_ROOT)/doc/compact_placed.png

compact-routed-picture:
	DEF_FILE=$(COMPACT_RESULTS)/6_final.def LEF_FILES="$(LAYOUT_LEFS)" SHOW_NETS=1 \
	  IMAGE_FILE=$(COMPACT_REPORTS)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_DIR)/picture.tcl
	convert $(COMPACT_REPORTS)/routed_full.png -resize 900x -colors 64 \
	  $(PROJECT_ROOT)/doc/compact_routed.png

compact-scan-check:
	$(COMPACT_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/scan_check.tcl SCAN_CHECK_STAGE=6_final

#------------------------------------------------------------------------------
# Layout to GDS
#------------------------------------------------------------------------------
# The chains are traced in the final layout, and the placed and routed
# pictures are drawn.
compact-layout: compact-finish
	$(MAKE) compact-scan-check > $(COMPACT_LOGS)/compact_scan_check.log 2>&1; status=$$?; \
	  tail -3 $(COMPACT_LOGS)/compact_scan_check.log; exit $$status

# The final layout routed globally again with every signal wire taken out,
# by the ECO's script. Passes when that route ends with no overflow.
compact-whole-route:
	mkdir -p $(COMPACT_REPORTS)
	$(COMPACT_ORFS) flow-script FLOW_SCRIPT=$(ECO1_LAYOUT_DIR)/whole_route.tcl \
	  WHOLE_ROUTE_DB=$(COMPACT_RESULTS)/6_final.odb WHOLE_ROUTE_REPORT=$(COMPACT_REPORTS)/whole_route.rpt \
	  > $(COMPACT_REPORTS)/whole_route.log 2>&1; status=$$?; \
	  overflow=$$(sed -n '/GRT-0096/,/^Total/p' $(COMPACT_REPORTS)/whole_route.log | awk '$$1 == "Total" {print $$NF}'); \
	  if [ $$status -eq 0 ] && [ "$$overflow" = 0 ]; then echo "WHOLE ROUTE PASS compact: no overflow"; \
	  else echo "WHOLE ROUTE FAIL compact: overflow '$$overflow'"; exit 1; fi

#------------------------------------------------------------------------------
# Checks, hand-off views and sign-off of release 2.0
#------------------------------------------------------------------------------
# The project's checks run on the compact variant with these settings and
# write their excerpts in runs/excerpts/compact.
COMPACT_RUN         ?= C43
COMPACT_SIGNOFF_RUN ?= S24
COMPACT_CHECK_VARS   = FLOW_RESULTS=$(COMPACT_RESULTS) CHECKS_DIR=build/compact/checks \
  EXCERPTS=runs/excerpts/compact SYNTH_NETLIST=$(COMPACT_NETLIST) RTL_DIR=$(ECO1_SRC)/rtl
COMPACT_HANDOFF_VARS = FLOW_VARIANT=compact HANDOFF_DIR=$(PROJECT_ROOT)/build/handoff_compact \
  HANDOFF_COMMIT=$(PROJECT_ROOT)/handoff_compact HANDOFF_RUN=$(COMPACT_RUN) \
  HANDOFF_SIGNOFF=$(PROJECT_ROOT)/runs/excerpts/compact/signoff_power.json \
  HANDOFF_SIGNOFF_RUN=$(COMPACT_SIGNOFF_RUN) \
  HANDOFF_CONSTRAINTS_SCRIPT=handoff_constraints_netlist.tcl HANDOFF_CONSTRAINTS_EXE=$(OPENROAD) \
  HANDOFF_CONSTRAINTS_NEEDS=$(PROJECT_ROOT)/build/handoff_compact/raw/leery_cata.v \
  HANDOFF_MODEL_FREE_scan=scan_en
COMPACT_CHECKS       = bus-report clock-report scan-shift xcheck gating-report hold-report

# With FLOW_RESULTS pointing at the compact results, release 1.0's rules
# would remake the compact database with release 1.0's netlist and
# settings. The sub-makes below take the database as it is, so the layout
# is made first, and views older than the database are thrown away.
COMPACT_KEEP         = -o $(COMPACT_RESULTS)/6_final.odb -o $(COMPACT_RESULTS)/1_2_yosys.v \
  FLOW_NETLIST=$(COMPACT_NETLIST)
COMPACT_FRESH_VIEWS  = if [ $(PROJECT_ROOT)/build/handoff_compact/raw/leery_cata.lef -ot $(COMPACT_RESULTS)/6_final.odb ]; \
  then rm -rf $(PROJECT_ROOT)/build/handoff_compact/raw; fi

.PHONY: compact-whole-route compact-layout compact-checks compact-handoff compact-handoff-update compact-handoff-check \
  compact-floorplan-check signoff-compact

compact-checks: compact-finish
	$(MAKE) -k $(COMPACT_KEEP) $(COMPACT_CHECKS) $(COMPACT_CHECK_VARS)

compact-handoff: compact-finish
	$(COMPACT_FRESH_VIEWS)
	$(MAKE) $(COMPACT_KEEP) handoff $(COMPACT_CHECK_VARS) $(COMPACT_HANDOFF_VARS)

compact-handoff-update: compact-finish
	$(COMPACT_FRESH_VIEWS)
	$(MAKE) $(COMPACT_KEEP) handoff-update $(COMPACT_CHECK_VARS) $(COMPACT_HANDOFF_VARS)

# The check's report goes to runs/excerpts/compact/handoff_check.txt, pass
# or fail.
compact-handoff-check:
	mkdir -p runs/excerpts/compact
	rm -f build/handoff_compact/check/report.txt
	$(MAKE) $(COMPACT_KEEP) handoff-check $(COMPACT_CHECK_VARS) $(COMPACT_HANDOFF_VARS); status=$$?; \
	  { echo "Written by make compact-handoff-check (scripts/check_abstract.py compare) on the views of flow run $(COMPACT_RUN)"; \
	    cat build/handoff_compact/check/report.txt; } > runs/excerpts/compact/handoff_check.txt || status=1; \
	  exit $$status

# Outline, utilization, macros, regions, pins, layers and scan of the
# placed compact layout, with its excerpt
compact-floorplan-check:
	mkdir -p runs/excerpts/compact build/compact
	$(MAKE) compact-check-floorplan > build/compact/floorplan_check.log 2>&1; status=$$?; \
	  { echo "Written by scripts/check_floorplan.py on the placed compact layout (make compact-check-floorplan)"; \
	    grep -E '^(Die|Scan|MISS|FLOORPLAN)' build/compact/floorplan_check.log; } \
	  | tee runs/excerpts/compact/floorplan_check.txt; exit $$status

# Every step runs, and the target fails if any of them failed. The final
# netlist is proved equal to the patched RTL in one step, as release 1.0's
# is to its RTL. The whole global route is an open item of signoff/pending.
signoff-compact: compact-layout
	status=0; \
	$(MAKE) compact-floorplan-check || status=1; \
	$(MAKE) compact-handoff || status=1; \
	$(MAKE) compact-handoff-check || status=1; \
	$(PYTHON) scripts/vt_share.py $(COMPACT_RESULTS)/6_final.def || status=1; \
	RTL_LIST=$(ECO1_SRC)/files.f SYNTH_OUT=$(ECO1_SYNTH) \
	  $(call EQUIV_RUN,$(COMPACT_RESULTS)/6_final.v,build/compact/eq/final,scan) || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) compact-whole-route || status=1; \
	signoff run signoff/leery_cata_compact.toml $(SIGNOFF_FLAGS) --out build/signoff_compact || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
# Placement with the floorplan checks, the early sign-off run on the placed
# DEF, and the floorplan check seen failing on release 1.0's outline
.PHONY: compact-early compact-floorplan-bad compact-ci

compact-early: compact-place-def
	signoff run signoff/leery_cata_compact.toml --early $(COMPACT_RESULTS)/3_place.def --out build/compact/early

compact-floorplan-bad: place-def
	bash tests/check_floorplan_compact_bad.sh $(FLOW_RESULTS)/3_place.def

compact-ci: compact-ci-place compact-check-floorplan compact-early compact-floorplan-bad
