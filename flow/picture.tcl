#==============================================================================
# picture.tcl
# Small picture of the placed layout
#==============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells are drawn only at a fine enough scale.
save_image -width 2700 \
  -display_option {Nets/* false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(IMAGE_FILE)
