# ECO on the routed database, first part: repairs on the extracted wires and global routing of the changed nets
#
# It reads the routed and filled database (5_3_fillcell.odb), so that a second run starts from the same database,
# and writes 5_4_eco_grt.odb with guides for every net and no signal wire; flow/scripts/eco_route.tcl routes that
# in detail and writes 5_route.odb.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Read the flow constraints in place of the stage's SDC from write_sdc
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
# Nets that the repairs change have no extracted wire until the route below. Read from SPEF alone, their load was
# the pins alone (EST-0027), so run 17e's hold repair took the split clock leaves without their wires and missed by
# 40 ps at FF once they were routed, and the copied clock gates' enable nets reached 600 ps of slew. With placement
# as the parasitics source, each net that a repair changes is estimated from its Steiner tree when the next repair
# runs, the nets that the splits change are estimated after them (below), and every other net keeps its extracted
# wires. The figures after the route are extracted again.
global_route -start_incremental
est::set_parasitics_src placement

# Estimated signal wires of the split nets at twice the platform's resistance and capacitance per micron
# The Steiner estimate misses the detours of the crowded middle. On run 21's routed database, the enable net of a
# copied clock gate (_019385_, five ENA pins behind an AO21x1) was routed over 266 um for a half-perimeter of 101 um
# and read 803 ps of slew at sign-off, and other long nets of few pins took 2.1 to 2.7 times their half-perimeter.
# Over the 316 pins above the slew limit at sign-off (SS), the placement estimate at the platform's wire RC gave a
# median of 0.41 times the extracted slew; at twice that RC the median was 1.02 (tenth percentile 0.61). So the nets
# that the splits create or change (see below), and the nets that repair_design then builds or changes, are estimated
# at twice the wire RC.
# Timing repair takes the platform's RC again: on run 21's database, a trial with twice the RC throughout re-estimated
# every net next to a resized cell and took setup from -85.4 to -459.0 ps. Clock nets keep the tree's setting, and
# every unchanged net its extracted wires.
namespace eval pompano {}
set eco_wire_factor 2.0
proc pompano::set_signal_wire_rc {factor} {
  foreach corner $::env(CORNERS) {
    set resistance [dict get $::pompano::platform_wire_rc $corner resistance]
    set capacitance [dict get $::pompano::platform_wire_rc $corner capacitance]
    utl::info FLW 411 [format "%s: signal wires estimated at %.4g and %.4g per micron, %.1f times the platform's" \
      $corner [expr {$factor * $resistance}] [expr {$factor * $capacitance}] $factor]
    set_wire_rc -signal -corner $corner -resistance [expr {$factor * $resistance}] \
      -capacitance [expr {$factor * $capacitance}]
  }
}
set ::pompano::platform_wire_rc [dict create]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set length_ui [sta::distance_ui_sta 1.0]
  dict set ::pompano::platform_wire_rc $corner resistance \
    [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * $length_ui}]]
  dict set ::pompano::platform_wire_rc $corner capacitance \
    [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * $length_ui}]]
}
pompano::set_signal_wire_rc $eco_wire_factor
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Split the nets whose extracted load slews are high
# repair_design judges a net by its own wire estimate, which the ECO lacks (EST-0027): on run 14's database it found
# 25 slew violations where the extracted wires gave 263, and left the worst, the scan-enable nets to the clock gates'
# SE pins (net36311: 67 SE pins over 39 by 28 um behind a BUFx24, 436.9 ps at the farthest against 320, from 145.6
# ps of wire delay). So each signal net with a load pin over 300 ps on the extracted wires, at either corner, gets a
# buffer at the centre of each group of its loads, at most 16 pins and 30 um across, and repair_design then sizes the
# new drivers. A first setting of 250 ps, 12 pins and 15 um split 319 nets with 1,687 buffers on run 14's database,
# most of them nets of 4 to 9 loads under the limit. Clock nets are left to the tree.
source $::env(POMPANO_FLOW_DIR)/scripts/clock_lib.tcl
set split_slew 300.0
set split_loads 16
set split_diameter 30.0

proc pompano::is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ($pin_name eq "CLK" || ([string match ICG* $master_name] && $pin_name eq "CLK"))} {
      return 1
    }
    if {[$iterm isOutputSignal] && [string match ICG* $master_name]} {
      return 1
    }
  }
  return 0
}

proc pompano::split_slow_nets {threshold max_loads max_diameter master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 392 "no cell $master_name"
  }
  set slow {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 4} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 393 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $threshold && ![pompano::is_clock_net $net]} {
      lappend slow [list $net $loads $worst]
    }
  }
  set split 0
  set added 0
  foreach item $slow {
    lassign $item net loads worst
    set groups [pompano::cluster [pompano::points $loads] $max_loads [expr {round($max_diameter * $dbu)}]]
    set name [$net getName]
    if {[llength $groups] <= 1} {
      utl::info FLW 394 [format "%s: %d loads, worst slew %.1f ps, in one group; left to repair_design" \
        $name [llength $loads] $worst]
      continue
    }
    foreach group $groups {
      lassign [pompano::centre $group] x y
      set buffer_name eco_split_[incr added]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set group_net [odb::dbNet_create $block ${buffer_name}_net]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      pompano::connect_supply $buffer
      pompano::place_at $buffer $x $y
    }
    incr split
    utl::info FLW 395 [format "%s: %d loads, worst slew %.1f ps, split into %d groups" $name [llength $loads] \
      $worst [llength $groups]]
  }
  utl::info FLW 396 "$split nets with a load slew over $threshold ps split, $added buffers ($master_name) added"
  return $added
}


# Split the clock nets whose sink slews are high
# Sign-off holds the registers' and macros' clock pins to 60 ps at TT (96 pins over on run 14e). Counting the clock
# gates' clock pins too, 107 pins on 23 nets were over: leaves of ICGx4 with 8 to 20 registers over up to 32 um and
# one BUFx6f leaf, most of them in the connection table's crowded area, where their routed wires detour, three taps
# (BUFx16f, up to 47 um) at their clock gates, and the scan_clk port buffer's net. The ECO times the slow and fast
# corners only; there the same pins read 1.03 to 1.33 times their TT slew, so each clock net with a sink over
# 62 ps gets copies of its driver (a clock gate's copies keep its enable and test enable), one for each 62 ps of its
# worst slew and four drivers at most, and each driver takes one group of the sinks, from the group's centre. Only
# leaves are split: a net whose loads include a clock gate or a buffer is left as built, and so is a net whose
# driver hangs on a port net (the scan_clk port buffer), which keeps its driver beside the pin.
set clock_split_slew 62.0

proc pompano::split_clock_nets {threshold} {
  set block [ord::get_db_block]
  set split 0
  set copies 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 4} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^(ICG|BUF)} [$master getName]]} {
      continue
    }
    set clock_in [$inst findITerm [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]]
    set clock_in_net [$clock_in getNet]
    if {$clock_in_net eq "NULL" || [llength [$clock_in_net getBTerms]] > 0} {
      continue
    }
    # A leaf: every load is the clock pin of a register or a macro. Taps and the levels above them are left as built,
    # since a copy there would shift a whole balanced branch (a first version also split 12 tap and level nets).
    set worst 0.0
    set is_clock 1
    foreach iterm $loads {
      set pin_name [[$iterm getMTerm] getName]
      set load_master [[[$iterm getInst] getMaster] getName]
      if {!(($pin_name eq "CLK" && [regexp {^(SDF|DFF)} $load_master]) || [[[$iterm getInst] getMaster] isBlock])} {
        set is_clock 0
        break
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/$pin_name]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {!$is_clock || $worst <= $threshold} {
      continue
    }
    set count [expr {min(4, int(ceil($worst / $threshold)))}]
    set groups [pompano::bisect [pompano::points $loads] $count]
    set name [$inst getName]
    lassign [pompano::centre [lindex $groups 0]] x y
    pompano::place_at $inst $x $y
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block $master ${name}_eco_copy[incr copies]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block [$copy getName]_clock]
      $copy_net setSigType CLOCK
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $copy_net
        }
      }
      pompano::connect_supply $copy
      lassign [pompano::centre $group] x y
      pompano::place_at $copy $x $y
    }
    incr split
    utl::info FLW 397 [format "%s (%s): %d clock pins, worst slew %.1f ps, %d drivers" [$net getName] \
      [$master getName] [llength $loads] $worst [llength $groups]]
  }
  utl::info FLW 389 "$split clock nets with a sink slew over $threshold ps split, $copies driver copies added"
}

# The cells whose footprint or place differ from the recorded ones, and the nets that hold a changed or moved pin
proc pompano::changed_cells {block cells_before} {
  set changed {}
  dict for {name state} [cell_states $block] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

proc pompano::changed_nets {block changed_cells pins_before} {
  set moved_cells [dict create]
  foreach name $changed_cells {
    dict set moved_cells $name 1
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
      if {[dict exists $moved_cells $inst_name]} {
        set moved 1
      }
    }
    set name [$net getName]
    if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
      lappend changed_nets $net
    }
  }
  return $changed_nets
}

pompano::split_clock_nets $clock_split_slew
pompano::split_slow_nets $split_slew $split_loads $split_diameter BUFx6f_ASAP7_75t_L

# Renew the signal nets that the splits changed
# A pin connected in odb leaves its net's extracted parasitics as they were, and repair_design estimates only the
# nets that are new or that it changes itself. On run 21's database the scan-enable net net29913, which the clock
# gates' copies joined with 13 SE pins, still read 253.6 ps of slew at its worst pin after repair_design, as before
# the splits, against 402.3 ps estimated at twice the RC and 400.3 ps at sign-off; the enable net _019385_ of the
# copied gate _159625__part3 read 295.8 ps (603.8 estimated, 803.0 at sign-off), and the net _045381_ that a split
# gave buffers 285.2 ps (555.0 estimated). est::estimate_parasitic_net on such nets left some as they were and gave
# others no wire. So each signal net that the splits changed or moved, other than a port's, is made anew under its
# own name: its pins move to a new net and the old one, with its extracted wires and guides, is destroyed. repair_design
# then estimates it with the nets that the splits created, and the global route below routes it.
proc pompano::renew_net {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set fresh [odb::dbNet_create $block ${name}_eco_renewed]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  if {![$fresh rename $name]} {
    utl::error FLW 412 "net $name could not take its name back"
  }
}

set renewed 0
foreach net [pompano::changed_nets $block [pompano::changed_cells $block $cells_before] $pins_before] {
  if {![dict exists $pins_before [$net getName]] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
      || [$net isDoNotTouch] || [pompano::is_clock_net $net]} {
    continue
  }
  pompano::renew_net $net
  incr renewed
}
utl::info FLW 413 "$renewed signal nets that the splits changed made anew, to be estimated from placement"




repair_design -verbose
pompano::set_signal_wire_rc 1.0

# Setup is repaired to a margin of 30 ps, since the changed nets are estimated here and extracted only after the
# route: on run 14's database the repair ended at -30.0 ps on pin loads, and the same database, routed and
# extracted, read -59.7 ps at sign-off.
set eco_setup_margin [expr {max($::env(SETUP_SLACK_MARGIN), 30)}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations 200 -skip_last_gasp -skip_gate_cloning -verbose

# Repair hold with the delay cells, as after the tree, to a margin of 10 ps
# Every signal net is routed again below, so unchanged nets' wires move too, and the changed nets' wires are
# estimated at a raised RC, which makes their hold look better than it is. Run 21's ECO ended hold at +0.1 ps at the
# fast corner with no margin, and its final database read -16.6 ps at sign-off (FF), on 18 scan-in pins behind
# unbuffered scan wires. On that database 137 endpoints were under 5 ps of hold slack at the fast corner, 822 under
# 10 and 3,328 under 15. Reaching the buffer limit ends hold repair with RSZ-0060, which is reported and passed over.
set eco_hold_margin 10
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -verbose} message]} {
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
set changed_cells [pompano::changed_cells $block $cells_before]
set changed_nets [pompano::changed_nets $block $changed_cells $pins_before]
utl::info FLW 391 "[llength $changed_cells] cells and [llength $changed_nets] nets changed"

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

report_figures "after the repairs, changed nets on placement estimates (ps)"

# The loss FIFO's storage flops under the RTL's bit numbers
# The three reserved bits of a loss request are zero (specification, Formats), so synthesis narrowed the FIFO's
# 32-bit words to 29 bits and numbered the bits it kept from 0: the flop that holds the RTL's storage[k][j] came out
# named storage[k][j-3] (its D pin on loss_data[j]). The RTL-to-netlist check pairs registers by name, and on run 17's
# synthesized netlist it found 464 storage flops and 52 tx port registers different from the RTL, and the three
# reserved outputs. Each flop is named here from the write data bit that reaches its D pin through buffers: the 16
# rows' flops of a bit must share one data net, and the bits whose data nets keep the name loss_data (17 of 29 on run
# 17's tree database; the others carry another name of the same signal, drain_wr_slot[4] for loss_data[13]) must
# give one offset. Synthesis is an input of the route, which was under way when this was found, so the names are set
# here on the routed database and synthesis keeps the narrowed names.
source $::env(POMPANO_FLOW_DIR)/scripts/eco_rename.tcl
pompano::rename_from_write_data {^(u_loss_fifo\.storage)\\\[([0-9]+)\\\]\\\[([0-9]+)\\\](\$.*)$} loss_data

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
