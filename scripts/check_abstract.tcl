#==============================================================================
# check_abstract.tcl
# Port slacks of the block, flat or as its abstract
#==============================================================================

# Run in a flow session (make handoff-check) at one mode and corner. CHECK_KIND
# is flat or handoff (the hand-off netlist, SPEF and constraints), project
# (the same netlist under the project's SDC, with its mean-arrival terms) or
# model (the LEF and Liberty views placed in a test top). Each port's worst
# setup and hold slack goes to CHECK_TABLE.

proc check_env {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "check_abstract: $name is not set"
  }
  return $::env($name)
}

proc check_file {path} {
  if { ![file readable $path] } {
    error "check_abstract: cannot read $path"
  }
  return $path
}

set kind   [check_env CHECK_KIND]
set mode   [check_env CHECK_MODE]
set corner [check_env CHECK_CORNER]
set design $::env(DESIGN_NAME)

switch $corner {
  SS      { set libraries $::env(SLOW_LIB_FILES) }
  FF      { set libraries $::env(FAST_LIB_FILES) }
  TT      { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "check_abstract: unknown corner $corner" }
}

#------------------------------------------------------------------------------
# Flat netlist with its parasitics
#------------------------------------------------------------------------------
if { $kind in {flat handoff project} } {
  read_lef [check_file $::env(TECH_LEF)]
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef [check_file $lef]
  }
  foreach library $libraries {
    read_liberty [check_file $library]
  }
  read_verilog [check_file [check_env CHECK_NETLIST]]
  link_design $design
  read_spef [check_file [check_env CHECK_SPEF]]

  if { $kind == "project" } {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
  }
  read_sdc [check_file [check_env CHECK_SDC]]
  set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Abstract placed in the test top
#------------------------------------------------------------------------------
# The top's ports carry the block's names and are wired straight to it, so
# the hand-off constraints apply unchanged, less the statements that name
# pins or library cells inside the block. The corner's cell libraries give
# the port drivers.
if { $kind == "model" } {
  read_lef [check_file $::env(TECH_LEF)]
  # Cell LEF for the row site
  read_lef [check_file $::env(SC_LEF)]
  read_lef [check_file [check_env CHECK_LEF]]
  foreach library $libraries {
    read_liberty [check_file $library]
  }
  read_liberty [check_file [check_env CHECK_LIBERTY]]
  read_verilog [check_file [check_env CHECK_TOP]]
  link_design ${design}_top

  # Block in a die 10 um larger on every side
  set block    [ord::get_db_block]
  set units    [$block getDbUnitsPerMicron]
  set instance [$block findInst u_block]
  if { $instance == "NULL" } {
    error "check_abstract: the test top has no instance u_block"
  }
  set master [$instance getMaster]
  set width  [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set die    [list 0 0 [expr {$width + 20}] [expr {$height + 20}]]
  initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
  $instance setOrient R0
  $instance setLocation [expr {10 * $units}] [expr {10 * $units}]
  $instance setPlacementStatus FIRM
  puts "CHECK-PLACED u_block [$master getName] $width x $height um at (10, 10)"

  # Constraints less the block's inner objects. A grade's constraints read
  # the main file beside them, which is copied in at that line.
  proc filter_sdc { path target } {
    set dropped 0
    set source [open [check_file $path]]
    set statement ""
    while { [gets $source line] >= 0 } {
      append statement $line "\n"
      if { [string index $line end] == "\\" } {
        continue
      }
      if { [regexp {^source .*\s(\S+\.sdc)\]\s*$} $statement -> name] } {
        incr dropped [filter_sdc [file join [file dirname $path] $name] $target]
      } elseif { [regexp {get_pins|get_lib_cells|^current_design} $statement] } {
        incr dropped
      } else {
        puts -nonewline $target $statement
      }
      set statement ""
    }
    close $source
    return $dropped
  }
  set filtered [check_env CHECK_TABLE].sdc
  set target [open $filtered w]
  set dropped [filter_sdc [check_env CHECK_SDC] $target]
  close $target
  puts "CHECK-SDC $dropped statements on inner pins or library cells left out"
  read_sdc $filtered
  set_propagated_clock [all_clocks]
}

if { $kind ni {flat handoff project model} } {
  error "check_abstract: unknown kind $kind"
}

#------------------------------------------------------------------------------
# Worst setup and hold slack at each port
#------------------------------------------------------------------------------
# A port's slack is the worst of the paths that start or end there
proc worst_slack {port side} {
  set slack [get_property $port slack_$side]
  if { ![string is double -strict $slack] || abs($slack) > 1e9 } {
    return NA
  }
  return [format %.2f $slack]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set table [open [check_env CHECK_TABLE] w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if { $port in $clock_ports } {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  set setup [worst_slack $object max]
  set hold  [worst_slack $object min]
  if { $setup != "NA" || $hold != "NA" } {
    incr timed
  }
  puts $table "$port\t$direction\t$setup\t$hold"
}
close $table

#------------------------------------------------------------------------------
# Supply straps joined from M8
#------------------------------------------------------------------------------
# A top grid of M8 stripes across the block must land vias on its M7 VDD
# and VSS pins through the abstract, as the top's own grid will.
if { $kind == "model" } {
  foreach net {VDD VSS} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType [expr {$net == "VDD" ? "POWER" : "GROUND"}]
  }
  add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name top -starts_with POWER
  add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 10.8 -offset 2 -starts_with POWER
  define_pdn_grid -macro -name block -instances u_block -starts_with POWER
  add_pdn_connect -grid block -layers {M7 M8}
  pdngen

  set counts [open [check_env CHECK_TABLE].supply w]
  foreach net {VDD VSS} {
    set vias 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] } {
          incr vias
        }
      }
    }
    puts $counts "$net\t$vias"
  }
  close $counts
}
puts "CHECK-DONE $kind $mode $corner: $timed ports timed"
