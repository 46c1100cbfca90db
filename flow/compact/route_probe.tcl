#==============================================================================
# route_probe.tcl
# Whole global route of the final layout with one change made in memory
#==============================================================================

# Runs the ECO's whole-route script (make compact-route-probe), with one
# change made to the copy in memory just before it routes. The changes ask
# whether the edges over capacity next to the elastic buffers follow the
# supply straps or the buffers' place on the gcell grid. Nothing is saved.
#   ROUTE_PROBE=straps      the M6 supply straps are cut where they cross a
#                           buffer
#   ROUTE_PROBE=shift       each buffer moves along its row, by whole sites,
#                           so that its pin edge lies ROUTE_PROBE_ALIGN of a
#                           gcell (0 to 1) past a gcell boundary; the cells
#                           beside it stay, so this is a probe of the grid
#                           alone and not a layout
if { ![info exists ::env(ROUTE_PROBE)] || $::env(ROUTE_PROBE) ni {straps shift} } {
  error "route_probe: set ROUTE_PROBE to straps or shift"
}
if { $::env(ROUTE_PROBE) == "shift" && ![info exists ::env(ROUTE_PROBE_ALIGN)] } {
  error "route_probe: shift needs ROUTE_PROBE_ALIGN"
}

proc route_probe_buffers { block } {
  set buffers {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
      lappend buffers $inst
    }
  }
  if { [llength $buffers] != 4 } {
    error "route_probe: expected 4 elastic buffers, found [llength $buffers]"
  }
  return $buffers
}

proc route_probe_straps { block } {
  set boxes [lmap inst [route_probe_buffers $block] { $inst getBBox }]
  set cut 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "M6" } {
          continue
        }
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
        foreach box $boxes {
          if { $y0 >= [$box yMin] && $y1 <= [$box yMax] && $x0 < [$box xMin] && $x1 > [$box xMax] } {
            set layer [$sbox getTechLayer]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $layer $x0 $y0 [$box xMin] $y1 STRIPE
            odb::dbSBox_create $swire $layer [$box xMax] $y0 $x1 $y1 STRIPE
            incr cut
            break
          }
        }
      }
    }
  }
  utl::info FLW 1150 "route_probe: $cut M6 strap pieces cut over the buffers"
  if { $cut == 0 } {
    error "route_probe: no M6 strap crosses a buffer"
  }
}

proc route_probe_shift { block } {
  set dbu   [$block getDbUnitsPerMicron]
  set gcell [expr {round(0.57 * $dbu)}]
  set site  [expr {round(0.054 * $dbu)}]
  foreach inst [route_probe_buffers $block] {
    set box  [$inst getBBox]
    set edge [expr {[$inst getOrient] == "MY" ? [$box xMax] : [$box xMin]}]
    set dx   [expr {($edge / $gcell) * $gcell + round($::env(ROUTE_PROBE_ALIGN) * $gcell) - $edge}]
    if { $dx > $gcell / 2 } { set dx [expr {$dx - $gcell}] }
    if { $dx < -$gcell / 2 } { set dx [expr {$dx + $gcell}] }
    set dx [expr {round(double($dx) / $site) * $site}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set moved [expr {[$inst getOrient] == "MY" ? [$box xMax] : [$box xMin]}]
    utl::info FLW 1151 [format "route_probe: %s moved %+.3f um, pin edge %.2f of a gcell in" \
      [$inst getName] [expr {double($dx) / $dbu}] [expr {double($moved % $gcell) / $gcell}]]
  }
}

# The change goes in when the whole-route script calls the router
rename global_route ::route_probe_global_route
proc global_route { args } {
  set block [ord::get_db_block]
  route_probe_$::env(ROUTE_PROBE) $block
  ::route_probe_global_route {*}$args
}

source $::env(WHOLE_ROUTE_SCRIPT)
