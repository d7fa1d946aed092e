# Synthesis with clock gates

# Insert the clock gates just ahead of flop mapping. ORFS's synthesis script has no hook between its fine-grained
# optimization and dfflibmap, so its dfflibmap call is wrapped here (yosys -import keeps a command that already exists).
proc dfflibmap {args} {
  # Keep the clock controllers' enables in logic, because clockgate only works on whole modules
  yosys dffunmap -ce-only $::env(DESIGN_NAME)/c:u_occ_core.* $::env(DESIGN_NAME)/c:u_occ_tx.* %u

  # Gate every other group of flops that shares an enable
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
