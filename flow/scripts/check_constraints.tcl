# Constraint checks on the placed design

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "flow/constraints"}]
set report [open $::env(REPORTS_DIR)/ci_constraints.txt w]
set failures 0

proc fail {report message} {
  upvar failures failures
  puts $report "FAIL: $message"
  puts "FAIL: $message"
  incr failures
}

# Read each SDC in a session of its own, as sign-off does
foreach mode {func shift capture flow} {
  set ::env(CHECK_ODB) $odb
  set ::env(CHECK_SDC) $sdc_dir/$mode.sdc
  puts "Checking $::env(CHECK_SDC) on $odb"
  catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit flow/scripts/sdc_session.tcl 2>@1} output

  if {![regexp {SDC begin.*?\nSDC end} $output sdc_part] || ![string match "*CHECK end*" $output]} {
    fail $report "$mode: the session did not finish"
    continue
  }

  # Any warning while the SDC is read means a name that matched nothing or a constraint that was refused
  foreach line [split $sdc_part "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      fail $report "$mode: $line"
    }
  }

  # Untimed endpoints and registers
  set setup_part [string range $output [string first "SDC end" $output] end]
  foreach line [split $setup_part "\n"] {
    if {![regexp {^Warning: There (is|are) ([0-9]+) (.*)$} $line -> verb count what]} {
      continue
    }
    # The flow sees both clocks on each register on purpose, so only the modes must have one
    if {$mode eq "flow" && [string match "*multiple clocks*" $what]} {
      puts $report "$mode: $count $what (expected, exclusive groups)"
      continue
    }
    fail $report "$mode: $count $what"
  }
  puts $report "$mode: read and checked"
}

puts $report [expr {$failures ? "FAIL" : "PASS"}]
close $report
