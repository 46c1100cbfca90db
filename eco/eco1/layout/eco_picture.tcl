#==============================================================================
# eco_picture.tcl
# Picture of the cells that the ECO added
#==============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Only the new cells and the macros are drawn, in place on the whole die.
# The picture is drawn from a scratch copy of the DEF, so the other cells
# are simply taken out.
set handle [open $::env(ECO1_NEW_CELLS)]
set wanted [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set wanted $name 1
}
close $handle
set found 0
set removed 0
foreach inst [$block getInsts] {
  if { [dict exists $wanted [string map {\\ {}} [$inst getName]]] } {
    incr found
  } elseif { ![[$inst getMaster] isBlock] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
# Repair may have taken out a few of the cells that the patch added
if { $found == 0 } {
  error "none of the new cells is in $::env(DEF_FILE)"
}
puts "$found new cells drawn, [expr {[dict size $wanted] - $found}] taken out by repair, $removed other cells left out"
save_image -width 2400 \
  -display_option {Nets/* false} \
  $::env(IMAGE_FILE)
