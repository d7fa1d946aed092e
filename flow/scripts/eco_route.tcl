# ECO on the routed database, second part: detailed routing of every signal net from the guides that
# flow/scripts/eco.tcl kept and wrote (5_4_eco_grt.odb), then fill; the result replaces 5_route.odb
#
# A session of its own: the first part holds the extracted parasitics and the timing graph of both corners, and the
# router's memory comes on top of what the session already holds (run 14's incremental try peaked at 34.9 GB).

utl::set_metrics_stage "ecoroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 399 "$unrouted signal nets still have wires; the first part of the ECO removes them all"
}

# Keep V3 and V4 cuts off the macros' edges while routing
# The SRAM abstracts cover their whole outline with an M4 obstruction, and a via to M4 has 20 (VIA34) or 23 nm
# (VIA45) of M4 beyond its centre in x. Run 14's route ended on one such via: a VIA45 centred 16 nm east of
# u_rtt_unit.g_bank[2].u_rtt_bank.u_ram's pin edge, whose M4 reached 7 nm into the obstruction (an M4 short that the
# router repeated from round 8 to the end). A 12 nm strip of V3 and V4 obstruction along each macro edge keeps a cut
# (9 or 12 nm half-width) centred less than 21 or 24 nm from the edge out. The macros' pins take planar access on M4
# only (the router's pin access reports no via access for them), so the strips take no access away. They are removed
# again after the route: they stand for no drawn shape.
set strip 12
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach name {V3 V4} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rect [list [list [expr {$x0 - $strip}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $strip}] $y1] \
                    [list $x0 [expr {$y0 - $strip}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $strip}]]] {
      lappend strips [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
}
utl::info FLW 401 "[llength $strips] via obstruction strips along [expr {[llength $strips] / 8}] macros"

# Route in detail with the stage's settings (the router's own iteration count, no antenna repair: the kit has no
# antenna rules), at the pinned thread count
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 400 "the ECO's detailed route left unrouted nets"
}

foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
