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

# Repair put most cells that drive an elastic buffer's pins down on the far
# side of the buffer from its pins, so their wires crossed it on M6, the
# only horizontal layer over it, and global routing overflowed there. Each
# legalization first moves every such cell of the south band back beside
# its pin, inside the lane cluster.
proc ::pull_to_macro_pins { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(12.0 * $dbu)}]
  set pulled 0
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] || ![string match fakeregfile* [[$macro getMaster] getName]] } {
      continue
    }
    set box [$macro getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if { !$found } {
        continue
      }
      set west [expr {$pin_x < $middle}]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if { $inst == $macro || [[$inst getMaster] isBlock] || [$inst isFixed] } {
          continue
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set far_side [expr {$west ? $x + $width > $middle : $x < $middle}]
        if { !$far_side || $y < [$box yMin] - $reach || $y > [$box yMax] + $reach ||
             $x < [$box xMin] - $reach || $x > [$box xMax] + $reach } {
          continue
        }
        set new_x [expr {$west ? [$box xMin] - $dbu - $width : [$box xMax] + $dbu}]
        $inst setLocation $new_x [expr {round($pin_y)}]
        incr pulled
      }
    }
  }
  utl::info FLW 959 "$pulled cells moved beside the elastic buffer pins that they serve"
}

if { [info commands ::detailed_placement_of_members] == "" } {
  rename ::detailed_placement ::detailed_placement_of_members
  proc ::detailed_placement { args } {
    ::pull_to_macro_pins
    ::join_regions
    ::detailed_placement_of_members {*}$args
  }
}
