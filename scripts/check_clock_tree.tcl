# Clock insertion delay and skew

# Run from the repository root as make check-clock-tree does, with the inputs in CHECK_ODB, CHECK_SDC, CHECK_LIBS
# (slow corner), CHECK_REPORT, CHECK_WORK (scratch folder) and optionally CHECK_SPEF.

set insertion_limit 350.0
set skew_limit 80.0
set domains {clk_core clk_tx clk_ring scan_clk}
set required_domains {clk_core clk_tx clk_ring}
set figures {}
set failures {}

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
foreach name {CHECK_ODB CHECK_SDC CHECK_LIBS CHECK_REPORT CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_clock_tree: FAIL $name is not set"
    exit 1
  }
}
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
if {[llength $failures]} {
  finish "missing input files"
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
  dict set figures ${name}_port_net_ps [format %.1f $first]
}

# Collect every register and macro clock pin
# The active edge comes from the cell: ASAP7's falling-edge flops are DFFL and SDFL, and DLL latches open low.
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
set macro_sinks 0
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  set reference [get_property $cell ref_name]
  set is_macro [dict exists $macro_masters $reference]
  incr macro_sinks $is_macro
  set transition [expr {[regexp {^(DFFL|SDFL|DLL)} $reference] ? 1 : 0}]
  set clocked 0
  dict for {clock edges} [arrivals $pin] {
    dict for {edge values} $edges {
      set arrival [lindex $values $transition]
      if {$arrival eq "---"} {
        continue
      }
      if {![dict exists $port_arrival $clock $edge]} {
        fail "$clock reaches [get_full_name $pin] but has no arrival at its port"
        continue
      }
      set start [lindex [dict get $port_arrival $clock $edge] [expr {$edge eq "^" ? 0 : 1}]]
      set insertion [expr {$arrival - $start}]
      set kind [expr {$is_macro ? "macro" : [string match u_occ_* $instance] ? "occ" : "flop"}]
      dict lappend measured $clock [list $insertion [get_full_name $pin] $kind]
      set clocked 1
    }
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
if {$macro_sinks < $macros} {
  fail "only $macro_sinks clock pins of the $macros macros were found"
}

# Judge each domain
# An OCC's control flops run on the raw PLL clock ahead of the OCC. They are listed but left out of their PLL
# domain's figures, because they share no path with its registers. scan_clk reaches nothing else in func mode.
set summary {}
foreach domain $domains {
  if {![dict exists $measured $domain]} {
    dict set figures ${domain}_sinks 0
    if {$domain in $required_domains} {
      fail "$domain reaches no register"
    } else {
      puts "$domain: drives no register in this mode"
    }
    continue
  }
  set judged {}
  set control {}
  foreach sink [dict get $measured $domain] {
    if {[lindex $sink 2] eq "occ"} {
      lappend control $sink
    } else {
      lappend judged $sink
    }
  }
  if {![llength $judged]} {
    set judged $control
    set control {}
  }
  set judged [lsort -real -index 0 $judged]
  set earliest [lindex $judged 0]
  set latest [lindex $judged end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set flops [lsearch -all -inline -index 2 $judged flop]
  set macro_pins [lsearch -all -inline -index 2 $judged macro]
  dict set figures ${domain}_sinks [llength $judged]
  dict set figures ${domain}_macro_sinks [llength $macro_pins]
  dict set figures ${domain}_insertion_ps [format %.1f $insertion]
  dict set figures ${domain}_earliest_ps [format %.1f [lindex $earliest 0]]
  dict set figures ${domain}_skew_ps [format %.1f $skew]
  dict set figures ${domain}_latest_pin [lindex $latest 1]
  dict set figures ${domain}_earliest_pin [lindex $earliest 1]
  if {[llength $flops]} {
    dict set figures ${domain}_flop_skew_ps [format %.1f [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]]
  }
  if {[llength $macro_pins]} {
    dict set figures ${domain}_macro_range_ps [format "%.1f to %.1f" [lindex $macro_pins 0 0] [lindex $macro_pins end 0]]
  }
  puts [format "%-8s %6d sinks (%2d macro pins), insertion %6.1f ps, earliest %6.1f ps, skew %6.1f ps" \
          $domain [llength $judged] [llength $macro_pins] $insertion [lindex $earliest 0] $skew]
  puts "         latest [lindex $latest 1], earliest [lindex $earliest 1]"
  if {[llength $control]} {
    set control [lsort -real -index 0 $control]
    dict set figures ${domain}_occ_control_flops [llength $control]
    dict set figures ${domain}_occ_control_range_ps \
      [format "%.1f to %.1f" [lindex $control 0 0] [lindex $control end 0]]
    puts [format "         %d OCC control flops ahead of the OCC, %.1f to %.1f ps, not judged" \
            [llength $control] [lindex $control 0 0] [lindex $control end 0]]
  }
  if {$insertion > $insertion_limit} {
    fail [format "%s insertion delay %.1f ps is over %.0f ps (at %s)" $domain $insertion $insertion_limit \
            [lindex $latest 1]]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps is over %.0f ps (%s to %s)" $domain $skew $skew_limit \
            [lindex $earliest 1] [lindex $latest 1]]
  }
  lappend summary [format "%s insertion=%.1f skew=%.1f" $domain $insertion $skew]
}

finish "[join $summary {, }] ps (limits $insertion_limit and $skew_limit ps), failures=[llength $failures]"
