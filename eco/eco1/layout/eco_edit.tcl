#==============================================================================
# eco_edit.tcl
# Patch, scan and placement of the ECO on the routed layout
#==============================================================================

source [file join [file dirname [info script]] eco_procs.tcl]

set step_start [clock seconds]
read_db $::env(ECO1_START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
eco_index

set ::eco_touched [dict create]
set ::eco_released {}
set ::eco_new_cells {}
set ::eco_new_registers {}
set ::eco_removed_registers {}
set ::eco_reconnected 0

# Fillers take every free site, and come back after routing
remove_fillers

#------------------------------------------------------------------------------
# Patch
#------------------------------------------------------------------------------
source $::env(ECO1_EDITS)
utl::info FLW 1110 "Patch: [llength $::eco_new_cells] cells added, $::eco_reconnected pins connected"

eco_read_chains $::env(ECO1_START_CHAINS)
set start_longest [dict create]
dict for {chain order} $::eco_chains {
  set clock [dict get $::eco_chain_clock $chain]
  if { ![dict exists $start_longest $clock] || [dict get $start_longest $clock] < [llength $order] } {
    dict set start_longest $clock [llength $order]
  }
}

#------------------------------------------------------------------------------
# Removed registers
#------------------------------------------------------------------------------
# Each leaves its chain, whose next scan input takes the removed flip-flop's
# own scan input net.
foreach inst $::eco_removed_registers {
  set name [eco_key [$inst getName]]
  set place [eco_chain_of $name]
  if { $place == {} } {
    utl::error FLW 1111 "$name is on no scan chain"
  }
  lassign $place chain position
  set scan_net [[eco_scan_input $inst] getNet]
  set next_input [eco_chain_next_input $chain $position]
  eco_touch [$next_input getNet]
  lappend ::eco_released [$next_input getNet]
  $next_input disconnect
  $next_input connect $scan_net
  eco_touch $scan_net
  dict set ::eco_chains $chain [lreplace [dict get $::eco_chains $chain] $position $position]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      eco_touch $net
      lappend ::eco_released $net
    }
  }
  dict unset ::eco_insts $name
  odb::dbInst_destroy $inst
}
utl::info FLW 1112 "[llength $::eco_removed_registers] registers removed from the layout and their chains"

#------------------------------------------------------------------------------
# Dead logic
#------------------------------------------------------------------------------
# A cell goes once none of its outputs has a load, and its inputs are looked
# at again. Registers, macros and cells without outputs stay.
proc eco_sweep { nets } {
  set removed 0
  set block [ord::get_db_block]
  set queue {}
  foreach net $nets {
    lappend queue [$net getName]
  }
  set queue [lsort -unique $queue]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    if { $driver == "" } {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if { [$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]] } {
      continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if { $other == "NULL" || [$other getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        if { $other != $net && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0) } {
          set busy 1
        }
      } else {
        lappend inputs $other
      }
    }
    if { $busy } {
      continue
    }
    set input_names {}
    foreach other $inputs {
      eco_touch $other
      lappend input_names [$other getName]
    }
    dict unset ::eco_insts [eco_key [$driver getName]]
    # A cell of the patch that a later exact copy left unloaded goes too
    set ::eco_new_cells [lsearch -all -inline -exact -not $::eco_new_cells $driver]
    set outputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
    foreach output $outputs {
      dict unset ::eco_touched [eco_key [$output getName]]
      odb::dbNet_destroy $output
    }
    lappend queue {*}$input_names
  }
  return $removed
}
set swept [eco_sweep [lsort -unique $::eco_released]]
utl::info FLW 1113 "$swept cells left without loads removed"

#------------------------------------------------------------------------------
# First locations of the new cells
#------------------------------------------------------------------------------
# Each new cell starts at the mean of the cells and ports that it connects
# to, new cells by their latest mean, over a few rounds.
set is_new [dict create]
foreach inst $::eco_new_cells {
  dict set is_new [$inst getId] 1
}
set location [dict create]
for { set round 0 } { $round < 12 } { incr round } {
  foreach inst $::eco_new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      set pins [$net getITerms]
      if { [llength $pins] > 40 } {
        continue
      }
      foreach other $pins {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        set key [$neighbour getId]
        if { [dict exists $location $key] } {
          lassign [dict get $location $key] x y
        } elseif { [$neighbour isPlaced] } {
          lassign [eco_center $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if { $count > 0 } {
      dict set location [$inst getId] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
# A mean over a macro is moved to the macro's nearest edge, where the
# channels hold free sites
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {id point} $location {
  lassign $point x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
      dict set location $id [list $x $y]
      break
    }
  }
}

foreach inst $::eco_new_cells {
  if { ![dict exists $location [$inst getId]] } {
    utl::error FLW 1114 "[$inst getName] is connected to nothing placed"
  }
  lassign [dict get $location [$inst getId]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

#------------------------------------------------------------------------------
# Clock and scan enable of new flip-flops
#------------------------------------------------------------------------------
# A new flip-flop takes the clock leaf and scan_en net of the nearest
# flip-flop that its clock reaches through buffers alone. With
# ECO_LEAF_NEW_SINKS set, a leaf takes at most that many new flip-flops, so
# that a unit of many new flip-flops spread by their padding does not load
# one leaf buffer past the clock slew limit.
set leaf_room ""
if { [info exists ::env(ECO_LEAF_NEW_SINKS)] && $::env(ECO_LEAF_NEW_SINKS) != "" } {
  set leaf_room $::env(ECO_LEAF_NEW_SINKS)
}
set new_on_leaf [dict create]
set root_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] || [dict exists $is_new [$inst getId]] } {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if { ![dict exists $root_of [$leaf getId]] } {
    dict set root_of [$leaf getId] [eco_clock_root $leaf]
  }
  lappend flops [list $inst [dict get $root_of [$leaf getId]] {*}[eco_center $inst]]
}

foreach item $::eco_new_registers {
  lassign $item inst root
  lassign [eco_center $inst] x y
  set best ""
  foreach flop $flops {
    lassign $flop other other_root other_x other_y
    if { $other_root != $root } {
      continue
    }
    set other_leaf [[[$other findITerm CLK] getNet] getId]
    if { $leaf_room != "" && [dict exists $new_on_leaf $other_leaf] &&
         [dict get $new_on_leaf $other_leaf] >= $leaf_room } {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 1115 "No ungated leaf of $root for [$inst getName]"
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  dict incr new_on_leaf [[[$best findITerm CLK] getNet] getId]
  utl::info FLW 1116 [format "%s on %s beside %s, %.1f um away" [$inst getName] \
    [[[$inst findITerm CLK] getNet] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
# New flip-flops join a chain of their clock that has room, ahead of the
# nearest flip-flop on it. A new synchronizer's two stages go in together,
# and never between an old synchronizer's stages.
set new_by_register [dict create]
foreach item $::eco_new_registers {
  lassign $item inst root
  dict set new_by_register [regsub {\$.*$} [eco_key [$inst getName]] {}] $item
}
set units {}
set grouped [dict create]
dict for {register item} $new_by_register {
  if { [dict exists $grouped $register] } {
    continue
  }
  if { [regexp {^(.*[./]u_sync_[^./]+[./])stage1(.*)$} $register -> prefix bit] &&
       [dict exists $new_by_register "${prefix}q${bit}"] } {
    lappend units [list [lindex $item 1] [lindex $item 0] [lindex [dict get $new_by_register "${prefix}q${bit}"] 0]]
    dict set grouped "${prefix}q${bit}" 1
  } elseif { [regexp {^(.*[./]u_sync_[^./]+[./])q(.*)$} $register -> prefix bit] &&
             [dict exists $new_by_register "${prefix}stage1${bit}"] } {
    continue
  } else {
    lappend units [list [lindex $item 1] [lindex $item 0]]
  }
  dict set grouped $register 1
}

# No chain grows past the longest of its clock before the ECO, or past an
# even share of the clock's flip-flops where that is more.
set cap [dict create]
set adding [dict create]
foreach unit $units {
  set members [lassign $unit root]
  dict incr adding $root [llength $members]
}
dict for {root count} $adding {
  set longest [dict get $start_longest $root]
  set total $count
  set chains 0
  dict for {chain order} $::eco_chains {
    if { [dict get $::eco_chain_clock $chain] == $root } {
      incr total [llength $order]
      incr chains
    }
  }
  if { $chains == 0 } {
    utl::error FLW 1123 "No scan chain of $root"
  }
  set share [expr {($total + $chains - 1) / $chains}]
  dict set cap $root [expr {min(max($longest, $share), $::env(SCAN_MAX_LENGTH))}]
  utl::info FLW 1124 "$count new flip-flops of $root go into $chains chains of at most [dict get $cap $root]"
}

foreach unit $units {
  set members [lassign $unit root]
  lassign [eco_center [lindex $members 0]] x y
  set best ""
  dict for {chain order} $::eco_chains {
    if { [dict get $::eco_chain_clock $chain] != $root ||
         [llength $order] + [llength $members] > [dict get $cap $root] } {
      continue
    }
    set position 0
    foreach name $order {
      set plain [regsub {\$.*$} $name {}]
      # Not between the two stages of a synchronizer
      if { ![regexp {[./]u_sync_[^./]+[./]q} $plain] && ![regexp {^u_rst_[^./]+[./]u_stage2$} $plain] } {
        lassign [eco_center [eco_inst $name]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if { $best == "" || $distance < $best_distance } {
          set best [list $chain $position]
          set best_distance $distance
        }
      }
      incr position
    }
  }
  if { $best == "" } {
    utl::error FLW 1117 "No chain of $root has room for [[lindex $members 0] getName]"
  }
  lassign $best chain position
  set order [dict get $::eco_chains $chain]
  set input [eco_scan_input [eco_inst [lindex $order $position]]]
  set net [$input getNet]
  eco_touch $net
  $input disconnect
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $input connect $net
  eco_touch $net
  set names {}
  foreach inst $members {
    lappend names [eco_key [$inst getName]]
  }
  dict set ::eco_chains $chain [linsert $order $position {*}$names]
  utl::info FLW 1118 [format "%s joined chain %d at position %d, %.1f um from its next flip-flop" \
    [join $names " and "] $chain $position [expr {double($best_distance) / $dbu}]]
}

#------------------------------------------------------------------------------
# Legal places for the new cells alone
#------------------------------------------------------------------------------
# The legalizer keeps cells that are not members out of a placement region,
# so a unit's new cells went to the nearest sites outside its lane cluster:
# the channel mouth above it, or the far side of its buffer. With
# ECO_JOIN_REGIONS set, a new cell whose mean location lies in a region
# joins that region's group.
proc eco_join_region { inst } {
  if { ![info exists ::env(ECO_JOIN_REGIONS)] || $::env(ECO_JOIN_REGIONS) == "" } {
    return
  }
  lassign [eco_center $inst] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        [[ord::get_db_block] findGroup [$region getName]] addInst $inst
        return
      }
    }
  }
}

foreach inst $::eco_new_cells {
  eco_join_region $inst
}
set status [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $is_new [$inst getId]] && [$inst getPlacementStatus] == "PLACED" } {
    dict set status [$inst getId] 1
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Where the start has few free sites near a unit, its new cells fill the
# nearest patch of free rows, too densely for their wires. A padding of their
# own spreads them.
if { [info exists ::env(ECO_NEW_CELL_PADDING)] && $::env(ECO_NEW_CELL_PADDING) != "" } {
  set_placement_padding -instances $::eco_new_cells \
    -left $::env(ECO_NEW_CELL_PADDING) -right $::env(ECO_NEW_CELL_PADDING)
}
set wanted [dict create]
foreach inst $::eco_new_cells {
  dict set wanted [$inst getId] [eco_center $inst]
}
detailed_placement

#------------------------------------------------------------------------------
# Loads left without a driver
#------------------------------------------------------------------------------
# The patch can reuse a layout net whose cone reads the output of a removed
# register, because it takes an undriven net at 0 in both its match and its
# proof. Such nets join one tie-low net for each 20 um square of their first
# load, so that the layout holds the function that the netlist check proves.
# The ties are placed after the patch's cells, at the mean of their loads,
# so that they take no site that a patch cell would have had.
set tie_nets [dict create]
set undriven {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driven 0
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driven 1
    } else {
      lappend loads $iterm
    }
  }
  if { !$driven && [llength $loads] > 0 } {
    lappend undriven [list $net $loads]
  }
}
set square [expr {20 * $dbu}]
set ties {}
foreach item $undriven {
  lassign $item net loads
  lassign [eco_center [[lindex $loads 0] getInst]] x y
  set key "[expr {$x / $square}]_[expr {$y / $square}]"
  if { ![dict exists $tie_nets $key] } {
    set name "eco_tie_lo_$key"
    eco_create_cell $name TIELOx1_ASAP7_75t_L
    eco_create_net "${name}_net"
    [[eco_inst $name] findITerm L] connect [eco_net "${name}_net"]
    dict set tie_nets $key [eco_net "${name}_net"]
    lappend ties [eco_inst $name]
  }
  set tie_net [dict get $tie_nets $key]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tie_net
  }
  utl::info FLW 1125 "[$net getName] had [llength $loads] loads and no driver, tied low"
  dict unset ::eco_touched [eco_key [$net getName]]
  odb::dbNet_destroy $net
}

if { [llength $ties] > 0 } {
  foreach inst $::eco_new_cells {
    if { $inst ni $ties } {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach tie $ties {
    set sum_x 0
    set sum_y 0
    set loads [lsearch -all -inline -not [[[$tie findITerm L] getNet] getITerms] [$tie findITerm L]]
    foreach iterm $loads {
      lassign [eco_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    $tie setLocation [expr {$x - [[$tie getMaster] getWidth] / 2}] [expr {$y - [[$tie getMaster] getHeight] / 2}]
    $tie setPlacementStatus PLACED
    eco_join_region $tie
    dict set wanted [$tie getId] [list $x $y]
  }
  if { [info exists ::env(ECO_NEW_CELL_PADDING)] && $::env(ECO_NEW_CELL_PADDING) != "" } {
    set_placement_padding -instances $ties \
      -left $::env(ECO_NEW_CELL_PADDING) -right $::env(ECO_NEW_CELL_PADDING)
  }
  detailed_placement
  foreach inst $::eco_new_cells {
    $inst setPlacementStatus PLACED
  }
}

foreach inst [$block getInsts] {
  if { [dict exists $status [$inst getId]] } {
    $inst setPlacementStatus PLACED
  }
}

# How far legal sites were from where the new cells wanted to be
set moves {}
foreach inst $::eco_new_cells {
  lassign [dict get $wanted [$inst getId]] x0 y0
  lassign [eco_center $inst] x1 y1
  lappend moves [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] [$inst getName] \
    [format "%.1f %.1f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]]
}
set moves [lsort -real -decreasing -index 0 $moves]
set far 0
foreach move $moves {
  if { [lindex $move 0] > 10.0 } {
    incr far
  }
}
utl::info FLW 1121 "$far new cells placed over 10 um from their mean location"
foreach move [lrange $moves 0 9] {
  utl::info FLW 1122 [format "%s placed %.1f um from %s" [lindex $move 1] [lindex $move 0] [lindex $move 2]]
}
check_placement -verbose

global_connect

#------------------------------------------------------------------------------
# Results of the step
#------------------------------------------------------------------------------
eco_write_chains $::env(RESULTS_DIR)/scan_chains.tsv

set handle [open $::env(ECO1_TOUCHED) w]
foreach net [$block getNets] {
  if { [dict exists $::eco_touched [eco_key [$net getName]]] } {
    puts $handle [$net getName]
  }
}
close $handle

set handle [open $::env(ECO1_NEW_CELLS) w]
foreach inst $::eco_new_cells {
  puts $handle [eco_key [$inst getName]]
}
close $handle

write_db $::env(RESULTS_DIR)/eco1_1_edit.odb
utl::info FLW 1120 [format "ECO edit: %d cells added, %d registers removed, %d cells swept, %d nets touched, %d s" \
  [llength $::eco_new_cells] [llength $::eco_removed_registers] $swept [dict size $::eco_touched] \
  [expr {[clock seconds] - $step_start}]]
