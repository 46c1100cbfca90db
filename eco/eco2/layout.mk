#==============================================================================
# layout.mk
# Flow variants of ECO 2 on the routed layouts of releases 1.1 and 2.0
#==============================================================================

# Included from the Makefile after flow/compact/compact.mk. Each start is a
# layout of release 1.1's netlist before ECO 2: flow run E2 (ECO 1 on release
# 1.0) for release 1.1 and the compact variant for release 2.0. The ECO runs
# ECO 1's layout scripts on it, with the start's own settings. ECO 3 takes
# the same rules (eco/eco3/layout.mk).
ECO2_LAYOUT_DIR := $(ECO1_LAYOUT_DIR)
ECO2_MAX_CHAIN  := $(shell sed -n 's/^export SCAN_MAX_LENGTH *= *//p' $(FLOW_DIR)/config.mk)

# The start of release 2.0 is made by the compact variant's own flow
$(COMPACT_RESULTS)/6_final.odb: $(COMPACT_HANDOVER)
	$(COMPACT_ORFS) finish

# $(call ECO_RULES,variant,start folder,start reports,flow command,release,picture,start run,
#   netlist before the ECO,netlist after it,name prefix,ECO name,ECO folder)
# Rules of a variant: layout, checks of the layout, summary, picture, whole
# global route of start and ECO layouts, and frozen table (ECO
# folder/frozen_<variant>.toml).
define ECO_RULES
$(1)_RESULTS = $$(FLOW_WORK)/results/asap7/leery_cata/$(1)
$(1)_REPORTS = $$(FLOW_WORK)/reports/asap7/leery_cata/$(1)
$(1)_LOGS    = $$(FLOW_WORK)/logs/asap7/leery_cata/$(1)
$(1)_OBJECTS = $$(FLOW_WORK)/objects/asap7/leery_cata/$(1)
$(1)_START   = $(2)/6_final
$(1)_ORFS    = $(4) FLOW_VARIANT=$(1) \
  ECO1_START_DB=$$($(1)_START).odb ECO1_START_SDC=$$($(1)_START).sdc ECO1_START_SPEF=$$($(1)_START).spef \
  ECO1_START_CHAINS=$(2)/scan_chains.tsv ECO1_START_NETLIST=$$($(1)_OBJECTS)/start.v \
  ECO1_EDITS=$$($(1)_OBJECTS)/edits.tcl ECO1_TOUCHED=$$($(1)_OBJECTS)/touched_nets.txt \
  ECO1_NEW_CELLS=$$($(1)_OBJECTS)/new_cells.txt ECO1_FLOW_DIR=$$(FLOW_DIR) \
  ECO1_FLOW_SDC=$$(FLOW_SDC) ECO1_HOLD_SDC=
$(1)_SESSION = mkdir -p $$($(1)_RESULTS) $$($(1)_REPORTS) $$($(1)_LOGS) $$($(1)_OBJECTS) && \
  $$($(1)_ORFS) flow-script FLOW_SCRIPT=$$(ECO2_LAYOUT_DIR)/$$(1) > $$($(1)_LOGS)/$$(2) 2>&1 \
  || { tail -30 $$($(1)_LOGS)/$$(2); exit 1; }
$(1)_DIFF    = $$(PYTHON) $$(ECO2_LAYOUT_DIR)/netlist_diff.py --liberty $$(ECO1_LIBERTY) \
  --lef $$(ECO1_MACRO_LEFS) --released $(8) --patched $(9) --name-prefix $(10)
$(1)_FROZEN  = --start build/flow/results/asap7/leery_cata/$(notdir $(2))/6_final.def \
  --start-path $$($(1)_START).def --final $$($(1)_RESULTS)/6_final.def --release $(5) \
  --change "$(11) on flow run $(7)" --target $(1)-frozen

.PHONY: $(1)-layout $(1)-scan-check $(1)-netlist-check $(1)-picture $(1)-whole-route \
  $(1)-frozen $(1)-frozen-check

$$($(1)_OBJECTS)/start.v: $$($(1)_START).odb $$(ECO2_LAYOUT_DIR)/eco_netlist.tcl
	$$(call $(1)_SESSION,eco_netlist.tcl,$(1)_0_start.log)

$$($(1)_OBJECTS)/edits.tcl: $$($(1)_OBJECTS)/start.v $(8) $(9) \
  $$(ECO2_LAYOUT_DIR)/netlist_diff.py
	$$($(1)_DIFF) --layout $$($(1)_OBJECTS)/start.v --edits $$@ \
	  --report $$($(1)_REPORTS)/$(1)_diff.txt --proof $$($(1)_OBJECTS)/patch_proof

$$($(1)_RESULTS)/eco1_1_edit.odb: $$($(1)_OBJECTS)/edits.tcl $$(ECO2_LAYOUT_DIR)/eco_edit.tcl \
  $$(ECO2_LAYOUT_DIR)/eco_procs.tcl $(2)/scan_chains.tsv
	$$(call $(1)_SESSION,eco_edit.tcl,$(1)_1_edit.log)

$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_RESULTS)/eco1_1_edit.odb $$(ECO2_LAYOUT_DIR)/eco_route.tcl $$(FLOW_SDC)
	$$(call $(1)_SESSION,eco_route.tcl,$(1)_2_route.log)

# The flow's own final report and GDS merge, on the variant's folders
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/6_1_fill.odb $$(FLOW_DIR)/final_report.tcl
	$$($(1)_ORFS) do-6_report
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc
	grep -q 'check_placement: no faults' $$($(1)_LOGS)/6_report.log

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_ORFS) do-gds

# The chains traced in the final layout against the variant's chain list
$(1)-scan-check: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_ORFS) flow-script FLOW_SCRIPT=$$(FLOW_DIR)/scan_check.tcl SCAN_CHECK_STAGE=6_final \
	  > $$($(1)_LOGS)/$(1)_scan_check.log 2>&1; status=$$$$?; \
	  tail -3 $$($(1)_LOGS)/$(1)_scan_check.log; exit $$$$status

# Every endpoint of the final netlist proved against the patched netlist
$(1)-netlist-check: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_DIFF) --check --layout $$($(1)_RESULTS)/6_final.v \
	  --report $$($(1)_REPORTS)/$(1)_netlist_check.txt --proof $$($(1)_OBJECTS)/check_proof

$(1)-picture: $$($(1)_RESULTS)/6_final.odb
	$$(PYTHON) $$(ECO2_LAYOUT_DIR)/eco_picture.py --start-def $$($(1)_START).def \
	  --final-def $$($(1)_RESULTS)/6_final.def --lef $$(filter-out %tech_1x_201209.lef,$$(LAYOUT_LEFS)) \
	  --out $$($(1)_REPORTS)/$(1)_changed.png
	cp $$($(1)_REPORTS)/$(1)_changed.png $$(PROJECT_ROOT)/doc/$(6)

$(1)-layout: $$($(1)_RESULTS)/6_final.gds $(1)-scan-check $(1)-netlist-check $(1)-picture
	$$(PYTHON) $$(ECO2_LAYOUT_DIR)/eco_summary.py --start-netlist $$($(1)_OBJECTS)/start.v \
	  --start-def $$($(1)_START).def --final-def $$($(1)_RESULTS)/6_final.def \
	  --final-netlist $$($(1)_RESULTS)/6_final.v --diff $$($(1)_REPORTS)/$(1)_diff.txt \
	  --check $$($(1)_REPORTS)/$(1)_netlist_check.txt --logs $$($(1)_LOGS) \
	  --start-reports $(3) --reports $$($(1)_REPORTS) \
	  --chains $$($(1)_RESULTS)/scan_chains.tsv --max-chain $$(ECO2_MAX_CHAIN) \
	  --picture $$($(1)_REPORTS)/$(1)_changed.png --out $$($(1)_REPORTS)/$(1)_summary.txt \
	  --title "Flow variant $(1), $(11) on flow run $(7) (release $(5))" --log-prefix $(1)

# Passes when the final congestion report of the ECO layout ends with no
# overflow. The start is routed the same way for comparison and is judged by
# its own target.
$(1)-whole-route: $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$($(1)_REPORTS)/whole_route
	status=0; \
	for layout in $$($(1)_START) $$($(1)_RESULTS)/6_final; do \
	  name=$$$$(basename $$$$(dirname $$$$layout)); \
	  $(4) flow-script FLOW_SCRIPT=$$(ECO2_LAYOUT_DIR)/whole_route.tcl WHOLE_ROUTE_DB=$$$$layout.odb \
	    WHOLE_ROUTE_REPORT=$$($(1)_REPORTS)/whole_route/$$$$name.rpt \
	    > $$($(1)_REPORTS)/whole_route/$$$$name.log 2>&1 || status=1; \
	  overflow=$$$$(sed -n '/GRT-0096/,/^Total/p' $$($(1)_REPORTS)/whole_route/$$$$name.log \
	    | awk '$$$$1 == "Total" {print $$$$NF}'); \
	  if [ "$$$$layout" = "$$($(1)_START)" ]; then \
	    echo "WHOLE ROUTE START $$$$name: overflow '$$$$overflow', not judged here"; \
	    [ -n "$$$$overflow" ] || status=1; \
	  elif [ "$$$$overflow" = 0 ]; then echo "WHOLE ROUTE PASS $$$$name: no overflow"; \
	  else echo "WHOLE ROUTE FAIL $$$$name: overflow '$$$$overflow'"; status=1; fi; \
	done; exit $$$$status

# The frozen table lists the start cells that the ECO removes. The first
# target renews the committed file, the second fails if a rebuilt layout
# removes other cells.
$(1)-frozen:
	$$(PYTHON) $$(ECO1_DIR)/frozen_except.py $$($(1)_FROZEN) --out $(12)/frozen_$(1).toml

$(1)-frozen-check:
	mkdir -p build/$(notdir $(12))
	$$(PYTHON) $$(ECO1_DIR)/frozen_except.py $$($(1)_FROZEN) --out build/$(notdir $(12))/frozen_$(1).toml
	diff $(12)/frozen_$(1).toml build/$(notdir $(12))/frozen_$(1).toml
endef

$(eval $(call ECO_RULES,eco2_1v1,$(ECO1_LAYOUT_RESULTS),$(ECO1_LAYOUT_REPORTS),$(ORFS),1.1,eco2_1v1_changed.png,E2,\
  $(ECO2_PRE_NETLIST),$(ECO3_PRE_NETLIST),eco2_,ECO 2,eco/eco2))

# The compact variant's flow, for ECO 2's and ECO 3's layouts of release 2.0
ECO_COMPACT_ORFS = $(ORFS) -f $(COMPACT_DIR)/stages.mk DESIGN_CONFIG=$(COMPACT_DIR)/config.mk \
  SYNTH_NETLIST_FILES=$(COMPACT_NETLIST)

$(eval $(call ECO_RULES,eco2_2v0,$(COMPACT_RESULTS),$(COMPACT_REPORTS),$(ECO_COMPACT_ORFS),2.0,eco2_2v0_changed.png,C43,\
  $(ECO2_PRE_NETLIST),$(ECO3_PRE_NETLIST),eco2_,ECO 2,eco/eco2))
