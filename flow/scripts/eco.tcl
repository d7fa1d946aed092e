# ECO on the routed database, first part: repairs on the extracted wires and global routing of the changed nets
#
# It reads the routed and filled database (5_3_fillcell.odb), so that a second run starts from the same database,
# and writes 5_4_eco_grt.odb with guides for every net and no signal wire; flow/scripts/eco_route.tcl routes that
# in detail and writes 5_route.odb.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Read the flow constraints
# The stage's SDC comes from write_sdc, which drops the disabled clock-gating checks of the OCC scan gates.
set ::clock_tree_built 1
read_sdc $::env(POMPANO_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires and time both corners
# The extraction rules hold one process corner, so the one SPEF is read into the slow and the fast corner each.
proc extract_and_time {spef_file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

proc report_figures {title} {
  utl::report "ECO figures $title"
  utl::report [format "  %-6s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach min_max {max min} {
      lappend figures [sta::format_time [sta::worst_slack_scene $scene $min_max] 1]
      lappend figures [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]
    }
    utl::report [format "  %-6s %12s %12s %12s %12s" $corner {*}$figures]
  }
  utl::report [format "  slew violations %d, capacitance violations %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

define_process_corner -ext_model_index 0 X
extract_and_time $::env(RESULTS_DIR)/5_4_eco_before.spef
report_figures "before the ECO (ps)"

# Remove the fill
remove_fillers

# Record every cell's footprint and place
# A cell swapped to another threshold voltage keeps its outline and pin shapes, and so its wires. Cells are
# therefore compared by footprint, not by master name.
proc cell_states {block} {
  set footprints [dict create]
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $footprints $master_name]} {
      set shapes [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        lappend shapes [$mterm getName]
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend shapes [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      dict set footprints $master_name $shapes
    }
    dict set states [$inst getName] [list [dict get $footprints $master_name] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

set cells_before [cell_states $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Repair on the extracted parasitics
# Nets that the repairs change have no extracted wire until the route below, so their load is the pins alone
# (EST-0027). The figures after the route are extracted again.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

repair_design -verbose

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations 200 -skip_last_gasp -skip_gate_cloning -verbose

# Repair hold with the delay cells, as after the tree
# The margin is zero here: the extracted figures above equal the sign-off command's, and on run 11 the flow's margin
# of 10 ps made 2,799 endpoints at the fast corner, most of them already met, and 4,368 new cells for the route.
# Reaching the buffer limit ends hold repair with RSZ-0060, which is reported and passed over.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 2 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 390 "hold repair stopped: $message"
}

# Legalize the new and resized cells
# Every other placed cell is locked meanwhile, so that it keeps its wires.
set cells_repaired [cell_states $block]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed or moved
set cells_after [cell_states $block]
set changed_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed_cells $name 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins $inst_name/[[$iterm getMTerm] getName]
    if {[dict exists $changed_cells $inst_name]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    lappend changed_nets $net
  }
}
utl::info FLW 391 "[dict size $changed_cells] cells and [llength $changed_nets] nets changed"

# Route the changed nets globally
# The nets that the repairs changed get new guides; every other net keeps the guides of the stage's global route.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Remove every signal wire and keep the guides
# Run 14's incremental detailed route (only the changed nets' wires removed) ended its first round with 8,398,875
# violations and 8,083 nets reported as broken ("checkConnectivity break"); its track assignment took the guides of
# all nets (674,166 vertical wires, against 674,268 in the stage's full route). So every signal net is routed again
# from its guides, which the stage's detailed route read too (1,622,254 guides in run 14).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 398 "wires of $destroyed signal nets removed; guides kept"

report_figures "after the repairs, changed nets on pin loads (ps)"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
