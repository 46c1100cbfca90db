#==============================================================================
# cts_repair.tcl
# Regions, macro clocks, ctl balance and repair after the trees
#==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] scan_keep.tcl]

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Regions set again
#------------------------------------------------------------------------------
foreach item $::lifted_regions {
  lassign $item name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    set inst [$block findInst $member]
    if { $inst != "NULL" } {
      $group addInst $inst
    }
  }
}
join_regions

#------------------------------------------------------------------------------
# Macro clock pins onto the register trees
#------------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own beside the nearest leaf of
# its clock that feeds registers through buffers alone. The macro is never
# behind a clock gate, and its pin loads no register leaf.
#
# The buffer is driven from MACRO_CLOCK_LEAD levels above that leaf, so the
# macro is clocked ahead of the registers around it. The macros' hold of
# 50 ps at every corner then needs fewer hold buffers at their inputs, and
# their read data leave earlier. Setup into the macros pays the same lead.
proc leaf_nets { root } {
  set leaves {}
  set queue [list [list $root 0]]
  set seen [dict create [$root getName] 1]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net inverted
    set feeds_registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        set feeds_registers 1
        continue
      }
      if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        set output [$inst findITerm Y]
        set next [$output getNet]
        if { $next != "NULL" && ![dict exists $seen [$next getName]] } {
          dict set seen [$next getName] 1
          set flip [string match *INV* $master]
          lappend queue [list $next [expr {$inverted ^ $flip}]]
        }
      }
    }
    if { $feeds_registers && !$inverted } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach item $::macro_clock_pins {
  lassign $item inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [leaf_nets [$block findNet $root_name]] {
    set driver [net_driver $net]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 953 "No register leaf of $root_name for $inst_name/$pin_name"
  }

  set source_net [[$best findITerm A] getNet]
  for {set level 0} {$level < $::env(MACRO_CLOCK_LEAD)} {incr level} {
    set driver [net_driver $source_net]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set source_net [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$pin_x - $width - round(2.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 [format "%s/%s on %s beside %s, %.1f um away, driven from %s" \
    $inst_name $pin_name [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}] \
    [$source_net getName]]
  incr index
}
global_connect

#------------------------------------------------------------------------------
# Scan chains by clock leaf
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_reorder.tcl]

#------------------------------------------------------------------------------
# ctl_clk tree to the core_clk tree's insertion
#------------------------------------------------------------------------------
# The two clocks are edge-aligned and timed both ways, so the tree builder's
# short ctl_clk tree would cost setup from core to ctl and hold the other
# way. Buffers at its root bring the mean arrival at its registers to that
# of the core registers, at the slow corner that the trees are built for.
set ::clock_tree_built 1
read_sdc -mode func $::env(PROJECT_SDC)
estimate_parasitics -placement

lassign $::env(CTS_BALANCE) late_clock reference_clock
set target [mean_clock_arrival $reference_clock slow]
set arrival [mean_clock_arrival $late_clock slow]
set port_box [[$block findBTerm $late_clock] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
puts [format "%s mean arrival %.1f ps, %s %.1f ps" $late_clock $arrival $reference_clock $target]

set step 0.0
set added 0
while { $added < $::env(CTS_BALANCE_MAX_BUFFERS) } {
  set gap [expr {$target - $arrival}]
  if { $gap <= max($step / 2.0, 0.0) || ($added == 0 && $gap < 5.0) } {
    break
  }
  incr added
  insert_buffer -net $late_clock -buffer_cell $::env(CTS_BALANCE_BUFFER) \
    -buffer_name ${late_clock}_delay -net_name ${late_clock}_delay \
    -location [list $port_x [expr {$port_y - 1.0 * $added}]]
  estimate_parasitics -placement
  set later [mean_clock_arrival $late_clock slow]
  set step [expr {$later - $arrival}]
  set arrival $later
}
puts [format "%s: %d buffers at the root, mean arrival %.1f ps against %.1f ps" \
  $late_clock $added $arrival $target]

#------------------------------------------------------------------------------
# Constraints after the trees
#------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which is
# known only now.
read_sdc -mode func $::env(PROJECT_SDC)

# Shift and capture have port budgets and reset paths of their own, so the
# scan mode gets scenes at both corners and is repaired with the function
# mode. Only the function mode's constraints go on to the later stages.
read_sdc -mode scan $::env(SCAN_MODE_SDC)
define_scene scan_slow -mode scan -liberty $::env(SLOW_LIB_FILES)
define_scene scan_fast -mode scan -liberty $::env(FAST_LIB_FILES)
set_mode func
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

#------------------------------------------------------------------------------
# Setup and hold repair
#------------------------------------------------------------------------------
keep_scan_muxes cts
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
