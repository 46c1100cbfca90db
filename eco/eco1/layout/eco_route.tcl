#==============================================================================
# eco_route.tcl
# Repair and routing of the nets that the ECO touched
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(ECO1_FLOW_DIR)/stage_report.tcl

set step_start [clock seconds]
read_db $::env(RESULTS_DIR)/eco1_1_edit.odb
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# Release 1.1 adds bounded paths from the reset ports to the port holds
set ::clock_tree_built 1
read_sdc $::env(ECO1_FLOW_SDC)
read_sdc -mode func $::env(ECO1_FLOW_SDC)
if { $::env(ECO1_HOLD_SDC) != "" && [file exists $::env(ECO1_HOLD_SDC)] } {
  read_sdc -mode func $::env(ECO1_HOLD_SDC)
  utl::info FLW 1130 "Constraints of release 1.1 read from $::env(ECO1_HOLD_SDC)"
} else {
  utl::warn FLW 1131 "No constraints of release 1.1: the paths to the port holds are timed as in 1.0"
}

# Shift and capture are repaired with the function mode, as after the clock
# trees. Only the function mode's constraints go on to the final report.
read_sdc -mode scan $::env(SCAN_MODE_SDC)
define_scene scan_slow -mode scan -liberty $::env(SLOW_LIB_FILES)
define_scene scan_fast -mode scan -liberty $::env(FAST_LIB_FILES)
set_mode func

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set tool_hook $::env(TOOL_HOOKS)/repair_options.tcl
if { [file exists $tool_hook] } {
  source $tool_hook
}

#------------------------------------------------------------------------------
# Touched nets and new cells
#------------------------------------------------------------------------------
proc read_names { file } {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

set touched [dict create]
set touched_names {}
foreach name [read_names $::env(ECO1_TOUCHED)] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set touched [$net getId] $net
    lappend touched_names $name
  }
}
set new_cells [dict create]
foreach name [read_names $::env(ECO1_NEW_CELLS)] {
  set inst [$block findInst [eco_db_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 1132 "New cell $name is missing"
  }
  dict set new_cells [$inst getId] $inst
}

# Pins of every net, to find the nets that repair changes
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair may change the new cells and the touched nets alone. The held
# cells are also locked in place, since repair moves cells along late paths
# even where it may not change them.
set held_cells 0
set locked [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $new_cells [$inst getId]] } {
    $inst setDoNotTouch 1
    incr held_cells
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      dict set locked [$inst getId] $inst
    }
  }
}
set held_nets 0
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getId]] && [$net getSigType] ni {POWER GROUND} } {
    $net setDoNotTouch 1
    incr held_nets
  }
}
utl::info FLW 1133 "[dict size $new_cells] cells and [dict size $touched] nets free for repair, $held_cells cells and $held_nets nets held"

#------------------------------------------------------------------------------
# Global routes of the touched nets
#------------------------------------------------------------------------------
global_route -start_incremental
set destroyed 0
dict for {id net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
utl::info FLW 1134 "$destroyed touched nets lost their wires and were routed globally"

estimate_parasitics -global_routing
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Nets whose pins changed since the snapshot lose their wires
proc release_changed_wires { before } {
  upvar rerouted rerouted
  set block [ord::get_db_block]
  set changed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $before $name] || [dict get $before $name] != [net_pins $net] } {
      dict set rerouted $name 1
      incr changed
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  return $changed
}

proc snapshot { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set rerouted [dict create]
foreach name $touched_names {
  dict set rerouted $name 1
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
release_changed_wires $pins_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_repair.rpt

estimate_parasitics -global_routing
puts "After repair, on global routes"
report_stage eco1_2_repair
write_db $::env(RESULTS_DIR)/eco1_2_repair.odb

#------------------------------------------------------------------------------
# Detailed routing
#------------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Both modes on extracted wires; the final report times the function mode
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "After detailed routing, extracted"
report_stage eco1_3_route
write_db $::env(RESULTS_DIR)/eco1_3_route.odb

#------------------------------------------------------------------------------
# Hold on extracted wires
#------------------------------------------------------------------------------
# The new scan steps and the short new paths lost up to 5 ps of hold from
# the global routes to the extracted wires, so hold is repaired once more
# on the touched nets, and the few new buffers are routed.
set pins_routed [snapshot]
global_route -start_incremental
repair_timing_helper -hold

# Repair leaves a few ends under the margin (RSZ-0064), some of them on
# held nets whose hold the new clock sinks changed through their leaf. Each
# end under half the margin, which the start layout never was, gets a
# delay cell of its own ahead of the pin, where setup has room for it.
set delay_cell HB1xp67_ASAP7_75t_R
set padded 0
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]] {
  set pin [get_property $path_end endpoint]
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } {
    continue
  }
  [sta::sta_to_db_net $net] setDoNotTouch 0
  set setup [find_timing_paths -path_delay max -scenes slow -to $pin]
  if { $setup == "" || [get_property [lindex $setup 0] slack] < 100.0 } {
    continue
  }
  incr padded
  set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set held [$load isDoNotTouch]
  $load setDoNotTouch 0
  insert_buffer -load_pins $pin -buffer_cell $delay_cell \
    -buffer_name eco1_hold_$padded -net_name eco1_hold_$padded
  $load setDoNotTouch $held
  utl::info FLW 1137 [format "%s: hold slack %.1f ps, delay cell added" [get_full_name $pin] \
    [get_property $path_end slack]]
}
detailed_placement
set changed [release_changed_wires $pins_routed]
global_route -end_incremental
utl::info FLW 1136 "$changed nets changed by hold repair on extracted wires"
if { $changed > 0 } {
  detailed_route {*}$route_args
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts "After hold repair on extracted wires"
  report_stage eco1_4_hold
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
dict for {id inst} $locked {
  $inst setPlacementStatus PLACED
}

#------------------------------------------------------------------------------
# Fill and supplies
#------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set handle [open $::env(REPORTS_DIR)/eco1_rerouted_nets.txt w]
foreach name [lsort [dict keys $rerouted]] {
  puts $handle $name
}
close $handle

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 1135 [format "ECO routing: %d nets routed again, %d s" [dict size $rerouted] \
  [expr {[clock seconds] - $step_start}]]
