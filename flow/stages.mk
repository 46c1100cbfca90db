#==============================================================================
# stages.mk
# Hook files as prerequisites of the flow's stages
#==============================================================================

# Read after the flow's own Makefile, so that a changed netlist, constraint or
# hook restarts the stage that reads it.

$(RESULTS_DIR)/1_synth.odb: $(SYNTH_NETLIST_FILES) $(SDC_FILE)

$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config.mk $(PRE_FLOORPLAN_TCL) \
  $(POST_FLOORPLAN_TCL)

$(RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/config.mk

$(RESULTS_DIR)/3_4_place_resized.odb: $(POST_RESIZE_TCL)

# One of the project's scripts in a session with the flow's settings.
.PHONY: flow-script
flow-script:
	$(OPENROAD_CMD) -no_splash $(FLOW_SCRIPT)
