#==============================================================================
# stages.mk
# Release 3.0 settings as prerequisites of the stages
#==============================================================================

$(RESULTS_DIR)/2_1_floorplan.odb: $(FAST_FLOW_DIR)/config.mk
