# Timing repair after the clock tree

# Find the leaf nets of a tree, below the root through buffers, that clock registers
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Remove the buffers that the tree builder put below a net, and put the cells they drove on the net itself
proc collapse_buffers {net} {
  set buffers {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {$current ne $net} {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer $buffers {
    set output_net "NULL"
    foreach output [$buffer getITerms] {
      if {[$output getIoType] eq "OUTPUT"} {
        set output_net [$output getNet]
      }
    }
    odb::dbInst_destroy $buffer
    if {$output_net ne "NULL" && $output_net ne $net} {
      odb::dbNet_destroy $output_net
    }
  }
  return [llength $buffers]
}

set block [ord::get_db_block]

# Release the OCCs, and take out the buffers and delay chains that the tree builder put between each clock pin and
# its OCC and inside the OCC: the OCC's cells sit beside the pin, and these buffers only added latency
foreach inst $::occ_held {
  $inst setPlacementStatus PLACED
}
foreach {prefix pin_name} {u_occ_core clk_core u_occ_tx clk_tx} {
  set removed [collapse_buffers [[$block findBTerm $pin_name] getNet]]
  foreach {cell pin} {u_pll_gate.u_icg GCLK u_scan_gate Y} {
    incr removed [collapse_buffers [[[$block findInst ${prefix}.${cell}] findITerm $pin] getNet]]
  }
  utl::info FLW 332 "$prefix: $removed buffers removed between $pin_name and the OCC's output"
}

# One buffer at each of the two clock pins, ahead of the OCC and its control flops
source $::env(POMPANO_FLOW_DIR)/scripts/clock_port_buffers.tcl
foreach pin_name {clk_core clk_tx} {
  pompano_buffer_clock_port $pin_name BUFx12_ASAP7_75t_SL
}

# Put the tx port flops and their clock gates on OCC B's output, ahead of the balanced clk_tx tree
set tx_root [[[$block findInst u_occ_tx.u_clock_or] findITerm Y] getNet]
foreach iterm $::tx_port_clock_pins {
  $iterm connect $tx_root
}
utl::info FLW 333 "[llength $::tx_port_clock_pins] tx port clock pins on [$tx_root getName]"

# Hang each SRAM clock pin on the nearest leaf of its register tree, so it is clocked with its flops
set leaf_cache [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaf_cache $root_name]} {
    dict set leaf_cache $root_name [clock_leaf_nets [$block findNet $root_name]]
  }
  set leaves [dict get $leaf_cache $root_name]
  if {[llength $leaves] == 0} {
    utl::error FLW 330 "no register leaf below $root_name for [[$iterm getInst] getName]"
  }
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best {}
  set best_distance {}
  foreach net $leaves {
    lassign [net_driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 331 [format "%s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(POMPANO_FLOW_SDC)
estimate_parasitics -placement

# Repair setup at both corners in a bounded number of passes, because the tx port misses come from clk_tx
# latency, which no data-path move recovers, and a full TNS repair works through them for hours
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations 300 -skip_last_gasp -verbose

# Repair hold at both corners, then legalize the new cells. The tx input ports miss hold by the clk_tx latency, and
# no buffer there keeps their setup, so the repair is bounded by its buffer count: unbounded, it reached its last
# gain near 4,700 buffers and then added one an iteration, and an iteration limit did not stop it.
# Reaching the limit ends the command with RSZ-0060, which is reported and passed over.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose} message]} {
  utl::warn FLW 350 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
