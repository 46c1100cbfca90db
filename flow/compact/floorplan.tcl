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
# With COMPACT_CLUSTER_RESETS = 1, each lane's three reset synchronizers
# (lane reset, core reset in the lane clock, lane reset in the core clock)
# join its cluster, where all their loads stand. Left free, lane 2's stood
# east of lane 3's cluster, and their wires crossed lane 3's buffer on M6
# at the edges that the whole global route left over capacity (flow run C9).
set lane_resets {0 {} 1 {} 2 {} 3 {}}
if { [info exists ::env(COMPACT_CLUSTER_RESETS)] && $::env(COMPACT_CLUSTER_RESETS) ne "" &&
     $::env(COMPACT_CLUSTER_RESETS) != 0 } {
  foreach inst [$block getInsts] {
    if { [regexp {^u_rst_(?:rx|core_rx)([0-3])(?:_core)?[./]} [$inst getName] -> lane] } {
      dict lappend lane_resets $lane [$inst getName]
    }
  }
}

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
    set under_mouth [expr {[info exists ::env(COMPACT_MOUTH_CLUSTERS)] &&
                           $lane in $::env(COMPACT_MOUTH_CLUSTERS)}]
    if { $under_mouth } {
      lassign [dict get $channels $lane] mouth_x0 mouth_x1
      set middle [expr {($mouth_x0 + $mouth_x1) / 2.0}]
    }
    if { [info exists ::env(COMPACT_EAST_CLUSTER)] && $lane in $::env(COMPACT_EAST_CLUSTER) } {
      set x0 [expr {$core_x0 + [snap [expr {$core_x1 - $width - $core_x0}] $site_w]}]
    } elseif { !$under_mouth && $lane in $::env(CLUSTERS_ABUTTING) && $west_end ne "" } {
      set x0 $west_end
    } else {
      set x0 [expr {$core_x0 + [snap [expr {$middle - $width / 2.0 - $core_x0}] $site_w]}]
    }
    if { $west_end ne "" && $x0 < $west_end } {
      set x0 $west_end
    }
    set x1 [expr {$x0 + $width}]
    set west_end $x1
    set names [concat $names [dict get $lane_resets $lane]]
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
# Buffers turned on their side
#------------------------------------------------------------------------------
# Upright, each buffer is 8.36 um wide and 28 um high, and over it M6 is the
# only horizontal layer across 28 of the south band's 32.8 um: every edge
# that the whole global route of C1 to C25 left over capacity was beside a
# buffer. With COMPACT_TURNED_BUFFERS = 1 each buffer is turned a quarter
# (R270), 28 um wide and 8.36 um high with its pins facing north, and stands
# on the core's south edge under its lane's pins. Its cluster is the strip
# of rows above it, as wide as the buffer with its halos and as high as the
# lane logic needs at the placement density, and the clusters abut. M2, M4
# and M6 then cross the band everywhere above the buffers.
if { [info exists ::env(COMPACT_TURNED_BUFFERS)] && $::env(COMPACT_TURNED_BUFFERS) ne "" &&
     $::env(COMPACT_TURNED_BUFFERS) != 0 } {
  # The buffer's pins lie 0.108 + 0.096 k um from its own south edge; turned,
  # that is east of its west edge. An x on the grid of both the sites (0.054)
  # and M5's tracks (0.048, offset 0.012) puts every pin on an M5 track.
  set turned_grid 0.432
  set turned_w $buffer_h
  set turned_h $buffer_w
  set row_h 0.270
  set west_end ""
  # Unplaced first, so that a turned buffer never meets an upright one
  foreach lane {0 1 2 3} {
    [dict get $buffers $lane] setPlacementStatus UNPLACED
  }
  foreach lane {0 1 2 3} {
    lassign [dict get $clusters $lane] x0 x1 names
    lassign [pin_span "lane${lane}_*"] pin_x0 pin_x1
    lassign [pin_span "rx_clk$lane"] clock_x0 clock_x1
    set middle [expr {(min($pin_x0, $clock_x0) + max($pin_x1, $clock_x1)) / 2.0}]
    # A lane in COMPACT_MOUTH_CLUSTERS stands under its channel's mouth, so
    # that its bus to the channel runs straight up and only its inputs run
    # along the band.
    if { [info exists ::env(COMPACT_MOUTH_CLUSTERS)] && $lane in $::env(COMPACT_MOUTH_CLUSTERS) } {
      lassign [dict get $channels $lane] mouth_x0 mouth_x1
      set middle [expr {($mouth_x0 + $mouth_x1) / 2.0}]
    }
    set buffer_x [snap [expr {$middle - $turned_w / 2.0}] $turned_grid]
    if { $west_end ne "" && $buffer_x - $halo < $west_end - 1e-6 } {
      set buffer_x [snap_up [expr {$west_end + $halo}] $turned_grid]
    }
    set x0 [expr {floor(($buffer_x - $halo) / $site_w + 1e-6) * $site_w}]
    if { $west_end ne "" && $x0 - $west_end < $min_row } {
      set x0 $west_end
    }
    set x1 [expr {ceil(($buffer_x + $turned_w + $halo) / $site_w - 1e-6) * $site_w}]
    if { $x1 > $core_x1 } {
      utl::error FLW 1161 "Lane $lane's turned buffer does not fit in the core"
    }
    set west_end $x1

    # Rows above the buffer's top halo for the lane logic
    set logic_h [expr {[cell_area $names] / $::env(PLACE_DENSITY) / ($x1 - $x0)}]
    set top [expr {$core_y0 + $turned_h + $halo + $logic_h}]
    set top [expr {$core_y0 + [snap_up [expr {$top - $core_y0}] $row_h]}]
    if { $top > $cluster_top } {
      utl::error FLW 1162 "Lane $lane's cluster does not fit under the channel mouths"
    }

    set buffer [dict get $buffers $lane]
    place_macro -macro_name [$buffer getName] -location [list $buffer_x $core_y0] \
      -orientation R270 -exact
    $buffer setPlacementStatus FIRM

    dict set clusters $lane [list $x0 $x1 $names]
    set region [$block findRegion lane_cluster$lane]
    if { $region != "NULL" } {
      odb::dbGroup_destroy [$block findGroup lane_cluster$lane]
      odb::dbRegion_destroy $region
    }
    make_region lane_cluster$lane $x0 $core_y0 $x1 $top $names
    puts [format "Lane %d buffer turned at %.3f um, cluster %.2f to %.2f um, %.2f um up" \
      $lane $buffer_x $x0 $x1 $top]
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
  # It ends at the east end of the clusters that stand west of the south
  # units, so a cluster at the core's east edge leaves the units' rows free.
  set corridor_x0 [lindex [dict get $clusters 0] 0]
  set corridor_x1 $corridor_x0
  foreach lane {0 1 2 3} {
    if { !([info exists ::env(COMPACT_EAST_CLUSTER)] && $lane in $::env(COMPACT_EAST_CLUSTER)) } {
      set corridor_x1 [expr {max($corridor_x1, [lindex [dict get $clusters $lane] 1])}]
    }
  }
  set blockage [odb::dbBlockage_create $block [expr {round($corridor_x0 * $dbu)}] \
    [expr {round($cluster_top * $dbu)}] [expr {round($corridor_x1 * $dbu)}] \
    [expr {round(($bank_y0 - $halo) * $dbu)}]]
  $blockage setSoft
  puts [format "Corridor %.2f to %.2f um, %.2f to %.2f um up" $corridor_x0 $corridor_x1 \
    $cluster_top [expr {$bank_y0 - $halo}]]
}

#------------------------------------------------------------------------------
# Gaps west of the clusters
#------------------------------------------------------------------------------
# With COMPACT_GAP_BLOCKAGES = 1, soft blockages cover the south band's gaps
# west of each cluster, so that the south units stand east of the clusters
# and their wires leave the buffers (flow run C25). Empty for release 2.0.
if { [info exists ::env(COMPACT_GAP_BLOCKAGES)] && $::env(COMPACT_GAP_BLOCKAGES) ne "" &&
     $::env(COMPACT_GAP_BLOCKAGES) != 0 } {
  set west_x $core_x0
  foreach lane {0 1 2 3} {
    lassign [dict get $clusters $lane] x0 x1
    if { $x0 - $west_x > 0.5 } {
      set blockage [odb::dbBlockage_create $block [expr {round($west_x * $dbu)}] \
        [expr {round($core_y0 * $dbu)}] [expr {round($x0 * $dbu)}] \
        [expr {round(($bank_y0 - $halo) * $dbu)}]]
      $blockage setSoft
      puts [format "Gap blockage %.2f to %.2f um" $west_x $x0]
    }
    set west_x $x1
  }
}

#------------------------------------------------------------------------------
# South units east of the lane clusters
#------------------------------------------------------------------------------
# Left free, the placer spread the derotator's adders into the gaps between
# the lane clusters, and their wires crossed the elastic buffers on M6 next
# to the pins (flow run C1). The units named in COMPACT_EAST_UNITS are held
# to the south band east of lane 3's cluster, from the core's south edge to
# the banks.
if { [info exists ::env(COMPACT_EAST_UNITS)] && $::env(COMPACT_EAST_UNITS) ne "" } {
  set east_names {}
  foreach unit $::env(COMPACT_EAST_UNITS) {
    if { ![dict exists $members $unit] } {
      utl::error FLW 1160 "Unit $unit has no cells"
    }
    lappend east_names {*}[dict get $members $unit]
  }
  # From the east end of the clusters west of the units to the core's east
  # edge, or to the cluster that stands there
  set east_x0 $core_x0
  set east_x1 $core_x1
  foreach lane {0 1 2 3} {
    lassign [dict get $clusters $lane] x0 x1
    if { [info exists ::env(COMPACT_EAST_CLUSTER)] && $lane in $::env(COMPACT_EAST_CLUSTER) } {
      set east_x1 [expr {min($east_x1, $x0)}]
    } else {
      set east_x0 [expr {max($east_x0, $x1)}]
    }
  }
  make_region south_east $east_x0 $core_y0 $east_x1 $bank_y0 $east_names
  puts [format "South-east region: %.1f um2 of cells in %.1f um2 of rows" \
    [cell_area $east_names] [expr {($east_x1 - $east_x0) * ($bank_y0 - $core_y0)}]]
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
