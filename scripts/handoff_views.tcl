#==============================================================================
# handoff_views.tcl
# Hand-off views of the final layout, one corner
#==============================================================================

# Run in a flow session (make handoff). HANDOFF_STEP is constraints, model or
# physical; the first two also take HANDOFF_MODE and HANDOFF_CORNER. Only one
# corner's libraries are read, so that each view holds that corner's delays
# alone.

proc handoff_env {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "handoff_views: $name is not set"
  }
  return $::env($name)
}

set step   [handoff_env HANDOFF_STEP]
set work   [handoff_env HANDOFF_WORK]
set stage  [handoff_env HANDOFF_STAGE]
set design $::env(DESIGN_NAME)
file mkdir $work

#------------------------------------------------------------------------------
# Physical views
#------------------------------------------------------------------------------
if { $step == "physical" } {
  read_db $::env(RESULTS_DIR)/$stage.odb

  # Fill, tap and decap cells are the masters without a signal pin
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signals
        }
      }
      if { $signals == 0 } {
        lappend physical [$master getName]
      }
    }
  }
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { $name in $physical } {
      dict incr used $name
    }
  }
  set report [open $work/physical_cells.tsv w]
  dict for {name count} $used {
    puts $report "$name\t$count"
  }
  close $report

  write_verilog $work/${design}_physical.v
  write_verilog -remove_cells [dict keys $used] $work/$design.v

  # Every layer that the block uses is blocked over the whole outline. The
  # top reaches the block only at its edge pins and, from M8, at the M7
  # supply straps.
  write_abstract_lef -bloat_occupied_layers $work/$design.lef
  puts "HANDOFF-DONE physical"
  exit 0
}

#------------------------------------------------------------------------------
# One corner's libraries, the layout and its parasitics
#------------------------------------------------------------------------------
set mode   [handoff_env HANDOFF_MODE]
set corner [handoff_env HANDOFF_CORNER]
set name   ${design}_${mode}_$corner

switch $corner {
  SS      { set libraries $::env(SLOW_LIB_FILES) }
  FF      { set libraries $::env(FAST_LIB_FILES) }
  TT      { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "handoff_views: unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_spef $::env(RESULTS_DIR)/$stage.spef

#------------------------------------------------------------------------------
# Constraints with the mean-arrival terms as numbers
#------------------------------------------------------------------------------
# A port delay given with -reference_pin counts from that register's clock
# arrival. The wrapper takes the pin off and moves the delay by the arrival
# that sign-off's timer uses, late for -max and early for -min: added for
# inputs, taken off for outputs. The flow's timer takes the opposite edge
# for outputs, which would cost output paths the register's early-to-late
# gap (34 ps for core_clk at SS).
if { $step == "constraints" } {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set ::handoff_arrivals {}

  rename set_input_delay  ::handoff_set_input_delay
  rename set_output_delay ::handoff_set_output_delay

  proc handoff_port_delay {direction arguments} {
    set kept {}
    set values {}
    set clock ""
    set reference ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if { $word == "-clock" } {
        incr index
        set clock [lindex $arguments $index]
        lappend kept -clock $clock
      } elseif { $word == "-reference_pin" } {
        incr index
        set reference [lindex $arguments $index]
      } elseif { [string match -* $word] && ![string is double -strict $word] } {
        lappend kept $word
      } else {
        lappend values $word
      }
    }
    if { [llength $values] != 2 } {
      error "handoff_views: set_${direction}_delay $arguments has no single delay and object list"
    }
    lassign $values delay objects

    if { $reference != "" } {
      set side [expr {"-min" in $kept ? "min" : "max"}]
      set arrival [get_property $reference arrival_${side}_rise]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e9 } {
        error "handoff_views: no clock arrival at [get_full_name $reference]"
      }
      set sign [expr {$direction == "input" ? 1 : -1}]
      set resolved [expr {$delay + $sign * $arrival}]
      dict set ::handoff_arrivals [list $clock $direction $side $delay] \
        [list [get_full_name $reference] $arrival $resolved]
      set delay [format %.4f $resolved]
    }
    ::handoff_set_${direction}_delay {*}$kept $delay $objects
  }
  proc set_input_delay {args} {
    handoff_port_delay input $args
  }
  proc set_output_delay {args} {
    handoff_port_delay output $args
  }

  read_sdc [handoff_env HANDOFF_SDC]
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $work/$name.sdc

  # Arrivals behind each resolved delay, for the file's header
  set table [open $work/$name.arrivals.tsv w]
  puts $table "clock\tport\tside\treference\tarrival_ps\tbudget_ps\tresolved_ps"
  foreach key [lsort [dict keys $::handoff_arrivals]] {
    lassign $key clock direction side delay
    lassign [dict get $::handoff_arrivals $key] reference arrival resolved
    puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" \
      $clock $direction $side $reference $arrival $delay $resolved]
  }
  close $table
  puts "HANDOFF-DONE constraints $mode $corner"
  exit 0
}

#------------------------------------------------------------------------------
# Timing model
#------------------------------------------------------------------------------
# Read from the hand-off constraints without set_driving_cell, because the
# model would otherwise carry the clock driver's delay in every arc, and the
# top adds its own driver. The ports in HANDOFF_MODEL_FREE (none unless set)
# also lose their case value, so that the model leaves them free: with
# scan_en held at 1 the model writer gave one port's hold check 6.2 ps over
# the flat netlist's (flow run C1, views of sign-off run S14).
if { $step == "model" } {
  set free {}
  if { [info exists ::env(HANDOFF_MODEL_FREE)] } {
    set free $::env(HANDOFF_MODEL_FREE)
  }
  set freed {}
  set source [open $work/$name.sdc]
  set model_sdc [open $work/${name}_model.sdc w]
  set dropped 0
  while { [gets $source line] >= 0 } {
    if { [string match "set_driving_cell *" $line] } {
      incr dropped
      continue
    }
    if { [regexp {^set_case_analysis [01] \[get_ports \{([^\}]+)\}\]$} $line -> port] &&
         $port in $free } {
      lappend freed $port
      continue
    }
    puts $model_sdc $line
  }
  close $source
  close $model_sdc
  if { $dropped == 0 } {
    error "handoff_views: $name.sdc has no set_driving_cell to leave out"
  }
  foreach port $free {
    if { $port ni $freed } {
      error "handoff_views: $name.sdc holds no case value on $port to leave out"
    }
  }

  read_sdc $work/${name}_model.sdc
  write_timing_model -library_name $name -cell_name $design $work/$name.lib
  puts "HANDOFF-DONE model $mode $corner"
  exit 0
}

error "handoff_views: unknown step $step"
