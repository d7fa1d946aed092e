# Synthesis with clock gates

# Flops of the RTL's arrays under the RTL's names
# Synthesis widens an array that is written row by row (the connection table's acked, in_wheel, next_seq, rto and
# una, 96 rows each) into words of 1,024 bits before mapping it to flops, so the flop of the RTL's acked[r][b] comes out
# named acked[k][j] with r = k * F + j / W and b = j mod W, W being the RTL's row width and F the rows in a word. The
# RTL-to-netlist check pairs registers by name, and on run 14 it paired 4,367 with the wrong rows. Mapping the arrays
# row by row instead (memory -nowiden) kept the names but cost run 15 1,263 cells, 1,010 tracks of global-routing
# overflow (463) and -132.8 ps at global route (-40.2 ps), so the flops are renamed instead.
# The row widths are read from the arrays' write ports before synthesis.
set ::pompano_row_widths [dict create]
proc synth {args} {
  if {[dict size $::pompano_row_widths] == 0} {
    foreach path [split [string trim [tee -q -s result.string select -list t:\$memwr_v2]] "\n"] {
      set split [string first / $path]
      set module [string range $path 0 [expr {$split - 1}]]
      set cell [string range $path [expr {$split + 1}] end]
      set name [string trimleft [rtlil::get_param -string $module $cell MEMID] \\]
      set width [rtlil::get_param -uint $module $cell WIDTH]
      if {![dict exists $::pompano_row_widths $name]} {
        dict set ::pompano_row_widths $name {}
      }
      if {[lsearch -exact [dict get $::pompano_row_widths $name] $width] < 0} {
        dict lappend ::pompano_row_widths $name $width
      }
    }
    puts "pompano: row widths of [dict size $::pompano_row_widths] arrays read"
  }
  yosys synth {*}$args
}

proc pompano_rename_rows {} {
  set groups [dict create]
  foreach path [split [string trim [tee -q -s result.string select -list t:*DFF*]] "\n"] {
    set cell [string range $path [expr {[string first / $path] + 1}] end]
    if {[regexp {^(.*?)([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]\[([0-9]+)\](\$.*)$} $cell all prefix name k j suffix]
        && [dict exists $::pompano_row_widths $name]} {
      dict lappend groups $prefix$name [list $cell $k $j $suffix]
    }
  }
  yosys cd $::env(DESIGN_NAME)
  set renamed 0
  set arrays 0
  foreach {array cells} $groups {
    set name [regsub {^.*?([A-Za-z_][A-Za-z0-9_]*)$} $array {\1}]
    set widths [lsort -integer [dict get $::pompano_row_widths $name]]
    set last 0
    foreach entry $cells {
      set last [expr {max($last, [lindex $entry 2])}]
    }
    # An array whose bits stay within the widest row of its name was not widened (its top bits may be constant and
    # gone); a widened one spans several rows
    if {$last < [lindex $widths end]} {
      continue
    }
    set candidates {}
    foreach width $widths {
      if {($last + 1) % $width == 0} {
        lappend candidates $width
      }
    }
    if {[llength $candidates] != 1} {
      error "pompano: $array has bits 0 to $last, and arrays named $name have rows of $widths bits"
    }
    set width [lindex $candidates 0]
    set rows [expr {($last + 1) / $width}]
    # Through temporary names, since old and new names overlap
    foreach entry $cells {
      lassign $entry cell k j suffix
      yosys rename $cell "pompano_row_${renamed}$suffix"
      lappend final "pompano_row_${renamed}$suffix" "$array\[[expr {$k * $rows + $j / $width}]\]\[[expr {$j % $width}]\]$suffix"
      incr renamed
    }
    incr arrays
  }
  if {$renamed > 0} {
    foreach {temporary cell} $final {
      yosys rename $temporary $cell
    }
  }
  yosys cd ..
  puts "pompano: $renamed flops of $arrays widened arrays renamed to the RTL's rows"
}

# Insert the clock gates just ahead of flop mapping. ORFS's synthesis script has no hook between its fine-grained
# optimization and dfflibmap, so its dfflibmap call is wrapped here (yosys -import keeps a command that already exists).
proc dfflibmap {args} {
  # Keep the clock controllers' enables in logic, because clockgate only works on whole modules
  yosys dffunmap -ce-only $::env(DESIGN_NAME)/c:u_occ_core.* $::env(DESIGN_NAME)/c:u_occ_tx.* %u

  # Keep the tx port's enables in logic too
  # Its flops launch the tx outputs, whose budget leaves about 160 ps of clock latency at SS. A clock gate as their
  # leaf driver took 45 to 67 ps of it in run 11, a leaf buffer about 31 ps.
  yosys dffunmap -ce-only $::env(DESIGN_NAME)/c:u_tx_port.*

  # Gate every other group of flops that shares an enable
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

  yosys dfflibmap {*}$args
}

# Rename the flops of the widened arrays as the netlist is written, after every optimization, so that the names
# change nothing else (renamed ahead of flop mapping, they changed the cell count from 90,016 to 90,484)
proc write_verilog {args} {
  pompano_rename_rows
  yosys write_verilog {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
