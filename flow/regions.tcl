#==============================================================================
# regions.tcl
# New cells join the region they stand in
#==============================================================================

# The legalizer keeps every cell that is not a member out of a region, so
# clock, repair and hold buffers that a step puts down inside a lane
# cluster or a bank channel would be pushed tens of microns away. Each
# legalization in the stage therefore first adds those cells to the
# region's group.
proc ::join_regions { } {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [$inst getPlacementStatus] != "PLACED" ||
         [[$inst getMaster] isBlock] } {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box group x0 y0 x1 y1
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 951 "$joined new cells joined the regions they stand in"
}

if { [info commands ::detailed_placement_of_members] == "" } {
  rename ::detailed_placement ::detailed_placement_of_members
  proc ::detailed_placement { args } {
    ::join_regions
    ::detailed_placement_of_members {*}$args
  }
}
