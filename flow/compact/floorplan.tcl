#==============================================================================
# floorplan.tcl
# Compact floorplan: release 1.0 bands with loops in channels
#==============================================================================

# The bands, banks, clusters, regions and mouths come from the release 1.0
# script with the compact settings. This adds units to the bank channels and
# prints each channel's and band's budget.
source [file join [file dirname [info script]] .. floorplan.tcl]

#------------------------------------------------------------------------------
# Lane clusters
#------------------------------------------------------------------------------
# A cluster needs the buffer with its halos and a few microns of rows for
# its lane logic, which the release 1.0 width of a tapped row beside the
# buffer exceeds. Each cluster keeps its centre over its pins, or its west
# neighbour's east end, and its buffer at one end.
if { [info exists ::env(COMPACT_CLUSTER_WIDTH)] && $::env(COMPACT_CLUSTER_WIDTH) ne "" } {
  set width [snap_up $::env(COMPACT_CLUSTER_WIDTH) $site_w]
  set west_end ""
  # Unplaced first, so that a buffer never meets another's old place
  foreach lane {0 1 2 3} {
    [dict get $buffers $lane] setPlacementStatus UNPLACED
  }
  foreach lane {0 1 2 3} {
    lassign [dict get $clusters $lane] x0 x1 names
    set middle [expr {($x0 + $x1) / 2.0}]
    if { $lane in $::env(CLUSTERS_ABUTTING) && $west_end ne "" } {
      set x0 $west_end
    } else {
      set x0 [expr {$core_x0 + [snap [expr {$middle - $width / 2.0 - $core_x0}] $site_w]}]
    }
    if { $west_end ne "" && $x0 < $west_end } {
      set x0 $west_end
    }
    set x1 [expr {$x0 + $width}]
    set west_end $x1
    dict set clusters $lane [list $x0 $x1 $names]

    # A mirrored buffer stands at the west end with its pins facing east,
    # so that the lane's bus to its channel leaves without crossing it.
    set buffer [dict get $buffers $lane]
    lassign [$buffer getLocation] buffer_x buffer_y
    # With COMPACT_BUFFER_FLOOR = 1 the buffer stands on the core's south
    # edge, so that the strip between its top and the banks, where M2 and M4
    # run beside M6 over it, is 2.4 um higher; its pins' wires that run south
    # jog in the die's margin.
    if { [info exists ::env(COMPACT_BUFFER_FLOOR)] && $::env(COMPACT_BUFFER_FLOOR) ne "" &&
         $::env(COMPACT_BUFFER_FLOOR) != 0 } {
      set buffer_y [expr {round($core_y0 * $dbu)}]
    }
    set orientation R0
    set buffer_x [expr {$core_x0 + [snap [expr {$x1 - $halo - $buffer_w - $core_x0}] $site_w]}]
    if { $lane in $::env(MIRRORED_BUFFERS) } {
      set orientation MY
      set buffer_x [expr {$core_x0 + [snap [expr {$x0 + $halo - $core_x0}] $site_w]}]
    }
    $buffer setPlacementStatus PLACED
    place_macro -macro_name [$buffer getName] -location [list $buffer_x [um $buffer_y]] \
      -orientation $orientation -exact
    $buffer setPlacementStatus FIRM

    set region [$block findRegion lane_cluster$lane]
    odb::dbGroup_destroy [$block findGroup lane_cluster$lane]
    odb::dbRegion_destroy $region
    make_region lane_cluster$lane $x0 $core_y0 $x1 $cluster_top $names
  }
}

#------------------------------------------------------------------------------
# Corridor over the lane clusters
#------------------------------------------------------------------------------
# The read buses of carriers 0 and 1 and each lane's bus to a channel east
# of its cluster cross the clusters between the buffers' tops and the banks,
# where M2 and M4 run beside M6. A soft blockage keeps that strip free of
# cells, as the mouths are.
if { [info exists ::env(COMPACT_CORRIDOR)] && $::env(COMPACT_CORRIDOR) } {
  set corridor_x0 [lindex [dict get $clusters 0] 0]
  set corridor_x1 $corridor_x0
  foreach lane {0 1 2 3} {
    set corridor_x1 [expr {max($corridor_x1, [lindex [dict get $clusters $lane] 1])}]
  }
  set blockage [odb::dbBlockage_create $block [expr {round($corridor_x0 * $dbu)}] \
    [expr {round($cluster_top * $dbu)}] [expr {round($corridor_x1 * $dbu)}] \
    [expr {round(($bank_y0 - $halo) * $dbu)}]]
  $blockage setSoft
  puts [format "Corridor %.2f to %.2f um, %.2f to %.2f um up" $corridor_x0 $corridor_x1 \
    $cluster_top [expr {$bank_y0 - $halo}]]
}

#------------------------------------------------------------------------------
# Units in the channels
#------------------------------------------------------------------------------
# Named cells of a per-carrier unit carry their carrier's digit. A gate that
# synthesis named anew joins the channel of the cells that it drives, once
# every driven cell in a channel is in that one, and stays free otherwise.
proc channel_of_sinks { inst } {
  set carriers {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set group [[$sink getInst] getGroup]
      if { $group == "NULL" } {
        continue
      }
      if { ![regexp {^bank_channel([0-3])$} [$group getName] -> carrier] } {
        return ""
      }
      lappend carriers $carrier
    }
  }
  set carriers [lsort -unique $carriers]
  if { [llength $carriers] == 1 } {
    return $carriers
  }
  return ""
}

set joined {}
set strays {}
foreach entry $::env(COMPACT_CHANNEL_UNITS) {
  lassign [split $entry :] unit fixed
  if { ![dict exists $members $unit] } {
    utl::error FLW 931 "Unit $unit has no cells"
  }
  foreach name [dict get $members $unit] {
    set inst [$block findInst $name]
    if { [[$inst getMaster] isBlock] || [$inst getGroup] != "NULL" } {
      continue
    }
    if { $fixed ne "" } {
      set carrier $fixed
    } elseif { ![regexp "^u_${unit}(\[0-3\])\[./\]" $name -> carrier] } {
      lappend strays $inst
      continue
    }
    [$block findGroup bank_channel$carrier] addInst $inst
    dict lappend joined $carrier $name
  }
}

for { set pass 0 } { $pass < 50 && [llength $strays] > 0 } { incr pass } {
  set left {}
  foreach inst $strays {
    set carrier [channel_of_sinks $inst]
    if { $carrier eq "" } {
      lappend left $inst
      continue
    }
    [$block findGroup bank_channel$carrier] addInst $inst
    dict lappend joined $carrier [$inst getName]
  }
  if { [llength $left] == [llength $strays] } {
    break
  }
  set strays $left
}
puts "[llength $strays] gates of the channel units stay free"

#------------------------------------------------------------------------------
# Budgets
#------------------------------------------------------------------------------
proc group_area { group } {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

foreach carrier {0 1 2 3} {
  lassign [dict get $channels $carrier] x0 x1
  set rows [expr {($x1 - $x0 - 2.0 * $halo) * ($bank_y1 - $bank_y0)}]
  set group [$block findGroup bank_channel$carrier]
  set area [group_area $group]
  set count 0
  if { [dict exists $joined $carrier] } {
    set count [llength [dict get $joined $carrier]]
  }
  puts [format "Channel %d: %7.1f um2 of cells in %7.1f um2 of rows (%4.1f%%), %d cells joined" \
    $carrier $area $rows [expr {100.0 * $area / $rows}] $count]
}

dict for {group names} $members {
  set area 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if { [$inst getGroup] == "NULL" && ![[$inst getMaster] isBlock] } {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if { $area > 0.0 } {
    puts [format "Unit %-14s %7.1f um2 outside the regions" $group $area]
  }
}

foreach lane {0 1 2 3} {
  lassign [dict get $clusters $lane] x0 x1
  set rows [expr {($x1 - $x0) * ($cluster_top - $core_y0) - $buffer_room}]
  set area [group_area [$block findGroup lane_cluster$lane]]
  puts [format "Cluster %d: %7.1f um2 of cells in %7.1f um2 of rows beside the buffer (%4.1f%%)" \
    $lane $area $rows [expr {100.0 * $area / $rows}]]
}

set free_area 0.0
foreach inst [$block getInsts] {
  if { [$inst getGroup] == "NULL" && ![[$inst getMaster] isBlock] } {
    set master [$inst getMaster]
    set free_area [expr {$free_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "Cells outside the regions: %.1f um2; south band %.2f um, north band %.2f um" \
  $free_area [expr {$bank_y0 - $core_y0}] [expr {$core_y1 - $bank_y1}]]
