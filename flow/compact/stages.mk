#==============================================================================
# stages.mk
# Compact settings as prerequisites of the stages
#==============================================================================

$(RESULTS_DIR)/2_1_floorplan.odb: $(COMPACT_DIR)/config.mk $(COMPACT_DIR)/floorplan.tcl

$(RESULTS_DIR)/3_3_place_gp.odb: $(COMPACT_DIR)/config.mk
