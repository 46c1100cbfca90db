#==============================================================================
# picture.tcl
# Small picture of a placed or routed layout
#==============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells are drawn only at a fine enough scale. Wires are shown only where
# SHOW_NETS is 1, for the routed layout.
set show_nets [expr {[info exists ::env(SHOW_NETS)] && $::env(SHOW_NETS)}]
save_image -width 2700 \
  -display_option [list Nets/* [expr {$show_nets ? "true" : "false"}]] \
  -display_option {{Instances/Physical/*} false} \
  $::env(IMAGE_FILE)
