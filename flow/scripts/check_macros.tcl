# Macro legality on the placed design

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

set report [open $::env(REPORTS_DIR)/ci_macros.txt w]
set failures 0
proc fail {report message} {
  upvar failures failures
  puts $report "FAIL: $message"
  puts "FAIL: $message"
  incr failures
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 22} {
  fail $report "found [llength $macros] macros, expected 22"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]

  # Fixed, upright or mirrored about the y axis, on the grids and inside the core
  if {![$inst isFixed]} {
    fail $report "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail $report "$name is oriented [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail $report "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail $report "$name is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail $report "$name lies outside the core"
  }

  # No overlap with another macro or with a row
  foreach other $macros {
    if {$other ne $inst} {
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        fail $report "$name overlaps [$other getName]"
      }
    }
  }
  foreach row $rows {
    set r [$row getBBox]
    if {[$box xMin] < [$r xMax] && [$r xMin] < [$box xMax] && [$box yMin] < [$r yMax] && [$r yMin] < [$box yMax]} {
      fail $report "$name overlaps row [$row getName]"
      break
    }
  }
}
puts $report "[llength $macros] macros checked"
puts $report [expr {$failures ? "FAIL" : "PASS"}]
close $report
