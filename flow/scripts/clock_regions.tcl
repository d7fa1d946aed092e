# OCC placement regions

# Keep each OCC beside its clock pin, because its gates and mux count into the domain's insertion delay.
# The pins are placed later by io_pins.tcl, clk_core at the middle of the south edge and clk_tx at the middle
# of the west edge, so the regions are derived from the core outline here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc occ_region {block name box} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${name}.*" [$inst getName]] || [string match "${name}_*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 310 "no instances of $name for its placement region"
  }
  utl::info FLW 311 "$name: $count instances held in [join $box { }]"
}

# OCC A above the clk_core pin
set middle_x [expr {($core_lx + $core_ux) / 2}]
set half_width [expr {int(5.0 * $dbu)}]
occ_region $block u_occ_core [list [expr {$middle_x - $half_width}] $core_ly \
  [expr {$middle_x + $half_width}] [expr {$core_ly + 8 * $row_height}]]

# OCC B beside the clk_tx pin
set middle_y [expr {($core_ly + $core_uy) / 2}]
set middle_y [expr {$core_ly + (($middle_y - $core_ly) / $row_height) * $row_height}]
occ_region $block u_occ_tx [list $core_lx [expr {$middle_y - 4 * $row_height}] \
  [expr {$core_lx + int(5.0 * $dbu)}] [expr {$middle_y + 4 * $row_height}]]
