#==============================================================================
# flow.mk
# Layout targets from the netlist through placement
#==============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

include $(PROJECT_ROOT)/tools/flow_tools.mk

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(PROJECT_ROOT)/build/flow
FLOW_CORES   ?= 8
FLOW_NETLIST ?= $(PROJECT_ROOT)/build/synth/leery_cata.v
FLOW_SDC     ?= $(PROJECT_ROOT)/constraints/leery_cata.sdc
PYTHON       ?= python3

FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/leery_cata/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/leery_cata/base
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7

# The platform sets DONT_USE_CELLS itself, so the flow's list goes on the
# command line. DFFHQx4 has Q where its scan twin has QN only. The weak
# fractional cells stay barred as in the platform, but for the HB delay
# cells, which give hold repair its delay in fewer cells than buffer chains.
FLOW_DONT_USE = *x1p*_ASAP7* *xp33*_ASAP7* *xp25*_ASAP7* *xp5*_ASAP7* *xp2_ASAP7* \
  *xp75*_ASAP7* INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* \
  SDF* ICG* DFFHQx4*

# The netlist and constraints are copied in by the rules below. The flow's own
# rules for these two files would synthesize again, so make leaves them alone.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) \
  -f $(FLOW_HOME)/Makefile -f $(FLOW_DIR)/stages.mk \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: floorplan place global-place cts route finish ci-place ci-checks flow-script place-def \
  check-floorplan picture routed-picture place-timing place-congestion scan-check scan-check-bad

#------------------------------------------------------------------------------
# Hand-over from synthesis
#------------------------------------------------------------------------------
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@

HANDOVER = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
floorplan: $(HANDOVER)
	$(ORFS) floorplan

global-place: $(HANDOVER)
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place: $(HANDOVER)
	$(ORFS) place

cts: $(HANDOVER)
	$(ORFS) cts

route: $(HANDOVER)
	$(ORFS) route

# Fill, final report with the final DEF and netlist, and the merged GDS
finish: $(HANDOVER)
	$(ORFS) finish

#------------------------------------------------------------------------------
# Checks and views
#------------------------------------------------------------------------------
# The continuous-integration run stops at global placement, and fails on any
# unconstrained endpoint, unmatched constraint, illegal macro or open supply.
ci-place: global-place
	$(MAKE) -f $(FLOW_DIR)/flow.mk ci-checks

ci-checks:
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/ci_checks.tcl \
	  > $(FLOW_REPORTS)/ci_checks.log 2>&1; status=$$?; \
	  cat $(FLOW_REPORTS)/ci_checks.log; exit $$status

# Any of the project's layout scripts, in a session with the flow's settings
flow-script:
	$(ORFS) flow-script FLOW_SCRIPT=$(FLOW_SCRIPT)

place-def: place
	$(ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/write_def.tcl

check-floorplan: place-def
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def \
	  --config $(FLOW_DIR)/config.mk --lef $(LAYOUT_LEFS)

# OpenROAD draws the picture from the DEF. It is drawn large, so that the
# cells show, and scaled down to keep the file small.
picture: place-def
	DEF_FILE=$(FLOW_RESULTS)/3_place.def LEF_FILES="$(LAYOUT_LEFS)" \
	  IMAGE_FILE=$(FLOW_REPORTS)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_DIR)/picture.tcl
	convert $(FLOW_REPORTS)/placed_full.png -resize 900x -colors 64 \
	  $(PROJECT_ROOT)/doc/placed.png

routed-picture:
	DEF_FILE=$(FLOW_RESULTS)/6_final.def LEF_FILES="$(LAYOUT_LEFS)" SHOW_NETS=1 \
	  IMAGE_FILE=$(FLOW_REPORTS)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_DIR)/picture.tcl
	convert $(FLOW_REPORTS)/routed_full.png -resize 900x -colors 64 \
	  $(PROJECT_ROOT)/doc/routed.png

# Scan chains traced in a stage's database against the chain list
SCAN_CHECK_STAGE ?= 6_final
scan-check:
	$(ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/scan_check.tcl SCAN_CHECK_STAGE=$(SCAN_CHECK_STAGE)

# The same check on copies of the final layout with one chain cut from its port
scan-check-bad:
	bash tests/scan_check_bad.sh $(FLOW_RESULTS) build/checks/scan_check_bad 4 FLOW_WORK=$(FLOW_WORK)

place-timing: place
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/placed_timing.tcl \
	  > $(FLOW_REPORTS)/placed_timing.log 2>&1; status=$$?; \
	  cat $(FLOW_REPORTS)/placed_timing.log; exit $$status

place-congestion: place
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) flow-script FLOW_SCRIPT=$(FLOW_DIR)/placed_congestion.tcl \
	  > $(FLOW_REPORTS)/placed_congestion.log 2>&1; status=$$?; \
	  grep -A30 "Final congestion report" $(FLOW_REPORTS)/placed_congestion.log; exit $$status

# Targets of the flow variants
include $(FLOW_DIR)/variant.mk
