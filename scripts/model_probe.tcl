#==============================================================================
# model_probe.tcl
# One port's hold constraint in the timing model and in the flat netlist
#==============================================================================

# Run in a flow session (make compact-model-probe), one case variant a
# session. The flat hand-off netlist with its SPEF is timed under the
# hand-off constraints less set_driving_cell (so the ports switch in zero
# time), with the case values of MODEL_PROBE_CASES put in place of the
# file's ("port:value", value "-" for a port left free).
# The timing model is then written in the same session. For each edge of
# the port the script prints the hold constraint that the flat netlist
# implies, the port's minimum input delay less the clock's hold uncertainty
# and the hold slack, beside the model's table entry at zero transition on
# both pins, which is the same figure. Nothing is kept.

proc probe_env {name} {
  if { ![info exists ::env($name)] } {
    error "model_probe: $name is not set"
  }
  return $::env($name)
}

proc probe_file {path} {
  if { ![file readable $path] } {
    error "model_probe: cannot read $path"
  }
  return $path
}

set design  $::env(DESIGN_NAME)
set port    [probe_env MODEL_PROBE_PORT]
set sdc     [probe_file [probe_env MODEL_PROBE_SDC]]
set variant [probe_env MODEL_PROBE_CASES]
set work    [probe_env MODEL_PROBE_WORK]
file mkdir $work

read_lef [probe_file $::env(TECH_LEF)]
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef [probe_file $lef]
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty [probe_file $library]
}
read_verilog [probe_file [probe_env MODEL_PROBE_NETLIST]]
link_design $design
read_spef [probe_file [probe_env MODEL_PROBE_SPEF]]

# The hand-off constraints less set_driving_cell, as the model step reads
# them, but with every case value kept
set source [open $sdc]
set filtered $work/constraints.sdc
set target [open $filtered w]
set dropped 0
while { [gets $source line] >= 0 } {
  if { [string match "set_driving_cell *" $line] } {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if { $dropped == 0 } {
  error "model_probe: $sdc has no set_driving_cell to leave out"
}
read_sdc $filtered
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Case values of the variant
#------------------------------------------------------------------------------
foreach entry $variant {
  if { ![regexp {^([A-Za-z_0-9]+):([01-])$} $entry -> name value] } {
    error "model_probe: case entry $entry is not port:0, port:1 or port:-"
  }
  set object [get_ports $name]
  if { $object == "" } {
    error "model_probe: no port $name"
  }
  unset_case_analysis $object
  if { $value != "-" } {
    set_case_analysis $value $object
  }
}

#------------------------------------------------------------------------------
# Minimum input delay and hold uncertainty from the constraints file
#------------------------------------------------------------------------------
set file [open $sdc]
set text [read $file]
close $file
set input_delay ""
set clock ""
set delay_pattern [string map [list PORT $port] \
  {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min .*\[get_ports \{PORT\}\]}]
foreach line [split $text "\n"] {
  if { [regexp $delay_pattern $line -> value name] } {
    set input_delay $value
    set clock $name
  }
}
if { $input_delay == "" } {
  error "model_probe: $sdc has no minimum input delay on $port"
}
set uncertainty_pattern [string map [list CLOCK $clock] {set_clock_uncertainty -hold (\S+) CLOCK\n}]
if { ![regexp $uncertainty_pattern $text -> uncertainty] } {
  error "model_probe: $sdc has no hold uncertainty on $clock"
}

#------------------------------------------------------------------------------
# Flat figures and the model's
#------------------------------------------------------------------------------
set flat {}
foreach edge {rise fall} {
  set paths [find_timing_paths -path_delay min -${edge}_from [get_ports $port]]
  if { [llength $paths] == 0 } {
    dict set flat $edge NA
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  dict set flat $edge [format %.2f [expr {$input_delay - $uncertainty - $slack}]]
}

set model $work/model.lib
write_timing_model -library_name probe -cell_name $design $model
set file [open $model]
set text [read $file]
close $file
set start [string first "pin(\"$port\")" $text]
if { $start < 0 } {
  error "model_probe: the model has no pin $port"
}
set end [string first "pin(\"" $text [expr {$start + 1}]]
set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
set hold [string first "timing_type : hold_rising;" $body]
if { $hold < 0 } {
  error "model_probe: the model has no hold check on $port"
}
set body [string range $body $hold end]
set entries {}
foreach edge {rise fall} {
  set table_pattern [string map [list EDGE $edge] {EDGE_constraint\([^)]*\) \{\s*values\("([-0-9.]+),}]
  if { ![regexp $table_pattern $body -> value] } {
    error "model_probe: no $edge constraint table on $port"
  }
  dict set entries $edge $value
}

set label [expr {$variant eq "" ? "file's own cases" : $variant}]
puts [format "MODEL-PROBE %-28s rise flat %7s model %7s   fall flat %7s model %7s" \
  $label [dict get $flat rise] [dict get $entries rise] [dict get $flat fall] [dict get $entries fall]]
puts "PROBE-DONE"
