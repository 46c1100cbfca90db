#==============================================================================
# write_views.tcl
# DEF and netlist of one flow stage
#==============================================================================

# Run in a flow session (make flow-script) with VIEW_STAGE naming the stage's
# database, for example 3_place or 6_final.
set stage $::env(VIEW_STAGE)

read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog $::env(RESULTS_DIR)/$stage.v
