# Scan chain stitching

set block [ord::get_db_block]

# Chains of each clock domain, in port order
set chain_plan $::env(SCAN_CHAIN_PLAN)
set chain_limit 400

# Find the domain of a flop from the root of its clock net
proc clock_domain {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set name [$source getName]
    set master [[$source getMaster] getName]
    if {[string match u_occ_core.* $name]} {
      return clk_core
    } elseif {[string match u_occ_tx.* $name]} {
      return clk_tx
    } elseif {[string match u_ring_clock_mux.* $name]} {
      return clk_ring
    } elseif {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops into their domains
set flops {clk_core {} clk_tx {} clk_ring {}}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $domains $clock]} {
    dict set domains $clock [clock_domain $clock]
  }
  set domain [dict get $domains $clock]
  if {$domain eq ""} {
    utl::error FLW 401 "scan flop [$inst getName] has no clock from an OCC or the ring clock mux"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $x $y $inst]
}

# Cut a list of placed flops along one axis into slabs, each in proportion to its weight
proc slabs {items weights axis} {
  set sorted [lsort -integer -index $axis $items]
  set total [llength $sorted]
  set sum [tcl::mathop::+ {*}$weights]
  set result {}
  set before 0
  foreach weight $weights {
    set first [expr {$total * $before / $sum}]
    incr before $weight
    lappend result [lrange $sorted $first [expr {$total * $before / $sum - 1}]]
  }
  return $result
}

# Keep a synchronizer's first stage off the end of a chain, where scan_out would sample it
proc settle_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match {*stage1*} [[lindex $chain $i 2] getName]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  return $chain
}

# End a chain on the tx port flops. A chain that holds them runs from east to west and takes the port cluster at the
# west edge last, in one piece. The port flops are clocked through OCC B's four taps and their leaf buffers like
# every other clk_tx register, so the order serves the wiring only and gives no hold margin.
proc port_flops_last {chain} {
  set port {}
  set rest {}
  foreach item $chain {
    if {[string match u_tx_port.* [[lindex $item 2] getName]]} {
      lappend port $item
    } else {
      lappend rest $item
    }
  }
  if {[llength $port] == 0} {
    return $chain
  }
  set rest [lsort -integer -decreasing -index 0 $rest]
  set port [lsort -integer -decreasing -index 0 $port]
  return [concat $rest $port]
}

# Divide each domain into columns, and each column into chains stacked by height, ordered in a serpentine
set chains {}
foreach {domain count} $chain_plan {
  set members [dict get $flops $domain]
  set columns [expr {max(1, min($count, int(round(sqrt($count * 1.5)))))}]
  set chains_per_column {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend chains_per_column [expr {($column + 1) * $count / $columns - $column * $count / $columns}]
  }
  foreach column [slabs $members $chains_per_column 0] per_column $chains_per_column {
    set row_index 0
    foreach chain [slabs $column [lrepeat $per_column 1] 1] {
      set order [lsort -integer -index 0 $chain]
      if {$row_index % 2} {
        set order [lreverse $order]
      }
      lappend chains [settle_end [port_flops_last $order]]
      incr row_index
    }
  }
}

# Connect each chain from its scan_in port to its scan_out port
set index 0
foreach chain $chains {
  if {[llength $chain] > $chain_limit} {
    utl::warn FLW 402 "chain $index has [llength $chain] flops, over $chain_limit"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach item $chain {
    set flop [lindex $item 2]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Replace the tie-off of the scan output with the chain's last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  incr index
}

set counts [lmap domain {clk_core clk_tx clk_ring} {llength [dict get $flops $domain]}]
utl::report [format "Scan chains: %d stitched from %d clk_core, %d clk_tx and %d clk_ring flops" $index {*}$counts]
