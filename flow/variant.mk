#==============================================================================
# variant.mk
# Stage, check and hand-off targets of a flow variant
#==============================================================================

# Included from flow/flow.mk. A variant's own make file defines NAME_ORFS,
# NAME_RESULTS, NAME_REPORTS, NAME_LOGS, NAME_HANDOVER, NAME_CONFIG,
# NAME_NETLIST, NAME_SDC, NAME_RUN, NAME_CHECK_VARS, NAME_HANDOFF_VARS and
# NAME_CHECKS, and then calls
#   $(eval $(call VARIANT_RULES,variant,NAME,settings folder variable))
# for targets named variant-floorplan, variant-layout, variant-checks and so
# on. Recipe text that the shell must see as $ is written $$$$ below.
define VARIANT_RULES

.PHONY: $(1)-floorplan $(1)-global-place $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish \
  $(1)-flow-script $(1)-ci-place $(1)-place-def $(1)-check-floorplan $(1)-place-timing \
  $(1)-place-congestion $(1)-picture $(1)-routed-picture $(1)-scan-check $(1)-layout \
  $(1)-whole-route $(1)-checks $(1)-handoff $(1)-handoff-update $(1)-handoff-check \
  $(1)-floorplan-check $(1)-early

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
$(1)-floorplan: $$($(2)_HANDOVER)
	$$($(2)_ORFS) floorplan

$(1)-global-place: $$($(2)_HANDOVER)
	$$($(2)_ORFS) $$($(2)_RESULTS)/3_3_place_gp.odb

$(1)-place: $$($(2)_HANDOVER)
	$$($(2)_ORFS) place

$(1)-cts: $$($(2)_HANDOVER)
	$$($(2)_ORFS) cts

$(1)-grt: $$($(2)_HANDOVER)
	$$($(2)_ORFS) grt

$(1)-route: $$($(2)_HANDOVER)
	$$($(2)_ORFS) route

$(1)-finish: $$($(2)_HANDOVER)
	$$($(2)_ORFS) finish

#------------------------------------------------------------------------------
# Checks and views
#------------------------------------------------------------------------------
$(1)-flow-script:
	$$($(2)_ORFS) flow-script FLOW_SCRIPT=$$(FLOW_SCRIPT)

$(1)-ci-place: $(1)-global-place
	mkdir -p $$($(2)_REPORTS)
	$$($(2)_ORFS) flow-script FLOW_SCRIPT=$$(FLOW_DIR)/ci_checks.tcl \
	  > $$($(2)_REPORTS)/ci_checks.log 2>&1; status=$$$$?; \
	  cat $$($(2)_REPORTS)/ci_checks.log; exit $$$$status

$(1)-place-def: $(1)-place
	$$($(2)_ORFS) flow-script FLOW_SCRIPT=$$(FLOW_DIR)/write_def.tcl

# The floorplan check reads one settings file, so the variant's settings are
# appended to release 1.0's, which they override.
$(1)-check-floorplan: $(1)-place-def
	mkdir -p $$(dir $$($(2)_CONFIG))
	cat $$(FLOW_DIR)/config.mk $$($(3))/config.mk > $$($(2)_CONFIG)
	$$(PYTHON) $$(PROJECT_ROOT)/scripts/check_floorplan.py --def $$($(2)_RESULTS)/3_place.def \
	  --config $$($(2)_CONFIG) --lef $$(LAYOUT_LEFS)

$(1)-place-timing: $(1)-place
	mkdir -p $$($(2)_REPORTS)
	$$($(2)_ORFS) flow-script FLOW_SCRIPT=$$(FLOW_DIR)/placed_timing.tcl \
	  > $$($(2)_REPORTS)/placed_timing.log 2>&1; status=$$$$?; \
	  cat $$($(2)_REPORTS)/placed_timing.log; exit $$$$status

$(1)-place-congestion: $(1)-place
	mkdir -p $$($(2)_REPORTS)
	$$($(2)_ORFS) flow-script FLOW_SCRIPT=$$(FLOW_DIR)/placed_congestion.tcl \
	  > $$($(2)_REPORTS)/placed_congestion.log 2>&1; status=$$$$?; \
	  grep -A30 "Final congestion report" $$($(2)_REPORTS)/placed_congestion.log; exit $$$$status

$(1)-picture: $(1)-place-def
	DEF_FILE=$$($(2)_RESULTS)/3_place.def LEF_FILES="$$(LAYOUT_LEFS)" \
	  IMAGE_FILE=$$($(2)_REPORTS)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $$(FLOW_DIR)/picture.tcl
	convert $$($(2)_REPORTS)/placed_full.png -resize 900x -colors 64 \
	  $$(PROJECT_ROOT)/doc/$(1)_placed.png

$(1)-routed-picture:
	DEF_FILE=$$($(2)_RESULTS)/6_final.def LEF_FILES="$$(LAYOUT_LEFS)" SHOW_NETS=1 \
	  IMAGE_FILE=$$($(2)_REPORTS)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $$(FLOW_DIR)/picture.tcl
	convert $$($(2)_REPORTS)/routed_full.png -resize 900x -colors 64 \
	  $$(PROJECT_ROOT)/doc/$(1)_routed.png

$(1)-scan-check:
	$$($(2)_ORFS) flow-script FLOW_SCRIPT=$$(FLOW_DIR)/scan_check.tcl SCAN_CHECK_STAGE=6_final

#------------------------------------------------------------------------------
# Layout to GDS
#------------------------------------------------------------------------------
# The chains are traced in the final layout.
$(1)-layout: $(1)-finish
	$$(MAKE) $(1)-scan-check > $$($(2)_LOGS)/$(1)_scan_check.log 2>&1; status=$$$$?; \
	  tail -3 $$($(2)_LOGS)/$(1)_scan_check.log; exit $$$$status

# The final layout routed globally again with every signal wire taken out,
# by the ECO's script. Passes when that route ends with no overflow.
$(1)-whole-route:
	mkdir -p $$($(2)_REPORTS)
	$$($(2)_ORFS) flow-script FLOW_SCRIPT=$$(ECO1_LAYOUT_DIR)/whole_route.tcl \
	  WHOLE_ROUTE_DB=$$($(2)_RESULTS)/6_final.odb WHOLE_ROUTE_REPORT=$$($(2)_REPORTS)/whole_route.rpt \
	  > $$($(2)_REPORTS)/whole_route.log 2>&1; status=$$$$?; \
	  overflow=$$$$(sed -n '/GRT-0096/,/^Total/p' $$($(2)_REPORTS)/whole_route.log | awk '$$$$1 == "Total" {print $$$$NF}'); \
	  if [ $$$$status -eq 0 ] && [ "$$$$overflow" = 0 ]; then echo "WHOLE ROUTE PASS $(1): no overflow"; \
	  else echo "WHOLE ROUTE FAIL $(1): overflow '$$$$overflow'"; exit 1; fi

#------------------------------------------------------------------------------
# Own checks and hand-off views
#------------------------------------------------------------------------------
# With FLOW_RESULTS pointing at the variant's results, release 1.0's rules
# would remake its database with release 1.0's netlist and settings. The
# sub-makes below take the database as it is, so the layout is made first,
# and views older than the database are thrown away.
$(2)_KEEP        = -o $$($(2)_RESULTS)/6_final.odb -o $$($(2)_RESULTS)/1_2_yosys.v \
  FLOW_NETLIST=$$($(2)_NETLIST) FLOW_SDC=$$($(2)_SDC)
$(2)_FRESH_VIEWS = if [ $$(PROJECT_ROOT)/build/handoff_$(1)/raw/leery_cata.lef -ot $$($(2)_RESULTS)/6_final.odb ]; \
  then rm -rf $$(PROJECT_ROOT)/build/handoff_$(1)/raw; fi

$(1)-checks: $(1)-finish
	$$(MAKE) -k $$($(2)_KEEP) $$($(2)_CHECKS) $$($(2)_CHECK_VARS)

$(1)-handoff: $(1)-finish
	$$($(2)_FRESH_VIEWS)
	$$(MAKE) $$($(2)_KEEP) handoff $$($(2)_CHECK_VARS) $$($(2)_HANDOFF_VARS)

$(1)-handoff-update: $(1)-finish
	$$($(2)_FRESH_VIEWS)
	$$(MAKE) $$($(2)_KEEP) handoff-update $$($(2)_CHECK_VARS) $$($(2)_HANDOFF_VARS)

# The check's report goes to runs/excerpts/VARIANT/handoff_check.txt, pass
# or fail.
$(1)-handoff-check:
	mkdir -p runs/excerpts/$(1)
	rm -f build/handoff_$(1)/check/report.txt
	$$(MAKE) $$($(2)_KEEP) handoff-check $$($(2)_CHECK_VARS) $$($(2)_HANDOFF_VARS); status=$$$$?; \
	  { echo "Written by make $(1)-handoff-check (scripts/check_abstract.py compare) on the views of flow run $$($(2)_RUN)"; \
	    cat build/handoff_$(1)/check/report.txt; } > runs/excerpts/$(1)/handoff_check.txt || status=1; \
	  exit $$$$status

# Outline, utilization, macros, regions, pins, layers and scan of the placed
# layout, with its excerpt
$(1)-floorplan-check:
	mkdir -p runs/excerpts/$(1) build/$(1)
	$$(MAKE) $(1)-check-floorplan > build/$(1)/floorplan_check.log 2>&1; status=$$$$?; \
	  { echo "Written by scripts/check_floorplan.py on the placed $(1) layout (make $(1)-check-floorplan)"; \
	    grep -E '^(Die|Scan|MISS|FLOORPLAN)' build/$(1)/floorplan_check.log; } \
	  | tee runs/excerpts/$(1)/floorplan_check.txt; exit $$$$status

# Early sign-off of the constraints and taps on the placed DEF
$(1)-early: $(1)-place-def
	signoff run signoff/leery_cata_$(1).toml --early $$($(2)_RESULTS)/3_place.def --out build/$(1)/early

endef
