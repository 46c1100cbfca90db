#==============================================================================
# pdn.tcl
# Power grid from M1 rails to M7 pins
#==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------
# The M7 straps are the block's supply pins, which the top joins from M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
# M6 is the only horizontal layer over the macros. PDN_M6_WIDTH, where set,
# takes its straps' width (um).
set m6_width 0.288
if { [info exists ::env(PDN_M6_WIDTH)] && $::env(PDN_M6_WIDTH) ne "" } {
  set m6_width $::env(PDN_M6_WIDTH)
}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.80 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock V6 arrays stand 34 nm apart, under the 45 nm that the rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

#------------------------------------------------------------------------------
# Macro grid
#------------------------------------------------------------------------------
# Every macro has VDD and VSS rails on M4 across its width. M5 straps over
# each macro pick them up and meet the core's M6.
set macro_cells {}
set upright {}
set turned {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_cells [[$inst getMaster] getName]
    if { [$inst getOrient] in {R90 R270 MXR90 MYR90} } {
      lappend turned [$inst getName]
    } else {
      lappend upright [$inst getName]
    }
  }
}
set macro_cells [lsort -unique $macro_cells]
set halo $::env(MACRO_ROWS_HALO_X)

# The grid's halo is half the rows' halo above and below, so the rails next
# to a macro still cross a core strap.
set macro_halo [list $halo [expr {$halo / 2.0}] $halo [expr {$halo / 2.0}]]
if { [llength $turned] == 0 } {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells -halo $macro_halo
} else {
  define_pdn_grid -name macros -voltage_domains CORE -macro -instances $upright -halo $macro_halo
}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# A macro turned a quarter has its M4 rails upright, beside the M5 straps
# rather than under them, so the core's M6 straps that cross it pick them up
# through stacked vias.
if { [llength $turned] > 0 } {
  define_pdn_grid -name turned_macros -voltage_domains CORE -macro -instances $turned \
    -halo $macro_halo
  add_pdn_connect -grid turned_macros -layers {M4 M6}
}
