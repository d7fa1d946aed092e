# Clock tree preparation

# Model clock wires on M5, whose resistance is far below the platform's default estimate
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets, so that the tree builder gives them no tree of their own.
# post_cts.tcl hangs each one on the nearest leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 320 "[$inst getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 321 "[llength $::macro_clock_pins] SRAM clock pins taken off the clock nets"

# Hold the OCCs beside their pins and every clock gate where placement put it: the tree builder moves clock gates and
# the OCC's clock OR to the middle of their loads. In run 06 that put 80 to 130 um of wire and repeaters inside OCC A
# and OCC B, and piled up to 50 clock gates into one 10 um square near the die's centre, whose tree roots then
# overflowed global routing there by up to 193 tracks. post_cts.tcl releases them.
set ::occ_held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {([string match u_occ_core.* [$inst getName]] || [string match u_occ_tx.* [$inst getName]] ||
       [string match ICG* [[$inst getMaster] getName]]) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend ::occ_held $inst
  }
}
utl::info FLW 322 "[llength $::occ_held] OCC cells and clock gates held in place for the tree"

# The tx port flops go on the first branch of clk_tx, straight from OCC B's output (Clocking and resets, On-chip
# clock controller). Take their clock pins, and those of the clock gates that serve only them, off the net before the
# tree is built, so that the tree builder neither buffers them nor delays them to the balanced tree; post_cts.tcl puts
# them on OCC B's output. Each of those gates then drives its port flops without a tree, so it is sized up, and the
# port flops are SLVT.
source $::env(POMPANO_FLOW_DIR)/scripts/cluster_lib.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set tx_root [[[$block findInst u_occ_tx.u_clock_or] findITerm Y] getNet]
set port_gates [pompano::gates_of u_tx_port]
set ::tx_port_clock_pins {}
foreach iterm [$tx_root getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[lsearch -exact $port_gates $inst] >= 0 ||
      ([string match u_tx_port.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]])} {
    lappend ::tx_port_clock_pins $iterm
  }
}
foreach iterm $::tx_port_clock_pins {
  $iterm disconnect
}
foreach gate $port_gates {
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
}
# OCC B's output then drives the port flops, their gates and the tree's root: give it the strongest OR
[$block findInst u_occ_tx.u_clock_or] swapMaster [$db findMaster OR2x6_ASAP7_75t_SL]
set slvt_flops 0
foreach inst [$block getInsts] {
  if {[string match u_tx_port.* [$inst getName]] && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    $inst swapMaster [$db findMaster SDFHx1_ASAP7_75t_SL]
    incr slvt_flops
  }
}
if {[llength $port_gates] == 0 || [llength $::tx_port_clock_pins] == 0} {
  utl::error FLW 323 "no tx port clock pins found on [$tx_root getName]"
}
utl::info FLW 324 [format "%d tx port clock pins taken off %s (%d clock gates sized to ICGx4), %d port flops SLVT" \
  [llength $::tx_port_clock_pins] [$tx_root getName] [llength $port_gates] $slvt_flops]

# Size the other clock gates up to ICGx4 SLVT. Held where placement put them, each ICGx1 drove the wire to the root of
# its gated tree alone: in run 07 one drove 29.4 fF with a 382 ps slew and 131 ps of delay, another 6.9 fF in 45 ps.
# The tree builder then balanced the registers' ungated branch to the slowest gate with seven delay buffers (about
# 150 ps), which gave clk_core 669 ps of insertion and 219 ps of skew at SS after routing. From run 07's placed
# database, with the clock port buffers as well, sizing the gates took clk_core insertion at placement parasitics from
# 631.1 to 588.2 ps and clk_tx from 405.1 to 380.1 ps (skew 301.2 to 258.5 ps), and after the tree's repair at SS
# setup from -18.9 to -7.4 ps and hold from -206.7 ps (TNS -29.6 ns) to -129.0 ps (-21.1 ns).
set sized_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    incr sized_gates
  }
}
utl::info FLW 325 "$sized_gates clock gates sized from ICGx1 to ICGx4 SLVT"
