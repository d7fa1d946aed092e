# Clock insertion delay and skew

# Run from the repository root as make check-clock-tree does, with the inputs in CHECK_ODB, CHECK_MODE, CHECK_SDC
# (that mode's constraints), CHECK_LIBS (slow corner), CHECK_REPORT, CHECK_WORK (scratch folder) and optionally
# CHECK_SPEF.

set insertion_limit 350.0
set skew_limit 80.0
set figures {}
set failures {}

# Judge each mode's clocks by the tree whose registers they reach
# In func scan_clk reaches only the OCCs' scan-side control flops, which then stand for its tree. In shift it clocks
# every register through OCC A, OCC B and the ring clock mux, and each tree is judged as the domain that it serves.
set plans {
  func    {{clk_core clk_core} {clk_tx clk_tx} {clk_ring clk_ring} {scan_clk occ}}
  shift   {{scan_clk clk_core} {scan_clk clk_tx} {scan_clk clk_ring}}
  capture {{clk_core clk_core} {clk_tx clk_tx} {scan_clk clk_ring}}
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {summary} {
  dict set ::figures failures [llength $::failures]
  set index 0
  foreach message $::failures {
    dict set ::figures failure_[incr index] $message
  }
  set result [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  dict set ::figures result $result
  set report [open $::env(CHECK_REPORT) w]
  dict for {key value} $::figures {
    puts $report "$key=$value"
  }
  close $report
  puts "check_clock_tree: $result $summary"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# Check the inputs
foreach name {CHECK_ODB CHECK_MODE CHECK_SDC CHECK_LIBS CHECK_REPORT CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_clock_tree: FAIL $name is not set"
    exit 1
  }
}
set mode $::env(CHECK_MODE)
dict set figures mode $mode
dict set figures odb $::env(CHECK_ODB)
dict set figures sdc $::env(CHECK_SDC)
dict set figures corner "slow (SS Liberty), late arrivals with the constraints' derates"
dict set figures insertion_limit_ps $insertion_limit
dict set figures skew_limit_ps $skew_limit
foreach path [concat $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_LIBS)] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}
if {![dict exists $plans $mode]} {
  fail "unknown mode $mode, not one of [dict keys $plans]"
}
if {[llength $failures]} {
  finish "missing input files or unknown mode"
}

# Read the slow corner and the layout
puts "Reading [llength $::env(CHECK_LIBS)] Liberty files"
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[sta::unit_scale time] < 0.9e-12 || [sta::unit_scale time] > 1.1e-12} {
  fail "the Liberty time unit is [sta::unit_scale time] s, not 1 ps"
  finish "unexpected time unit"
}
puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)

# Read the mode constraints, which propagate the clocks once the tree is built
set ::clock_tree_built 1
puts "Reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
if {[llength $ideal]} {
  fail "the constraints leave [join $ideal {, }] ideal"
  finish "ideal clocks"
}

# Find the parasitics: a SPEF given or beside the database, extraction of a routed layout, or placement estimates
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "" && [file isfile [file rootname $::env(CHECK_ODB)].spef]} {
  set spef [file rootname $::env(CHECK_ODB)].spef
}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "missing file $spef"
    finish "missing parasitics"
  }
  puts "Reading parasitics from $spef"
  read_spef $spef
  dict set figures parasitics "extracted, read from $spef"
} elseif {$routed} {
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file join $::env(CHECK_WORK) [file tail [file rootname $::env(CHECK_ODB)]].spef]
  puts "Extracting the routed layout with $rules"
  file mkdir $::env(CHECK_WORK)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  dict set figures parasitics "extracted by OpenRCX into $spef"
} else {
  # Estimate clock wires on M5, as the flow does when it builds the tree
  puts "Estimating parasitics from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  dict set figures parasitics "estimated from placement, platform layer RC, clock wires on M5"
}

# Read the arrivals at a pin as {clock {edge {rise fall}}}, late values, in ps
proc arrivals {pin} {
  set text [sta::redirect_string_begin; report_arrival $pin; sta::redirect_string_end]
  set found {}
  foreach line [split [string trim $text] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge \
            rise_min rise_max fall_min fall_max]} {
      error "unparsed arrival line for [get_full_name $pin]: $line"
    }
    dict set found $clock $edge [list $rise_max $fall_max]
  }
  return $found
}

# Find each clock's arrival at its port and at the first cells on the port's net
# The constraints' driving cell adds its delay on the port's net, so it is part of every insertion delay below.
set port_arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $name has [llength $sources] source pins"
    continue
  }
  set found [arrivals [lindex $sources 0]]
  if {![dict exists $found $name ^]} {
    fail "clock $name has no arrival at its own port"
    continue
  }
  dict set port_arrival $name [dict get $found $name]
  set start [lindex [dict get $found $name ^] 0]
  set first 0.0
  set port_net [[$block findBTerm [get_full_name [lindex $sources 0]]] getNet]
  foreach load [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "direction==input"] {
    set values [arrivals $load]
    if {[dict exists $values $name ^]} {
      set first [expr {max($first, [lindex [dict get $values $name ^] 0] - $start)}]
    }
  }
  dict set figures ${mode}_${name}_port_net_ps [format %.1f $first]
}

# Find the tree of a clock pin by following its net back through buffers and clock gates to an OCC or the ring mux
set trees {}
proc tree_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set first [$net getName]
  if {[dict exists $::trees $first]} {
    return [dict get $::trees $first]
  }
  set tree ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [regsub {^(clone_[0-9]+_)+} [$inst getName] ""]
    set master [[$inst getMaster] getName]
    if {[string match u_occ_core.* $name]} {
      set tree clk_core
    } elseif {[string match u_occ_tx.* $name]} {
      set tree clk_tx
    } elseif {[string match u_ring_clock_mux.* $name]} {
      set tree clk_ring
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    break
  }
  dict set ::trees $first $tree
  return $tree
}

# Collect every register and macro clock pin
# The active edge comes from the cell: ASAP7's falling-edge flops are DFFL and SDFL, and DLL latches open low. Only
# the clock edge that gives that transition through the non-inverting trees is taken. In shift, data launched on
# the falling edge of scan_clk passes the OCC scan gates' enables and reaches every clock pin as a rise, which is no
# clock arrival.
set sinks [all_registers -clock_pins]
set macros 0
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
puts "Measuring [llength $sinks] register and macro clock pins"
set measured {}
set unclocked {}
set treeless {}
set macro_sinks 0
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  set reference [get_property $cell ref_name]
  set is_macro [dict exists $macro_masters $reference]
  incr macro_sinks $is_macro
  set transition [expr {[regexp {^(DFFL|SDFL|DLL)} $reference] ? 1 : 0}]
  set clocked 0
  set edge [expr {$transition ? "v" : "^"}]
  dict for {clock edges} [arrivals $pin] {
    if {![dict exists $edges $edge]} {
      continue
    }
    set arrival [lindex [dict get $edges $edge] $transition]
    if {$arrival eq "---"} {
      continue
    }
    if {![dict exists $port_arrival $clock $edge]} {
      fail "$clock reaches [get_full_name $pin] but has no arrival at its port"
      continue
    }
    set start [lindex [dict get $port_arrival $clock $edge] $transition]
    set insertion [expr {$arrival - $start}]
    set kind [expr {$is_macro ? "macro" : [string match u_occ_* $instance] ? "occ" : "flop"}]
    set tree [expr {$kind eq "occ" ? "occ" : [tree_of $pin]}]
    set clocked 1
    if {$tree eq ""} {
      lappend treeless [get_full_name $pin]
      continue
    }
    dict lappend measured [list $clock $tree] [list $insertion [get_full_name $pin] $kind]
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
dict set figures sinks [llength $sinks]
dict set figures macros $macros
dict set figures macro_sinks $macro_sinks
dict set figures unclocked_sinks [llength $unclocked]
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins see no clock, such as [lrange $unclocked 0 2]"
}
if {[llength $treeless]} {
  fail "[llength $treeless] clock pins hang on no OCC or ring clock mux, such as [lrange $treeless 0 2]"
}
if {$macro_sinks < $macros} {
  fail "only $macro_sinks clock pins of the $macros macros were found"
}

# Name a group of sinks in the report and in the figures' keys
proc group_label {clock tree} {
  if {$tree eq $clock} {
    return $clock
  } elseif {$tree eq "occ"} {
    return "$clock at the OCC control flops"
  }
  return "$clock at the $tree registers"
}

proc group_key {clock tree} {
  return [expr {$tree eq $clock ? "${::mode}_$clock" : "${::mode}_${clock}_$tree"}]
}

# Judge each group of the mode
set plan [dict get $plans $mode]
set summary {}
foreach group $plan {
  lassign $group clock tree
  set label [group_label $clock $tree]
  set key [group_key $clock $tree]
  if {![dict exists $measured $group]} {
    dict set figures ${key}_sinks 0
    fail "$mode: $label: no clock pin found"
    continue
  }
  set judged [lsort -real -index 0 [dict get $measured $group]]
  set earliest [lindex $judged 0]
  set latest [lindex $judged end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set flops [lsearch -all -inline -index 2 $judged flop]
  set macro_pins [lsearch -all -inline -index 2 $judged macro]
  dict set figures ${key}_sinks [llength $judged]
  dict set figures ${key}_macro_sinks [llength $macro_pins]
  dict set figures ${key}_insertion_ps [format %.1f $insertion]
  dict set figures ${key}_earliest_ps [format %.1f [lindex $earliest 0]]
  dict set figures ${key}_skew_ps [format %.1f $skew]
  dict set figures ${key}_latest_pin [lindex $latest 1]
  dict set figures ${key}_earliest_pin [lindex $earliest 1]
  if {[llength $flops]} {
    dict set figures ${key}_flop_skew_ps [format %.1f [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]]
  }
  if {[llength $macro_pins]} {
    dict set figures ${key}_macro_range_ps [format "%.1f to %.1f" [lindex $macro_pins 0 0] [lindex $macro_pins end 0]]
  }
  puts [format "%-7s %-36s %6d sinks (%2d macro pins), insertion %6.1f ps, earliest %6.1f ps, skew %6.1f ps" \
          $mode $label [llength $judged] [llength $macro_pins] $insertion [lindex $earliest 0] $skew]
  puts "        latest [lindex $latest 1], earliest [lindex $earliest 1]"
  if {$insertion > $insertion_limit} {
    fail [format "%s: %s insertion delay %.1f ps is over %.0f ps (at %s)" $mode $label $insertion \
            $insertion_limit [lindex $latest 1]]
  }
  if {$skew > $skew_limit} {
    fail [format "%s: %s skew %.1f ps is over %.0f ps (%s to %s)" $mode $label $skew $skew_limit \
            [lindex $earliest 1] [lindex $latest 1]]
  }
  lappend summary [format "%s insertion=%.1f skew=%.1f" [string map {" " _} $label] $insertion $skew]
}

# List the groups that the mode does not judge
# An OCC's control flops run on the raw clock ahead of the OCC and share no path with the registers behind it. A
# clock on registers of a tree that the mode does not give it is a fault of the constraints.
dict for {group sinks} $measured {
  if {$group in $plan} {
    continue
  }
  lassign $group clock tree
  set label [group_label $clock $tree]
  if {$tree ne "occ"} {
    fail "$mode: $clock reaches [llength $sinks] clock pins of the $tree tree, such as [lindex $sinks 0 1], which the mode does not clock with it"
    continue
  }
  set sinks [lsort -real -index 0 $sinks]
  set key [group_key $clock $tree]
  dict set figures ${key}_sinks [llength $sinks]
  dict set figures ${key}_range_ps [format "%.1f to %.1f" [lindex $sinks 0 0] [lindex $sinks end 0]]
  puts [format "%-7s %-36s %6d sinks, %.1f to %.1f ps, not judged" $mode $label [llength $sinks] \
          [lindex $sinks 0 0] [lindex $sinks end 0]]
}

# Give the spread of scan_clk over all three trees in shift
# It is not judged: a D path between two trees is timed by sign-off with the trees' own latencies.
if {$mode eq "shift"} {
  set all {}
  foreach tree {clk_core clk_tx clk_ring} {
    if {[dict exists $measured [list scan_clk $tree]]} {
      lappend all {*}[dict get $measured [list scan_clk $tree]]
    }
  }
  if {[llength $all]} {
    set all [lsort -real -index 0 $all]
    set spread [expr {[lindex $all end 0] - [lindex $all 0 0]}]
    dict set figures shift_scan_clk_spread_ps [format %.1f $spread]
    puts [format "%-7s %-36s %6d sinks, %.1f to %.1f ps, spread %.1f ps, not judged" $mode "scan_clk at all registers" \
            [llength $all] [lindex $all 0 0] [lindex $all end 0] $spread]
  }
}

finish "$mode: [join $summary {, }] ps (limits $insertion_limit and $skew_limit ps), failures=[llength $failures]"
