# Drain list select proof

[tasks]
prove
bmc
cover

[options]
timeout 900
prove: mode prove
prove: depth 10
cover: mode cover
cover: depth 16
bmc: mode bmc
bmc: depth 14

[engines]
smtbmc yices

[script]
prove: read_slang pompano_pkg.sv drain_engine.sv drain_select.sv drain_select_invariants.sv --top drain_select
~prove: read_slang pompano_pkg.sv drain_engine.sv drain_select.sv --top drain_select
prep -top drain_select

[files]
../../rtl/pompano_pkg.sv
../../rtl/drain_engine.sv
drain_select.sv
drain_select_invariants.sv
