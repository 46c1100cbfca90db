#==============================================================================
# floorplan.tcl
# Macro bands, lane clusters and channel mouths
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap { value grid } {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up { value grid } {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set site_w  0.054
set track_y 0.048
set halo    $::env(MACRO_ROWS_HALO_X)
set min_row $::env(MIN_ROW_LENGTH)
set mouth   $::env(CHANNEL_MOUTH)

#------------------------------------------------------------------------------
# Macros by name
#------------------------------------------------------------------------------
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^u_dl_channel([0-3])[./]u_bank([01])[./]u_ram$} $name -> carrier bank] } {
    dict set banks $carrier $bank $inst
  } elseif { [regexp {^u_eb_ram([0-3])[./]u_ram$} $name -> lane] } {
    dict set buffers $lane $inst
  } else {
    utl::error FLW 921 "Macro $name has no place in the floorplan"
  }
}
if { [dict size $banks] != 4 || [dict size $buffers] != 4 } {
  utl::error FLW 922 "Expected 8 banks and 4 elastic buffers"
}

set bank_master [[dict get $banks 0 0] getMaster]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]
set buffer_master [[dict get $buffers 0] getMaster]
set buffer_w [um [$buffer_master getWidth]]
set buffer_h [um [$buffer_master getHeight]]

#------------------------------------------------------------------------------
# Region members
#------------------------------------------------------------------------------
# Registers, macros and wrapper cells carry their unit's name. A gate that
# synthesis named anew joins a unit when everything that it drives ends in
# that unit alone, found by tracing back from every unit's inputs.
# Output ports count as a unit of their own.
set owner {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_(lane_rx|eb_ram|lane_drain)([0-3])[./]} $name -> unit lane] } {
    dict set owner $name cluster$lane
  } elseif { [regexp {^u_dl_channel([0-3])[./]} $name -> carrier] } {
    dict set owner $name channel$carrier
  } elseif { [regexp {^u_([a-z_]+?)[0-3]?[./]} $name -> unit] } {
    dict set owner $name $unit
  }
}

set reached {}
set queue {}
dict for {name group} $owner {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend queue [list $iterm $group]
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] == "OUTPUT" && [$bterm getNet] != "NULL" } {
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend queue [list $iterm other]
      }
    }
  }
}
while { [llength $queue] > 0 } {
  set next {}
  foreach item $queue {
    lassign $item iterm group
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if { [dict exists $owner $name] || [[$inst getMaster] isSequential] } {
        continue
      }
      if { [dict exists $reached $name] && $group in [dict get $reached $name] } {
        continue
      }
      dict lappend reached $name $group
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend next [list $input $group]
        }
      }
    }
  }
  set queue $next
}
dict for {name groups} $reached {
  if { [llength $groups] == 1 && $groups != "other" } {
    dict set owner $name $groups
  }
}

#------------------------------------------------------------------------------
# First synchronizer stages
#------------------------------------------------------------------------------
# A first stage is a register whose data comes from a register of another
# clock, through buffers and inverters at most. Those of the two pointer
# buses sit in lane_rx and lane_drain, and must join their lane's cluster.
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

proc driver_register { iterm } {
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs $pin
      }
    }
    if { [[$driver getMaster] isSequential] } {
      return [$driver getName]
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

set first_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $clock_of $name] } {
    continue
  }
  if { ![dict exists $owner $name] || ![string match cluster* [dict get $owner $name]] } {
    continue
  }
  set data [$inst findITerm D]
  if { $data == "NULL" } {
    continue
  }
  set source [driver_register $data]
  if { $source == "" || ![dict exists $clock_of $source] } {
    continue
  }
  if { [dict get $clock_of $source] != [dict get $clock_of $name] } {
    dict lappend first_stages [dict get $owner $name] $name
  }
}

foreach lane {0 1 2 3} {
  if { ![dict exists $first_stages cluster$lane] ||
       [llength [dict get $first_stages cluster$lane]] < 14 } {
    utl::warn FLW 925 "Lane $lane: fewer first synchronizer stages than two 7-bit pointer buses"
  }
}
dict for {group stages} $first_stages {
  set buses {}
  foreach stage $stages {
    regsub {\\?\[[0-9]+\\?\].*$} $stage {} bus
    dict lappend buses $bus $stage
  }
  dict for {bus bits} $buses {
    puts [format "First stages in %-9s %-40s %d bits" $group $bus [llength $bits]]
  }
}

#------------------------------------------------------------------------------
# Bands
#------------------------------------------------------------------------------
# The height beside the banks is shared between the south and north bands
# in proportion to the cells of their units, with each elastic buffer and
# its halos counted in the south. Macro origins sit on M4 tracks, so that
# their west-edge pins are on track in both orientations.
proc cell_area { names } {
  set block [ord::get_db_block]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    if { ![$master isBlock] } {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

set members {}
dict for {name group} $owner {
  dict lappend members $group $name
}

set buffer_room [expr {($buffer_w + 2.0 * $halo) * ($buffer_h + 2.0 * $halo)}]
set south_area [expr {4.0 * $buffer_room}]
set north_area 0.0
dict for {group names} $members {
  regsub {[0-9]+$} $group {} unit
  if { [string match cluster* $group] || $unit in $::env(SOUTH_UNITS) } {
    set south_area [expr {$south_area + [cell_area $names]}]
  } elseif { $unit in $::env(NORTH_UNITS) } {
    set north_area [expr {$north_area + [cell_area $names]}]
  }
}
# The south band also carries the four carriers' read buses across to the
# select register and each lane's bus to its channel, past the elastic
# buffers, over which M6 is the only horizontal layer. SOUTH_BAND_ROOM adds
# that much height to it for their tracks.
set spare [expr {$core_h - $bank_h}]
set bank_y0 [expr {$core_y0 + $spare * $south_area / ($south_area + $north_area) + $::env(SOUTH_BAND_ROOM)}]
set bank_y0 [snap $bank_y0 $track_y]
set bank_y1 [expr {$bank_y0 + $bank_h}]
puts [format "Bands: south %.0f um2 over %.2f um, north %.0f um2 over %.2f um" \
  $south_area [expr {$bank_y0 - $core_y0}] $north_area [expr {$core_y1 - $bank_y1}]]

#------------------------------------------------------------------------------
# Middle band: four facing pairs of banks
#------------------------------------------------------------------------------
# Each pair faces its channel, and neighbouring pairs stand back to back.
# A channel keeps rows of MIN_ROW_LENGTH between the halos, and so do the
# gaps at the core's west and east edges. Where the core is too narrow for
# those gaps, the outer banks move flush to the core edge instead.
# Banks that stand back to back keep the M4 spacing of wide metal between
# their obstructions, since each blocks M4 over its whole outline.
set back_gap    $::env(BANK_BACK_GAP)
set channel_min [expr {$min_row + 2.0 * $halo}]
set side_min    [expr {$min_row + $halo}]
set channel     [expr {max($::env(BANK_CHANNEL), $channel_min)}]
set side        [expr {($core_w - 8.0 * $bank_w - 4.0 * $channel - 3.0 * $back_gap) / 2.0}]
if { $side < $side_min } {
  set channel [expr {($core_w - 8.0 * $bank_w - 3.0 * $back_gap - 2.0 * $side_min) / 4.0}]
  set side $side_min
}
if { $channel < $channel_min } {
  set side 0.0
  set channel [expr {($core_w - 8.0 * $bank_w - 3.0 * $back_gap) / 4.0}]
}
if { $channel < $channel_min } {
  utl::error FLW 923 [format "Core %.1f um wide leaves %.1f um channels" $core_w $channel]
}
set channel [expr {floor($channel / $site_w) * $site_w}]

set channels {}
set x [expr {$core_x0 + [snap_up $side $site_w]}]
foreach carrier {0 1 2 3} {
  set west [dict get $banks $carrier 0]
  set east [dict get $banks $carrier 1]
  set west_x $x
  set east_x [snap_up [expr {$west_x + $bank_w + $channel - $core_x0}] $site_w]
  set east_x [expr {$core_x0 + $east_x}]
  place_macro -macro_name [$west getName] -location [list $west_x $bank_y0] \
    -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $bank_y0] \
    -orientation R0 -exact
  dict set channels $carrier [list [expr {$west_x + $bank_w}] $east_x]
  set x [expr {$core_x0 + [snap_up [expr {$east_x + $bank_w + $back_gap - $core_x0}] $site_w]}]
}
puts [format "Banks: channel %.3f um, west gap %.3f um, east gap %.3f um" \
  $channel [expr {[lindex [dict get $channels 0] 0] - $bank_w - $core_x0}] \
  [expr {$core_x1 - $x}]]

#------------------------------------------------------------------------------
# South band: lane clusters above their pins
#------------------------------------------------------------------------------
# The placer keeps other cells out of a region, so each cluster is only as
# wide as its cells need at the placement density, centred on its pins. It
# never gets narrower than the buffer with its halos and a tapped row.
proc pin_span { pattern } {
  set x0 1e9
  set x1 -1e9
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
  }
  return [list $x0 $x1]
}

set cluster_top [expr {$bank_y0 - $mouth}]
set band_h      [expr {$cluster_top - $core_y0}]
set min_width   [expr {$buffer_w + 2.0 * $halo + $min_row}]

set clusters {}
foreach lane {0 1 2 3} {
  set stages {}
  if { [dict exists $first_stages cluster$lane] } {
    set stages [dict get $first_stages cluster$lane]
  }
  set names [lsort -unique [concat [dict get $members cluster$lane] $stages]]
  set area [cell_area $names]
  set width [expr {($area / $::env(PLACE_DENSITY) + $buffer_room) / $band_h}]
  set width [expr {max($width, $min_width)}]

  lassign [pin_span "lane${lane}_*"] x0 x1
  lassign [pin_span "rx_clk$lane"] clock_x0 clock_x1
  set middle [expr {(min($x0, $clock_x0) + max($x1, $clock_x1)) / 2.0}]
  set x0 [expr {$core_x0 + [snap [expr {$middle - $width / 2.0 - $core_x0}] $site_w]}]
  set x0 [expr {max($core_x0, $x0)}]

  # A cluster in CLUSTERS_ABUTTING starts at its west neighbour's east end.
  # The south units' cells then have one area east of lane 3 and no net of
  # theirs crosses lane 3's buffer, over which M6 is the only horizontal
  # layer.
  if { $lane in $::env(CLUSTERS_ABUTTING) && $lane > 0 } {
    set x0 [lindex [dict get $clusters [expr {$lane - 1}]] 1]
  }
  set x1 [expr {min($core_x1, $x0 + [snap_up $width $site_w])}]
  dict set clusters $lane [list $x0 $x1 $names]
  puts [format "Lane %d cluster: %.1f um2 of cells, %.2f um wide" $lane $area [expr {$x1 - $x0}]]

  # The buffer stands at the cluster's east end with its pins facing the
  # lane logic, midway up the band.
  set buffer_x [expr {$core_x0 + [snap [expr {$x1 - $halo - $buffer_w - $core_x0}] $site_w]}]
  set buffer_y [expr {$core_y0 + max(0.0, ($band_h - $buffer_h) / 2.0)}]
  set buffer_y [snap_up $buffer_y $track_y]
  if { $buffer_y + $buffer_h > $bank_y0 - 2.0 * $halo } {
    utl::error FLW 924 "The south band is too low for the elastic buffers"
  }
  place_macro -macro_name [[dict get $buffers $lane] getName] \
    -location [list $buffer_x $buffer_y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

#------------------------------------------------------------------------------
# Regions
#------------------------------------------------------------------------------
proc make_region { name x0 y0 x1 y1 members } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst_name $members {
    set inst [$block findInst $inst_name]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    $group addInst $inst
    incr count
  }
  puts [format "Region %-14s %7.2f %7.2f %7.2f %7.2f  %5d cells" \
    $name $x0 $y0 $x1 $y1 $count]
}

foreach lane {0 1 2 3} {
  lassign [dict get $clusters $lane] x0 x1 names
  make_region lane_cluster$lane $x0 $core_y0 $x1 $cluster_top $names
}

# The bank pins run the whole height of the channel, so each carrier's
# channel logic gets the whole channel between the halos. Other cells are
# kept out, hold buffers too: the step that adds buffers at the bank inputs
# must add them to the channel's group before it legalizes them.
foreach carrier {0 1 2 3} {
  lassign [dict get $channels $carrier] x0 x1
  make_region bank_channel$carrier [expr {$x0 + $halo}] $bank_y0 \
    [expr {$x1 - $halo}] $bank_y1 [dict get $members channel$carrier]
}

#------------------------------------------------------------------------------
# Channel mouths
#------------------------------------------------------------------------------
# Soft blockages keep the placer from filling the channel ends, where the
# channel's wires leave for the south and north bands.
foreach carrier {0 1 2 3} {
  lassign [dict get $channels $carrier] x0 x1
  foreach {y0 y1} [list [expr {$bank_y0 - $mouth}] $bank_y0 $bank_y1 [expr {$bank_y1 + $mouth}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
}
