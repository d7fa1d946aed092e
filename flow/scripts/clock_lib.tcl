# Clock tree construction

namespace eval pompano {}

proc pompano::location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pompano::centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc pompano::diameter {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Split points {item x y} into groups whose sizes differ by one at most, cutting the wider side at the median each time
proc pompano::bisect {points groups} {
  if {$groups <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {round(double([llength $points]) * $first_groups / $groups)}]
  return [concat [pompano::bisect [lrange $sorted 0 [expr {$first_count - 1}]] $first_groups] \
            [pompano::bisect [lrange $sorted $first_count end] [expr {$groups - $first_groups}]]]
}

proc pompano::connect_supply {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {$type eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

proc pompano::place_at {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Insert a buffer at (x, y) that drives the given input pins from their net
proc pompano::insert_driver {name master_name loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 400 "no cell $master_name"
  }
  set source [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  pompano::connect_supply $buffer
  pompano::place_at $buffer $x $y
  lappend ::pompano::clock_cells $buffer
  return $buffer
}

# Clock pins of registers and macros, and clock gates, driven by a net
proc pompano::clock_loads {net} {
  set registers {}
  set gates {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]} {
      lappend registers $iterm
    } else {
      utl::error FLW 401 "[$inst getName]/[[$iterm getMTerm] getName] on clock net [$net getName] is no register, gate or macro"
    }
  }
  return [list $registers $gates $macros]
}

proc pompano::points {iterms} {
  set points {}
  foreach iterm $iterms {
    lappend points [concat [list $iterm] [pompano::location $iterm]]
  }
  return $points
}

# Split points into groups of at most max_count, then split again every group wider than max_diameter
proc pompano::cluster {points max_count max_diameter} {
  set groups {}
  set pending [pompano::bisect $points [expr {max(1, ([llength $points] + $max_count - 1) / $max_count)}]]
  while {[llength $pending] > 0} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] > 1 && [pompano::diameter $group] > $max_diameter} {
      lappend pending {*}[pompano::bisect $group 2]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Move a clock gate to the centre of its registers. A gate with more than max_loads registers, or with registers
# spread wider than the gate diameter, is cloned, one copy for each group of nearby registers, so that every gate
# drives a short net without a tree below it.
proc pompano::split_gate {gate max_loads} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set groups [pompano::cluster [pompano::points $loads] $max_loads $::pompano::gate_diameter]
  set copies [list $gate]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
      set net [odb::dbNet_create $block "[$output getName]_part$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      pompano::connect_supply $copy
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      lappend copies $copy
    }
    lassign [pompano::centre $group] x y
    pompano::place_at $copy $x $y
    lappend ::pompano::clock_cells $copy
    dict set ::pompano::leaf_sizes $copy [llength $group]
    dict set ::pompano::leaf_diameters $copy [pompano::diameter $group]
    incr index
  }
  return $copies
}

# Leaf drivers of one domain: clock gates at the centres of their registers, a leaf buffer for each group of
# ungated registers, and one for each SRAM at its clock pin. Returns the drivers' clock inputs.
proc pompano::build_leaves {domain root max_loads leaf_master sram_master} {
  lassign [pompano::clock_loads $root] registers gates macros
  set inputs {}
  set gate_count 0
  foreach gate $gates {
    foreach copy [pompano::split_gate $gate $max_loads] {
      lappend inputs [$copy findITerm CLK]
      incr gate_count
    }
  }
  set groups [pompano::cluster [pompano::points $registers] $max_loads $::pompano::leaf_diameter]
  set index 0
  foreach group $groups {
    if {[llength $group] == 0} {
      continue
    }
    lassign [pompano::centre $group] x y
    set buffer [pompano::insert_driver ${domain}_leaf_$index $leaf_master [lmap point $group {lindex $point 0}] $x $y]
    dict set ::pompano::leaf_sizes $buffer [llength $group]
    dict set ::pompano::leaf_diameters $buffer [pompano::diameter $group]
    lappend inputs [$buffer findITerm A]
    incr index
  }

  # One buffer per SRAM, outside the macro at its clock pins, which all lie on one vertical edge
  set by_macro [dict create]
  foreach iterm $macros {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  set sram_count 0
  dict for {macro pins} $by_macro {
    set box [$macro getBBox]
    lassign [pompano::location [lindex $pins 0]] pin_x pin_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - 2 * $dbu}]
    } else {
      set x [expr {[$box xMax] + 2 * $dbu}]
    }
    set buffer [pompano::insert_driver ${domain}_sram_$sram_count $sram_master $pins $x $pin_y]
    lappend inputs [$buffer findITerm A]
    incr sram_count
  }
  utl::info FLW 402 [format "%s: %d clock gates (from %d), %d leaf buffers for %d ungated registers, %d SRAM buffers" \
    $domain $gate_count [llength $gates] $index [llength $registers] $sram_count]
  return $inputs
}

# Upper levels: a tap at the centre of each group of leaf drivers, then levels of the given fanouts up to one root, and
# a trunk from the domain's clock source to the root. A source that can drive all taps drives them without a root.
# Returns the number of levels from the root to the taps.
proc pompano::build_upper {domain source_iterm inputs tap_fanout fanouts source_fanout tap_master root_master trunk_step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [pompano::bisect [pompano::points $inputs] [expr {([llength $inputs] + $tap_fanout - 1) / $tap_fanout}]]
  set level_inputs {}
  set index 0
  set widest 0
  foreach group $groups {
    lassign [pompano::centre $group] x y
    set tap [pompano::insert_driver ${domain}_tap_$index $tap_master [lmap point $group {lindex $point 0}] $x $y]
    lappend level_inputs [$tap findITerm A]
    set widest [expr {max($widest, [pompano::diameter $group])}]
    incr index
  }
  utl::info FLW 403 [format "%s: %d taps of up to %d leaf drivers, each group at most %.1f um wide" $domain $index \
    $tap_fanout [expr {double($widest) / $dbu}]]

  # Levels above the taps, each buffer at the centre of the inputs it drives, until the source can drive them
  set level 0
  if {[llength $level_inputs] <= $source_fanout} {
    utl::info FLW 409 "$domain: [[$source_iterm getInst] getName] drives [llength $level_inputs] taps"
    return $level
  }
  while {[llength $level_inputs] > 1} {
    set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
    set groups [pompano::bisect [pompano::points $level_inputs] [expr {([llength $level_inputs] + $fanout - 1) / $fanout}]]
    set level_inputs {}
    set index 0
    foreach group $groups {
      lassign [pompano::centre $group] x y
      set last [expr {[llength $groups] == 1}]
      set name [expr {$last ? "${domain}_root" : "${domain}_level_${level}_$index"}]
      set buffer [pompano::insert_driver $name $root_master [lmap point $group {lindex $point 0}] $x $y]
      lappend level_inputs [$buffer findITerm A]
      incr index
    }
    incr level
  }

  # Trunk from the source to the root, with a repeater every trunk_step
  set root_input [lindex $level_inputs 0]
  set source_net [$source_iterm getNet]
  foreach iterm [$source_net getITerms] {
    if {$iterm ne $root_input && [$iterm getIoType] eq "INPUT"} {
      utl::error FLW 404 "$domain: [$source_net getName] drives more than the tree"
    }
  }
  lassign [pompano::location $source_iterm] source_x source_y
  lassign [pompano::location $root_input] root_x root_y
  set length [expr {abs($root_x - $source_x) + abs($root_y - $source_y)}]
  if {$length < 25 * $dbu} {
    utl::info FLW 408 [format "%s: root %.1f um from %s, driven without a trunk, %d levels above the taps" $domain \
      [expr {double($length) / $dbu}] [[$source_iterm getInst] getName] $level]
    return $level
  }
  set repeaters [expr {int($length / ($trunk_step * $dbu))}]
  set load $root_input
  for {set step $repeaters} {$step >= 0} {incr step -1} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set x [expr {round($source_x + ($root_x - $source_x) * $fraction)}]
    set y [expr {round($source_y + ($root_y - $source_y) * $fraction)}]
    set buffer [pompano::insert_driver ${domain}_trunk_$step $root_master [list $load] $x $y]
    set load [$buffer findITerm A]
  }
  utl::info FLW 405 [format "%s: trunk of %.1f um from %s with %d buffers, %d levels above the taps" $domain \
    [expr {double($length) / $dbu}] [[$source_iterm getInst] getName] [expr {$repeaters + 1}] $level]
  return $level
}

# Latest arrival at the register and macro clock pins below a tap, in ps, or -1 if none is clocked
# With the flow's corners loaded, the arrivals are the first (slow) corner's.
proc pompano::late_arrival {pin_name clock} {
  set scene {}
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set scene [list -scene [lindex $::env(CORNERS) 0]]
  }
  set text [sta::redirect_string_begin; report_arrival {*}$scene [get_pins $pin_name]; sta::redirect_string_end]
  set latest -1
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\((\S+) \^\) r \S+:(\S+) f} [string trim $line] -> name rise_max] && $name eq $clock
        && $rise_max ne "---"} {
      set latest [expr {max($latest, $rise_max)}]
    }
  }
  return $latest
}

proc pompano::tap_latest {tap clock} {
  set latest -1
  foreach leaf_input [[[$tap findITerm Y] getNet] getITerms] {
    if {[$leaf_input getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [[$leaf_input getInst] getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink getIoType] eq "INPUT"} {
          set arrival [pompano::late_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName] $clock]
          set latest [expr {max($latest, $arrival)}]
        }
      }
    }
  }
  return $latest
}

# Balance the taps of a domain against its latest tap
# A tap whose latest sink is early by more than the margin gets delay buffers ahead of it, one for each step of
# delay, at most max_buffers. Arrivals are placement estimates with propagated clocks.
proc pompano::balance_taps {domain master margin step max_buffers} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match ${domain}_tap_* [$inst getName]]} {
      lappend taps $inst
    }
  }
  estimate_parasitics -placement
  set latest {}
  foreach tap $taps {
    dict set latest $tap [pompano::tap_latest $tap $domain]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set delayed 0
  set buffers 0
  foreach tap $taps {
    set early [expr {$target - [dict get $latest $tap]}]
    if {[dict get $latest $tap] < 0 || $early <= $margin} {
      continue
    }
    set count [expr {min($max_buffers, int(($early - $margin) / $step) + 1)}]
    lassign [pompano::location [$tap findITerm A]] x y
    for {set index 0} {$index < $count} {incr index} {
      pompano::insert_driver [$tap getName]_delay_$index $master [list [$tap findITerm A]] $x $y
    }
    incr delayed
    incr buffers $count
  }
  utl::info FLW 410 [format "%s: %d of %d taps delayed by %d buffers, latest tap %.1f ps" $domain $delayed \
    [llength $taps] $buffers $target]
}
