#==============================================================================
# path_classes.tcl
# Worst setup path of each path class at the slow corner
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(PATH_CLASS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Function mode as sign-off sees it: scan_en and test_mode held at 0
# Once the trees stand, port budgets follow the mean clock arrival.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$stage != "3_place"}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics "placement parasitics"
if { $stage == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
}

#------------------------------------------------------------------------------
# Classes
#------------------------------------------------------------------------------
set core_registers [all_registers -clock core_clk]
set banks          [get_cells -quiet {u_dl_channel*.u_bank*.u_ram}]
set derotator      [get_cells -quiet -filter "is_sequential" {u_derotator.*}]
set loops          [get_cells -quiet -filter "is_sequential" {u_freq_loop*.* u_timing_loop*.*}]
set axi_inputs     [get_ports -filter "direction == input" s_axi_*]
set axi_outputs    [get_ports -filter "direction == output" s_axi_*]

set classes [list \
  "core_clk worst"         [list -to [get_clocks core_clk]] \
  "bank data to register"  [list -from $banks -to $core_registers] \
  "out_ready"              [list -from [get_ports out_ready]] \
  "multiply, derotator"    [list -to $derotator] \
  "multiply, loops"        [list -to $loops] \
  "ref_* and err_* inputs" [list -from [get_ports {ref_* err_*}]] \
  "outputs out_*"          [list -to [get_ports {out_data* out_valid out_carrier* out_marker}]] \
  "core_clk to ctl_clk"    [list -from [get_clocks core_clk] -to [get_clocks ctl_clk]] \
  "ctl_clk to core_clk"    [list -from [get_clocks ctl_clk] -to [get_clocks core_clk]] \
  "AXI inputs"             [list -from $axi_inputs] \
  "AXI outputs"            [list -to $axi_outputs] \
  "ctl_clk worst"          [list -to [get_clocks ctl_clk]]]

# Half the perimeter of a net's pins, in um
proc net_span { net } {
  set db_net [sta::sta_to_db_net $net]
  if { $db_net == "NULL" } {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$db_net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  return [expr {$span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

puts "Path classes, stage $stage, mode func, corner slow, $parasitics"
puts [format "%-24s %9s %6s %9s  %s" class "slack ps" cells "wire um" "start -> end"]
foreach {name arguments} $classes {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$arguments]
  if { [llength $paths] == 0 } {
    puts [format "%-24s %9s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  set cells 0
  set wire 0.0
  set previous ""
  foreach point [$path points] {
    set pin [$point pin]
    if { [$pin is_driver] && ![$pin is_top_level_port] } {
      incr cells
    }
    if { [$pin is_driver] } {
      set net [$pin net]
      if { $net != "NULL" && $net != "" } {
        set wire [expr {$wire + [net_span $net]}]
      }
    }
  }
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  # The timer's own unit is the second
  set slack [expr {[$path slack] * 1e12}]
  puts [format "%-24s %9.1f %6d %9.1f  %s -> %s" $name $slack $cells $wire $start $end]
}

# Full paths of the classes named in PATH_CLASS_DETAIL
if { [info exists ::env(PATH_CLASS_DETAIL)] } {
  foreach {name arguments} $classes {
    if { [lsearch -exact $::env(PATH_CLASS_DETAIL) [lindex $name 0]] >= 0 } {
      puts "Class $name"
      report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 {*}$arguments
    }
  }
}
puts "PATH-CLASSES-DONE"
