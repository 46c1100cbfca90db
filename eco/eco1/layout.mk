#==============================================================================
# layout.mk
# Flow variant eco1 on the routed layout of release 1.0
#==============================================================================

# Included from the Makefile after flow/flow.mk and tools/eco1.mk.
ECO1_LAYOUT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/layout

ECO1_BUILD          ?= $(PROJECT_ROOT)/build/eco1
ECO1_SOURCE         =  $(ECO1_BUILD)/src
ECO1_SYNTH_OUT      =  $(ECO1_BUILD)/synth
ECO1_NETLIST        =  $(ECO1_SYNTH_OUT)/leery_cata.v
ECO1_HOLD_SDC       ?= $(PROJECT_ROOT)/eco/eco1/hold.sdc

ECO1_LAYOUT_RESULTS =  $(FLOW_WORK)/results/asap7/leery_cata/eco1
ECO1_LAYOUT_REPORTS =  $(FLOW_WORK)/reports/asap7/leery_cata/eco1
ECO1_LAYOUT_LOGS    =  $(FLOW_WORK)/logs/asap7/leery_cata/eco1
ECO1_LAYOUT_OBJECTS =  $(FLOW_WORK)/objects/asap7/leery_cata/eco1
ECO1_BASE_RESULTS   =  $(FLOW_WORK)/results/asap7/leery_cata/base
ECO1_START          =  $(ECO1_BASE_RESULTS)/6_final
ECO1_MAX_CHAIN      := $(shell sed -n 's/^export SCAN_MAX_LENGTH *= *//p' $(FLOW_DIR)/config.mk)

# Liberty of every cell that synthesis and repair may use, for the netlist
# comparison
ECO1_LIBERTY        =  $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ECO1_MACRO_LEFS     =  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

ECO1_ORFS           =  $(ORFS) FLOW_VARIANT=eco1 \
  ECO1_START_DB=$(ECO1_START).odb ECO1_START_SDC=$(ECO1_START).sdc ECO1_START_SPEF=$(ECO1_START).spef \
  ECO1_START_CHAINS=$(ECO1_BASE_RESULTS)/scan_chains.tsv ECO1_START_NETLIST=$(ECO1_LAYOUT_OBJECTS)/start.v \
  ECO1_EDITS=$(ECO1_LAYOUT_OBJECTS)/edits.tcl ECO1_TOUCHED=$(ECO1_LAYOUT_OBJECTS)/touched_nets.txt \
  ECO1_NEW_CELLS=$(ECO1_LAYOUT_OBJECTS)/new_cells.txt ECO1_FLOW_DIR=$(FLOW_DIR) \
  ECO1_FLOW_SDC=$(FLOW_SDC) ECO1_HOLD_SDC=$(wildcard $(ECO1_HOLD_SDC))

# $(call ECO1_SESSION,script,log): one flow session with its log kept
ECO1_SESSION        =  mkdir -p $(ECO1_LAYOUT_RESULTS) $(ECO1_LAYOUT_REPORTS) $(ECO1_LAYOUT_LOGS) $(ECO1_LAYOUT_OBJECTS) && \
  $(ECO1_ORFS) flow-script FLOW_SCRIPT=$(ECO1_LAYOUT_DIR)/$(1) > $(ECO1_LAYOUT_LOGS)/$(2) 2>&1 \
  || { tail -30 $(ECO1_LAYOUT_LOGS)/$(2); exit 1; }

.PHONY: eco1-synth eco1-diff eco1-layout eco1-scan-check eco1-netlist-check eco1-picture eco1-whole-route

#------------------------------------------------------------------------------
# Patched netlist
#------------------------------------------------------------------------------
eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): eco/eco1/rtl.patch eco/eco2/rtl.patch eco/eco3/rtl.patch $(RTL_FILES) rtl/files.f tools/synth.tcl $(FLOW_SDC)
	$(MAKE) --no-print-directory -f eco/eco1/eco1.mk eco1-src ECO1_SRC=$(ECO1_SOURCE)
	mkdir -p $(ECO1_SYNTH_OUT)
	$(call ECO1_SYNTH_RUN,$(ECO1_SYNTH_OUT),$(ECO1_SOURCE)/files.f) > $(ECO1_SYNTH_OUT)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_SYNTH_OUT)/synth.log; exit 1; }
	grep -h 'FLOW-04[02]' $(ECO1_SYNTH_OUT)/synth.log

#------------------------------------------------------------------------------
# Start netlist and patch
#------------------------------------------------------------------------------
# The start's own paths, so that a sub-make with FLOW_RESULTS set to a later
# layout for its checks leaves release 1.0's layout alone
$(ECO1_START).odb: $(ECO1_BASE_RESULTS)/1_2_yosys.v $(ECO1_BASE_RESULTS)/1_2_yosys.sdc
	$(ORFS) finish

$(ECO1_LAYOUT_OBJECTS)/start.v: $(ECO1_START).odb $(ECO1_LAYOUT_DIR)/eco_netlist.tcl
	$(call ECO1_SESSION,eco_netlist.tcl,eco1_0_start.log)

eco1-diff: $(ECO1_LAYOUT_OBJECTS)/edits.tcl

$(ECO1_LAYOUT_OBJECTS)/edits.tcl: $(ECO1_LAYOUT_OBJECTS)/start.v $(ECO2_PRE_NETLIST) $(FLOW_NETLIST) \
  $(ECO1_LAYOUT_DIR)/netlist_diff.py
	$(PYTHON) $(ECO1_LAYOUT_DIR)/netlist_diff.py --liberty $(ECO1_LIBERTY) --lef $(ECO1_MACRO_LEFS) \
	  --released $(FLOW_NETLIST) --patched $(ECO2_PRE_NETLIST) --layout $(ECO1_LAYOUT_OBJECTS)/start.v \
	  --edits $@ --report $(ECO1_LAYOUT_REPORTS)/eco1_diff.txt --proof $(ECO1_LAYOUT_OBJECTS)/patch_proof

#------------------------------------------------------------------------------
# Layout steps
#------------------------------------------------------------------------------
$(ECO1_LAYOUT_RESULTS)/eco1_1_edit.odb: $(ECO1_LAYOUT_OBJECTS)/edits.tcl $(ECO1_LAYOUT_DIR)/eco_edit.tcl \
  $(ECO1_LAYOUT_DIR)/eco_procs.tcl $(ECO1_BASE_RESULTS)/scan_chains.tsv
	$(call ECO1_SESSION,eco_edit.tcl,eco1_1_edit.log)

$(ECO1_LAYOUT_RESULTS)/6_1_fill.odb: $(ECO1_LAYOUT_RESULTS)/eco1_1_edit.odb $(ECO1_LAYOUT_DIR)/eco_route.tcl \
  $(FLOW_SDC) $(wildcard $(ECO1_HOLD_SDC))
	$(call ECO1_SESSION,eco_route.tcl,eco1_2_route.log)

# The flow's own final report and GDS merge, on the variant's folders
$(ECO1_LAYOUT_RESULTS)/6_final.odb: $(ECO1_LAYOUT_RESULTS)/6_1_fill.odb $(FLOW_DIR)/final_report.tcl
	$(ECO1_ORFS) do-6_report
	cp $(ECO1_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO1_LAYOUT_RESULTS)/6_final.sdc
	grep -q 'check_placement: no faults' $(ECO1_LAYOUT_LOGS)/6_report.log

$(ECO1_LAYOUT_RESULTS)/6_final.gds: $(ECO1_LAYOUT_RESULTS)/6_final.odb
	$(ECO1_ORFS) do-gds

# The chains traced in the final layout against the variant's chain list
eco1-scan-check: $(ECO1_LAYOUT_RESULTS)/6_final.odb
	$(ECO1_ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/scan_check.tcl SCAN_CHECK_STAGE=6_final \
	  > $(ECO1_LAYOUT_LOGS)/eco1_scan_check.log 2>&1; status=$$?; \
	  tail -3 $(ECO1_LAYOUT_LOGS)/eco1_scan_check.log; exit $$status

#------------------------------------------------------------------------------
# Summary and picture
#------------------------------------------------------------------------------
eco1-picture: $(ECO1_LAYOUT_RESULTS)/6_final.odb
	$(PYTHON) $(ECO1_LAYOUT_DIR)/eco_picture.py --start-def $(ECO1_START).def \
	  --final-def $(ECO1_LAYOUT_RESULTS)/6_final.def --lef $(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS)) \
	  --out $(ECO1_LAYOUT_REPORTS)/eco1_changed.png
	cp $(ECO1_LAYOUT_REPORTS)/eco1_changed.png $(PROJECT_ROOT)/doc/eco1_changed.png

# Every endpoint of the final netlist proved against the patched netlist
eco1-netlist-check: $(ECO1_LAYOUT_RESULTS)/6_final.odb
	$(PYTHON) $(ECO1_LAYOUT_DIR)/netlist_diff.py --check --liberty $(ECO1_LIBERTY) --lef $(ECO1_MACRO_LEFS) \
	  --released $(FLOW_NETLIST) --patched $(ECO2_PRE_NETLIST) --layout $(ECO1_LAYOUT_RESULTS)/6_final.v \
	  --report $(ECO1_LAYOUT_REPORTS)/eco1_netlist_check.txt --proof $(ECO1_LAYOUT_OBJECTS)/check_proof

eco1-layout: $(ECO1_LAYOUT_RESULTS)/6_final.gds eco1-scan-check eco1-netlist-check eco1-picture
	$(PYTHON) $(ECO1_LAYOUT_DIR)/eco_summary.py --start-netlist $(ECO1_LAYOUT_OBJECTS)/start.v \
	  --start-def $(ECO1_START).def --final-def $(ECO1_LAYOUT_RESULTS)/6_final.def \
	  --final-netlist $(ECO1_LAYOUT_RESULTS)/6_final.v --diff $(ECO1_LAYOUT_REPORTS)/eco1_diff.txt \
	  --check $(ECO1_LAYOUT_REPORTS)/eco1_netlist_check.txt --logs $(ECO1_LAYOUT_LOGS) \
	  --start-reports $(FLOW_WORK)/reports/asap7/leery_cata/base --reports $(ECO1_LAYOUT_REPORTS) \
	  --chains $(ECO1_LAYOUT_RESULTS)/scan_chains.tsv --max-chain $(ECO1_MAX_CHAIN) \
	  --picture $(ECO1_LAYOUT_REPORTS)/eco1_changed.png --out $(ECO1_LAYOUT_REPORTS)/eco1_summary.txt

#------------------------------------------------------------------------------
# Whole global route of the start and ECO layouts
#------------------------------------------------------------------------------
# Passes when the final congestion report of each ends with no overflow.
ECO1_WHOLE_ROUTE = $(ECO1_LAYOUT_REPORTS)/whole_route

eco1-whole-route: $(ECO1_LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(ECO1_WHOLE_ROUTE)
	status=0; \
	for layout in $(ECO1_START) $(ECO1_LAYOUT_RESULTS)/6_final; do \
	  name=$$(basename $$(dirname $$layout)); \
	  $(ORFS) flow-script FLOW_SCRIPT=$(ECO1_LAYOUT_DIR)/whole_route.tcl WHOLE_ROUTE_DB=$$layout.odb \
	    WHOLE_ROUTE_REPORT=$(ECO1_WHOLE_ROUTE)/$$name.rpt > $(ECO1_WHOLE_ROUTE)/$$name.log 2>&1 || status=1; \
	  overflow=$$(sed -n '/GRT-0096/,/^Total/p' $(ECO1_WHOLE_ROUTE)/$$name.log | awk '$$1 == "Total" {print $$NF}'); \
	  if [ "$$overflow" = 0 ]; then echo "WHOLE ROUTE PASS $$name: no overflow"; \
	  else echo "WHOLE ROUTE FAIL $$name: overflow '$$overflow'"; status=1; fi; \
	done; exit $$status
