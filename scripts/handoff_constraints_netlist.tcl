#==============================================================================
# handoff_constraints_netlist.tcl
# Hand-off constraints in sign-off's timer, on the hand-off netlist
#==============================================================================

# Run in a flow session of OpenROAD for the constraints step of one mode and
# corner (make compact-handoff). The port-budget helper that the project's
# constraints source has two readings: in the flow's timer it takes the mean
# over the rising-edge registers alone, in sign-off's timer over every
# register with its active edge under the mode's case values. In scan mode
# the two pick other reference registers, and the hand-off constraints made
# in the flow's timer differed from the project's by up to 8.0 ps on flow
# run C1 (runs/compact_01_floorplan.rst). Here handoff_views.tcl runs its
# constraints step unchanged in sign-off's timer. That timer can't read the
# flow's database, so the step's read_db takes the LEF views and the
# hand-off netlist, the netlist that the abstract check times.

if { ![info exists ::env(HANDOFF_STEP)] || $::env(HANDOFF_STEP) != "constraints" } {
  error "handoff_constraints_netlist: only the constraints step runs here"
}

set netlist $::env(HANDOFF_WORK)/$::env(DESIGN_NAME).v
if { ![file readable $netlist] } {
  error "handoff_constraints_netlist: cannot read $netlist"
}

rename read_db ::handoff_read_db
proc read_db { path } {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::handoff_netlist
  link_design $::env(DESIGN_NAME)
  puts "handoff_constraints_netlist: $::handoff_netlist in place of $path"
}
set ::handoff_netlist $netlist

# The committed views are compared with each build's, so the file carries no
# date, as the flow's timer writes it, and the macros' derate lines, which
# this timer writes in an order that changes from run to run, are sorted
# within their run of lines (each names other cells, so their order has no
# meaning).
rename write_sdc ::handoff_write_sdc
proc write_sdc { args } {
  ::handoff_write_sdc -no_timestamp {*}$args
  set path [lindex $args end]
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set sorted {}
  set derates {}
  foreach line [concat $lines [list ""]] {
    if { [string match {set_timing_derate -cell_delay *get_lib_cells*} $line] } {
      lappend derates $line
      continue
    }
    lappend sorted {*}[lsort $derates]
    set derates {}
    lappend sorted $line
  }
  set file [open $path w]
  puts -nonewline $file [join [lrange $sorted 0 end-1] "\n"]
  puts $file ""
  close $file
}

source [file join [file dirname [info script]] handoff_views.tcl]
