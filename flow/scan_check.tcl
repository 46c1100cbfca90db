#==============================================================================
# scan_check.tcl
# Scan chains and scan_en tree traced in a layout
#==============================================================================

# Each chain is traced from scan_in through buffers and inverters to the next
# SI pin, flip-flop by flip-flop, to scan_out, and held to the chain list
# written at stitching: the same flip-flops in the same order and the same
# inversion parity. Any difference, or a file that cannot be read, fails.

if { [info exists ::env(SCAN_CHECK_DB)] } {
  set db_file $::env(SCAN_CHECK_DB)
} else {
  set db_file $::env(RESULTS_DIR)/$::env(SCAN_CHECK_STAGE).odb
}
read_db $db_file
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  upvar #0 failures failures
  incr failures
  if { $failures <= 20 } {
    puts "SCAN CHECK FAIL: $message"
  }
}

#------------------------------------------------------------------------------
# Chain list
#------------------------------------------------------------------------------
set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
if { [info exists ::env(SCAN_CHAIN_LIST)] } {
  set chain_file $::env(SCAN_CHAIN_LIST)
}
set handle [open $chain_file]
set listed {}
set header ""
foreach line [split [read $handle] "\n"] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set fields [split $line "\t"]
  if { $header == "" } {
    set header $fields
    continue
  }
  if { [llength $fields] != [llength $header] } {
    fail "unreadable line in $chain_file: $line"
    continue
  }
  lassign $fields chain clock length parity position instance inversions
  dict lappend listed $chain [list $instance $parity $position $inversions]
}
close $handle
if { [dict size $listed] != $::env(SCAN_CHAINS) } {
  fail "$chain_file lists [dict size $listed] chains, not $::env(SCAN_CHAINS)"
}

#------------------------------------------------------------------------------
# Trace
#------------------------------------------------------------------------------
# Follows a net through buffers and inverters and returns every SI pin and
# output port that it reaches, each with its inversion parity.
proc reached { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net inverted
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* $master] && $pin == "SI" } {
        lappend found [list flop $inst $inverted]
      } elseif { [string match *_scan_mux [$inst getName]] && $pin == "A2" } {
        set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
        lappend found [list flop $flop [expr {$inverted ^ ($flop == "NULL")}]]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        set next [[$inst findITerm Y] getNet]
        if { $next != "NULL" } {
          lappend queue [list $next [expr {$inverted ^ [string match *INV* $master]}]]
        }
      }
    }
  }
  return $found
}

set traced_flops 0
dict for {chain entries} $listed {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set inverted 0
  set position 0
  foreach entry $entries {
    lassign $entry instance parity listed_position listed_inversions
    set targets [reached $net]
    set flops {}
    foreach target $targets {
      if { [lindex $target 0] == "flop" } {
        lappend flops $target
      }
    }
    if { [llength $flops] != 1 } {
      fail "chain $chain position $position: [llength $flops] SI pins follow, expected $instance"
      break
    }
    lassign [lindex $flops 0] kind inst step
    if { $inst == "NULL" } {
      fail "chain $chain position $position: a scan multiplexer without its flip-flop"
      break
    }
    set name [string map {\\ {}} [$inst getName]]
    set inverted [expr {$inverted ^ $step}]
    if { $name != $instance } {
      fail "chain $chain position $position: $name follows, the list has $instance"
      break
    }
    if { $listed_position != $position || $listed_inversions != $inverted } {
      fail "chain $chain position $position: $instance sees $inverted inversions, the list has $listed_inversions"
    }
    # A synchronizer's first stage feeds its own second stage alone
    if { [info exists second_stage] && [regsub {\$.*$} $name {}] != $second_stage } {
      fail "chain $chain position $position: $name follows the first stage of $second_stage"
    }
    unset -nocomplain second_stage
    if { [regexp {^(.*[./]u_sync_[^./]+[./])stage1(.*?)\$} $name -> prefix bit] } {
      set second_stage "${prefix}q${bit}"
    } elseif { [regexp {^(u_rst_[^./]+[./])u_stage1$} $name -> prefix] } {
      set second_stage "${prefix}u_stage2"
    }
    incr traced_flops
    incr position
    set inverted [expr {$inverted ^ 1}]
    set net [[$inst findITerm QN] getNet]
  }
  if { [info exists second_stage] } {
    fail "chain $chain ends on the first stage of $second_stage"
    unset second_stage
  }
  if { $position != [llength $entries] } {
    continue
  }

  # The last flip-flop is a functional register, whose output can also reach
  # a functional port through the same buffers and inverters (chain 4 and
  # s_axi_rdata[22] in flow run C21). Such a port is accepted, and only a
  # missing scan_out or another chain's scan_out fails.
  set own ""
  foreach target [reached $net] {
    lassign $target kind port step
    if { $kind != "port" } {
      continue
    }
    if { $port == "scan_out\[$chain\]" } {
      set own $step
    } elseif { [string match scan_out* $port] } {
      fail "chain $chain also reaches $port"
    } else {
      puts "Chain $chain ends on a flip-flop that also drives $port"
    }
  }
  if { $own == "" } {
    fail "chain $chain does not end on scan_out\[$chain\]"
    continue
  }
  set inverted [expr {$inverted ^ $own}]
  if { $inverted != $parity } {
    fail "chain $chain has parity $inverted, the list has $parity"
  }
}

# Every scan flip-flop is on a listed chain
set scan_flops 0
set reset_stages 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  } elseif { [string match DFFASRHQNx1* [[$inst getMaster] getName]] } {
    incr reset_stages
  }
}
if { $scan_flops + $reset_stages != $traced_flops } {
  fail "[expr {$scan_flops + $reset_stages}] scan flip-flops and reset stages in the layout, $traced_flops traced on chains"
}

#------------------------------------------------------------------------------
# scan_en tree
#------------------------------------------------------------------------------
# Every SE pin of a scan flip-flop or clock gate hangs on scan_en through
# buffers and pairs of inverters alone, and so does the select of every
# reset stage's multiplexer, with its inverted select behind one inverter
# more. The tree's depth, cells and widest fanout are reported.
set net [[$block findBTerm scan_en] getNet]
set level 0
set widest 0
set cells 0
set enables 0
set selects 0
set nets [list [list $net 0]]
while { [llength $nets] > 0 } {
  set next {}
  foreach item $nets {
    lassign $item net inverted
    set fanout 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        incr cells
        lappend next [list [[$inst findITerm Y] getNet] \
          [expr {$inverted ^ [string match *INV* $master]}]]
      } elseif { [[$iterm getMTerm] getName] == "SE" && !$inverted } {
        incr enables
      } elseif { [string match *_scan_mux [$inst getName]] &&
                 [[$iterm getMTerm] getName] == [expr {$inverted ? "B1" : "A1"}] } {
        incr selects
      } else {
        fail "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] with parity $inverted"
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set nets $next
  incr level
}
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr gates
  }
}
if { $enables != $scan_flops + $gates } {
  fail "scan_en reaches $enables SE pins, expected [expr {$scan_flops + $gates}]"
}
if { $selects != 2 * $reset_stages } {
  fail "scan_en reaches $selects multiplexer selects, expected [expr {2 * $reset_stages}]"
}
puts [format "scan_en tree: %d buffers and inverters, %d levels, widest fanout %d, %d SE pins" \
  $cells [expr {$level - 1}] $widest $enables]

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if { $failures > 0 } {
  puts "SCAN CHECK FAIL: $failures faults in $db_file"
  exit 1
}
puts "SCAN CHECK PASS: [dict size $listed] chains, $traced_flops flip-flops traced in $db_file"
