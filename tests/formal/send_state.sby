# Classify-stage hold miter

[tasks]
prove
bmc

[options]
timeout 900
prove: mode prove
prove: depth 4
bmc: mode bmc
bmc: depth 16

[engines]
smtbmc yices

[script]
prove: read_slang pompano_pkg.sv send_unit.sv send_unit_mutant.sv send_state_miter.sv send_state_invariants.sv --top send_state_miter
~prove: read_slang pompano_pkg.sv send_unit.sv send_unit_mutant.sv send_state_miter.sv --top send_state_miter
prep -top send_state_miter

[files]
../../rtl/pompano_pkg.sv
../../rtl/send_unit.sv
send_unit_mutant.sv
send_state_miter.sv
send_state_invariants.sv
