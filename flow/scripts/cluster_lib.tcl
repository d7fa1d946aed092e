# Placement of the OCCs and the tx port beside their pins
#
# Sourced by occ_place.tcl after global placement, and by tx_place_eco.tcl on a placed database.

namespace eval pompano {}

# Move each of the given instances to a packed cluster of rows starting at (start_x, start_y), spreading them one cell
# width apart so that the detailed placer has room to legalize
proc pompano::pack_cluster {insts start_x start_y width spread} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set start_x [expr {[$core xMin] + (($start_x - [$core xMin]) / $site_width) * $site_width}]
  set start_y [expr {[$core yMin] + (($start_y - [$core yMin]) / $row_height) * $row_height}]
  set x $start_x
  set y $start_y
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $start_x + $width} {
      set x $start_x
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $cell_width * (1 + $spread)}]
  }
  return [list [expr {$y + $row_height}]]
}

# Cells of an OCC, by instance name prefix
proc pompano::occ_insts {prefix} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Move an OCC beside its clock pin
proc pompano::place_occ {prefix pin_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 340 "no pin $pin_name"
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set cluster_width [expr {8 * $dbu}]
  if {$pin_y <= [$core yMin]} {
    set start_x [expr {$pin_x - $cluster_width / 2}]
    set start_y [$core yMin]
  } else {
    set start_x [$core xMin]
    set start_y [expr {max([$core yMin], $pin_y - 2 * $row_height)}]
  }
  set insts [pompano::occ_insts $prefix]
  if {[llength $insts] == 0} {
    utl::error FLW 341 "no instances of $prefix"
  }
  pompano::pack_cluster $insts $start_x $start_y $cluster_width 0
  utl::info FLW 342 [format "%s: %d cells moved beside %s at %.2f %.2f um" $prefix [llength $insts] $pin_name \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}

# Clock gates whose every load is an instance of the given prefix
proc pompano::gates_of {prefix} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set own 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      if {![string match "${prefix}.*" [[$iterm getInst] getName]]} {
        set own 0
      }
    }
    if {$own && $loads > 0} {
      lappend gates $inst
    }
  }
  return $gates
}

# Buffers and inverters between a port and its first cell of logic (port buffers, long-wire repeaters and the inverter
# after a port flop's QN). From an input the chain is of single cells, each alone on its net with the port or the
# previous one. From an output it follows the drivers back, also where a driver has up to four other loads: in run 06
# the buffer that drove tx_send_ready's port buffer and two other loads stayed where global placement had put it, and
# the output wire went there and back (84 ps over the budget).
proc pompano::port_buffers {bterm} {
  set buffers {}
  set net [$bterm getNet]
  set want [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  set other_side [expr {$want eq "INPUT" ? "OUTPUT" : "INPUT"}]
  set previous "NULL"
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set iterms {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getInst] eq $previous} {
        continue
      }
      if {$want eq "OUTPUT" && [$iterm getIoType] ne "OUTPUT"} {
        incr others
        continue
      }
      lappend iterms $iterm
    }
    if {$others > 4} {
      break
    }
    if {[llength $iterms] != 1} {
      break
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne $want || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set previous $inst
    set next "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin getIoType] eq $other_side} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return $buffers
}

# Move the tx port beside its pins on the west edge: its registers and logic, the clock gates that serve only them,
# and the buffers between them and the pins. The port flops take the whole clk_tx tree's latency like every other
# clk_tx register, so the tx budgets leave no room for a long wire to a pin (Clocking and resets, clk_tx).
proc pompano::place_tx_port {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set insts [pompano::occ_insts u_tx_port]
  if {[llength $insts] == 0} {
    utl::error FLW 343 "no instances of u_tx_port"
  }
  set gates [pompano::gates_of u_tx_port]
  # Buffers that a port flop drives directly go with it, so that the flop's own output wire stays short
  set followers {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load getIoType] eq "INPUT" && [string match BUF* [[$load_inst getMaster] getName]] &&
            [lsearch -exact $followers $load_inst] < 0} {
          lappend followers $load_inst
        }
      }
    }
  }
  set moved [concat $gates $insts $followers]
  pompano::pack_cluster $moved [expr {[$core xMin] + 4 * $dbu}] [$core yMin] [expr {24 * $dbu}] 1

  # Port buffers go beside their own pin
  set buffers 0
  foreach bterm [$block getBTerms] {
    if {![string match tx_* [$bterm getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [$core xMin]
    foreach buffer [pompano::port_buffers $bterm] {
      pompano::pack_cluster [list $buffer] $x $pin_y [expr {4 * $dbu}] 0
      set x [expr {$x + [[$buffer getMaster] getWidth]}]
      incr buffers
    }
  }
  utl::info FLW 344 [format "u_tx_port: %d cells, %d clock gates and %d buffers that they drive moved beside the tx pins, %d port buffers and inverters" \
    [llength $insts] [llength $gates] [llength $followers] $buffers]
}
