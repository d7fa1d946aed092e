# OCC placement

# Move each OCC beside its clock pin after global placement, because its gates and mux count into the domain's
# insertion delay. Detailed placement then legalizes them where they land.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width [expr {8 * [$block getDbUnitsPerMicron]}]

foreach {prefix pin_name} {u_occ_core clk_core u_occ_tx clk_tx} {
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 340 "no pin $pin_name"
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # Start the cluster at the core edge nearest the pin, centred on it
  if {$pin_y <= [$core yMin]} {
    set start_x [expr {$pin_x - $cluster_width / 2}]
    set start_y [$core yMin]
  } else {
    set start_x [$core xMin]
    set start_y [expr {$pin_y - 2 * $row_height}]
  }
  set start_x [expr {[$core xMin] + (($start_x - [$core xMin]) / $site_width) * $site_width}]
  set start_y [expr {[$core yMin] + (($start_y - [$core yMin]) / $row_height) * $row_height}]

  # Pack the OCC's cells in rows from there
  set x $start_x
  set y $start_y
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "${prefix}.*" [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $start_x + $cluster_width} {
      set x $start_x
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 341 "no instances of $prefix"
  }
  utl::info FLW 342 [format "%s: %d cells moved beside %s at %.2f %.2f um" $prefix $count $pin_name \
    [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
}
