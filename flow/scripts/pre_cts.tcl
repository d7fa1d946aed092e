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
