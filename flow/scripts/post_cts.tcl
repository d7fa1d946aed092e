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

# Hang each SRAM clock pin on the nearest leaf of its register tree, so it is clocked with its flops
set block [ord::get_db_block]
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
