# Supply connection on the placed design

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
read_db $odb
source $::env(POMPANO_FLOW_DIR)/scripts/layer_rc.tcl
set block [ord::get_db_block]

set report [open $::env(REPORTS_DIR)/ci_supply.txt w]
set failures 0
proc fail {report message} {
  upvar failures failures
  puts $report "FAIL: $message"
  puts "FAIL: $message"
  incr failures
}

# Every supply pin of every cell and macro on a net of its own kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 20} {
        fail $report "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail $report "$unconnected supply pins unconnected in all"
}

# Each grid connected from its pins to the rails, the macros and the tap cells. The cells that are not legalized
# yet are left out here, since they sit off the rails until detailed placement.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail $report "$net grid: $message"
  } else {
    puts $report "$net grid connected"
  }
}

puts $report [expr {$failures ? "FAIL" : "PASS"}]
close $report
