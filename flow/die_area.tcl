#==============================================================================
# die_area.tcl
# Die and core outline from the netlist area
#==============================================================================

# The core holds the synthesized cells and the macros at FLOORPLAN_UTIL
# percent. The die is that core plus DIE_MARGIN on every side, with its south
# edge DIE_ASPECT times its height. Heights step by whole rows, so the die
# keeps the exact ratio and the core stays on the row grid.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height 0.270

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set util   [expr {$::env(FLOORPLAN_UTIL) / 100.0}]
set aspect $::env(DIE_ASPECT)
set margin $::env(DIE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $util}]

# Solve (aspect * H - 2m) (H - 2m) = core area for the die height H
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows   [expr {int(ceil($height / $row_height))}]
set height [expr {$rows * $row_height}]
set width  [expr {$aspect * $height}]

# Frozen outline
if { [info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne "" } {
  lassign $::env(FROZEN_DIE) width height
  puts [format "Frozen die, the netlist alone would give %.3f x %.3f um" \
    [expr {$aspect * $rows * $row_height}] [expr {$rows * $row_height}]]
}

set core_width  [expr {$width - 2.0 * $margin}]
set core_height [expr {$height - 2.0 * $margin}]
set core_util   [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Cell area        %10.1f um2" $cell_area]
puts [format "Macro area       %10.1f um2" $macro_area]
puts [format "Die              %10.3f x %.3f um" $width $height]
puts [format "Core utilization %10.1f %%" $core_util]
