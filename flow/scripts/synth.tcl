# Synthesis with clock gates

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

# Map the RTL's arrays to flops word by word, ahead of ORFS's own synthesis
# Left to synth's memory passes, an array written row by row (the connection table's acked, in_wheel, rto and the rest,
# 96 rows each) is widened into words of 1,024 bits, and its flops come out named acked[k][j] for the RTL's
# acked[32 k + j / 32][j mod 32]. The RTL-to-netlist check pairs registers by name, so on run 14 it paired them wrongly
# and found 4,367 next states different and 10,722 registers without a partner. memory -nowiden keeps each row a word,
# so that the flops keep the RTL's names (acked[r][b]); on a 96 x 32 test array the cell count was the same.
set ::pompano_arrays_mapped 0
proc synth {args} {
  if {!$::pompano_arrays_mapped} {
    yosys proc
    yosys memory -nowiden
    set ::pompano_arrays_mapped 1
  }
  yosys synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
