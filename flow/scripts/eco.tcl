# ECO on the routed database

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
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

# Add the nets of the route's last violations
# The router can end its rounds on a marker that it repeats in every round (run 14: one M4 short at an RTT bank
# RAM's pin from round 8 on), so those nets are routed again from scratch with the ECO's nets.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 395 "no detailed-routing report at $drc_report"
}
set stream [open $drc_report]
set drc_nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
  dict set drc_nets [string map {\\ {}} $name] 1
}
close $stream
foreach name [dict keys $drc_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 396 "net $name of the routing report is not in the database"
  }
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}
utl::info FLW 397 "[dict size $drc_nets] nets named in the route's violations rerouted as well"

# Route the changed nets again
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route in detail
# An ECO route can stop with DRT-1231 on a pin without an access point, also on nets that the ECO left alone. The
# wires of those pins' nets are destroyed as well and the route is run again.
set_thread_count $::env(NUM_CORES)
set route_args [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -drc_report_iter_step 5 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log $route_args} message]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $attempt == 3} {
    utl::error FLW 392 "detailed routing failed: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 394 "no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    utl::info FLW 393 "pin $pin without access, net [$net getName] routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
unset route_log

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_and_time $::env(RESULTS_DIR)/5_4_eco_after.spef
report_figures "after the ECO (ps)"

# Write the results over the stage's input, which a failed run leaves as it was
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
