# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 101 "scan_en has no net in the netlist"
}

# Remove a constant driver once its net has no load left
proc remove_dead_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set driver [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Swap each flop for its scan twin
# The OCC control flops stay plain: they make the clocks of the capture burst and are not scanned.
# The scan input is tied to the flop's own data net until the chains are stitched, so the function is unchanged.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_occ_core.* $name] || [string match u_occ_tx.* $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 102 "no scan twin SDF${edge}${drive}_${flavour} for $name"
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  incr swapped
}

# Stop on any flop left without a scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^DFF} $master_name] && ![string match u_occ_core.* $name] && ![string match u_occ_tx.* $name]} {
    utl::error FLW 103 "flop $name ($master_name) has no scan twin"
  }
}

# Remove the clock gates whose enable synthesis proved always true, and clock their flops directly.
# The timer passes no rising edge through an ICG with ENA held high, which would leave those flops untimed.
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* $name]} {
    continue
  }
  set enable_net [[$inst findITerm ENA] getNet]
  if {$enable_net eq "NULL"} {
    continue
  }
  set tied_high 0
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied_high 1
    }
  }
  if {!$tied_high} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  set test_enable_net [[$inst findITerm SE] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  remove_dead_tie $enable_net
  if {$test_enable_net ne "NULL"} {
    remove_dead_tie $test_enable_net
  }
  incr removed
}

# Put the test enable of every clock gate on scan_en, except the OCCs' own burst gates
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_occ_core.* $name] || [string match u_occ_tx.* $name]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  if {$old_net ne "NULL"} {
    $test_enable disconnect
    remove_dead_tie $old_net
  }
  $test_enable connect $scan_enable
  incr gates
}

# Read the flow constraints again on the new flops
# The false path from scan_clk to the listed D pins loses the pins of every flop replaced above, and write_sdc would
# then give it as a false path from scan_clk alone, which hides every scan_clk path from placement and repair.
unset_path_exceptions -from [get_clocks scan_clk]
read_sdc $::env(POMPANO_FLOW_SDC)

utl::report "Scan replacement: $swapped flops swapped, $kept OCC flops kept plain"
utl::report "Clock gates: $removed always-open gates removed, $gates test enables put on scan_en"
