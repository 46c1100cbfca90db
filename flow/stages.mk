#==============================================================================
# stages.mk
# Hook files as prerequisites of the flow's stages
#==============================================================================

# Read after the flow's own Makefile, so that a changed netlist, constraint or
# hook restarts the stage that reads it.

$(RESULTS_DIR)/1_synth.odb: $(SYNTH_NETLIST_FILES) $(SDC_FILE)

$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config.mk $(PRE_FLOORPLAN_TCL) \
  $(POST_FLOORPLAN_TCL)

$(RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/config.mk $(POST_GLOBAL_PLACE_TCL)

$(RESULTS_DIR)/3_4_place_resized.odb: $(POST_RESIZE_TCL) $(FLOW_DIR)/scan_keep.tcl

$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SCAN_MODE_SDC) $(FLOW_DIR)/regions.tcl \
  $(FLOW_DIR)/scan_keep.tcl \
  $(FLOW_DIR)/scan_reorder.tcl \
  $(FLOW_DIR)/stage_report.tcl $(wildcard $(TOOL_HOOKS)/cts_*.tcl) $(wildcard $(TOOL_HOOKS)/repair_*.tcl)

$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/route_report.tcl \
  $(FLOW_DIR)/regions.tcl $(FLOW_DIR)/stage_report.tcl $(wildcard $(TOOL_HOOKS)/repair_*.tcl)

$(LOG_DIR)/6_report.log: $(POST_FINAL_REPORT_TCL) $(FLOW_DIR)/stage_report.tcl

# One of the project's scripts in a session with the flow's settings.
.PHONY: flow-script
flow-script:
	$(OPENROAD_CMD) -no_splash $(FLOW_SCRIPT)
