# Pompano-RTX

Pompano-RTX is the transmit retransmit tracker of one port of an 800G NIC. It timestamps every packet that the transmit
scheduler sends, keeps 32 outstanding packets for each resident connection in 16 ring banks, retires them from
cumulative and selective acknowledgments, keeps a smoothed round-trip time per connection and path, and returns every
packet whose timeout passes to the scheduler as a loss request. It is one flat ASAP7 block with 22 SRAM macros, clk_core
at 900 MHz, clk_tx at 1 GHz, and clk_ring and scan_clk at 100 MHz, signed off in the modes func, shift and capture.

## Status

The design is not signed off. The last `make signoff` as one command from a clean checkout was run 08 (commit d6e3e89,
runs/08_make_signoff.rst): SIGNOFF FAIL, with every miss in signoff/pending. Since then the floorplan, the clock trees,
two RTL paths, the power grid, the constraints and the flow have changed, and the new flow has been run stage by stage
but not yet as one `make signoff`.

Run 17 (runs/17_clean_rebuild.rst) rebuilt the flow on an empty build folder from the route inputs of commit e9970f9,
through detailed routing (0 violations), and ran the RTL-to-netlist check on its synthesized netlist; its ECO stage,
with the clock leaf and slow-net splits and the loss FIFO rename of commit b398bf5, ran its repairs (setup -132.1 ps
routed, -13.7 ps on pin loads after them) but its route was ended with the session, so run 17 has no final database. Rows that name run 17 come from
it; the others stand from run 14e.

The other figures below come from run 14e (runs/14e_eco_route.rst): run 14 (runs/14_routed.rst, the flow of commit
c1f002f rebuilt from synthesis on a clean clone of 147c33f with 8 threads) with the ECO stage of commit 2858dcc run
on its routed database, whose route converged to zero violations. The sign-off command judged the final database in
the layout, decks and timing groups (`signoff run signoff/pompano_rtx.toml -D variant=r14e --only
layout,decks,timing,crossings,structure,size`); the RTL-to-netlist check ran on run 14's netlist before the ECO; the
function, equivalence and record checks did not run on either. The documents and scripts are those of this README's
commit.

![Routed design](runs/routed_14e.png)

The picture shows run 14e's final database without the supply nets: the ring banks in the north and south rows of the
east part, the RTT macros in the north-west, the two slot-table macros one above the other at the east end of the
centre band, and the clk_tx region at the south end of the west edge.

| Target | Limit | Measured | Source |
|---|---|---|---|
| send_interval_milli | at most 2,000 | 1,349 | `make function` in the CI on 2da7b38 |
| ack_interval_milli | at most 2,000 | 2,000 | as above |
| drain_interval_milli | at most 1,000 | 997 | as above |
| RTL coverage, mutants | 90%; 26 of 30 and 14 of 20 | passed | as above (the survivors' proofs were killed for memory) |
| Cells | about 50,000 planned, ceiling 100,000 | 90,228 after synthesis | run 11 (the specification's Planned size explains the miss) |
| Die area | at most 50,500 um2 | 50,474 um2 (274.104 x 184.14 um) | flow configuration |
| Global routing overflow | none | 402 tracks, M6 218, M4 118, M2 59 (run 14: 463; run 08: 582, run 11: 310) | run 17 |
| Setup at SS at global route, after repair | met | -25.1 ps, TNS -0.17 ns (run 14: -40.2 ps; run 11: -105.9 ps) | run 17 |
| Hold after the tree | met | +10.0 ps with 4,939 hold buffers, below the repair's limit (run 14: 4,857) | run 17 |
| Detailed routing violations | none | 0 after the router's own 10 rounds, 2 h 9 min, 22.2 GB at 8 threads (run 14: 1, an M4 short at an RTT bank RAM, 1 h 44 min; run 14e's ECO route from the kept guides: 0, 1 h 35 min, 22.1 GB at 6 threads; run 08: 61,108 after one round) | run 17 |
| Setup, routed, extracted | met in every mode and corner | -59.7 ps in func and capture at SS, 65 endpoints, TNS -0.91 ns; met at TT and FF; tx outputs -34.1 ps, 4 of 88 (run 14: -117.0 ps, 365 endpoints; run 08: -221.4 ps; run 11: -129.5 ps) | sign-off groups, run 14e |
| Hold, routed, extracted | met in every mode and corner | met in func, shift and capture at SS, TT and FF (+6.9, +7.0 and +0.2 ps), with 53 ECO hold buffers; tx outputs in shift -3.9 ps at SS and -0.4 ps at TT (run 14: -42.3 ps at FF, 52 endpoints; run 08: -232.0 ps) | as above |
| Clock-pin slew | at most 60 ps at TT | 96 pins over, worst 137.6 ps (run 14: 94, 135.0 ps; run 08: 709, 310.7 ps) | as above |
| Slew, capacitance | at most 320 ps; Liberty | 141 pins over at SS, worst 436.9 ps (run 14: 185; run 11: 918), the clock gates' SE pins at the far ends of the scan-enable nets; capacitance met | as above |
| Insertion delay, OCC included | at most 350 ps a domain | 424.4 (clk_core), 204.4 (clk_tx), 291.0 (clk_ring), 96.3 (scan_clk) (run 14: 426.7 for clk_core; run 08: 692.9, 397.7, 329.6, 641.1) | check-clock-tree on run 14e's final database, extracted |
| Skew | at most 80 ps a domain | 93.8, 40.0, 9.8, 33.7 (run 14: 96.8 for clk_core; run 08: 197.2, 281.4, 15.4, 62.2) | as above |
| RTL to netlist | equal | not equal on run 17's synthesized netlist: 516 of 17,288 registers and 3 of 43 outputs differ, all from the loss FIFO's storage flops, which synthesis numbered 3 bits low when it dropped the reserved bits; 4 of 6 items passed, 24 registers rest on random runs. The ECO stage renames those flops (b398bf5), not yet run through the check | rtl check alone, 93.5 min, 22.4 GB, run 17 |
| IR drop | at most 3% a rail | VDD 2.30%, VSS 2.14% on run 08's database with the new grid (estimates) | `make ir-standin`, runs/ir_grid.rst |
| Routing, DRC, LVS | clean | routing items clean (0 violations, 0 shorts, 0 opens; the group failed only on run 14's pending row, now removed), DRC (the deck on 107 of 532 windows) and LVS clean (run 14: the router's one M4 short; run 08: 45,746 routing violations, 3,651 DRC markers, 2,511 shorts) | sign-off groups, run 14e |
| Power (workload) | - | 88.6 mW with the locked macro powers (estimate) | runs/ir_grid.rst |
| SLVT share | at most 28% | 8.94% | check-slvt, run 08 |
| Scan chains | at most 400 flops, one domain | 48 chains, at most 362 flops | check-scan-chains, run 08 |
| Scan shift, reset | every chain; no unknown | passed | own checks, run 08 |
| OCC pulses | two full pulses a capture window, none outside it | passed in zero delay and with SDF delays at SS and FF (clk_core 585/526 ps high/low at SS, 568/543 at FF); each broken input failed on run 14's final database | scripts/occ_pulse_sim.py (as `make occ-pulse-sdf`) on run 14e's final database |
| Acknowledgment to RTT write | at most 11 core cycles | 9 | unit bench tb_send_ack, run 08 |

## RTL

The RTL was frozen at commit 09908c2. Commit 9af367a changed it, with run 08's timing report as the reason: the drain
port's row select is registered decoded, and the send read is registered with two kept words and a fetch stage ahead
of classify (doc/specification.rst). The core stays at 269.784 x 179.82 um (die 274.1 x 184.1 um).

## What is closed and what is open

Closed: the specification, interface and review tables; the Murphi models; the RTL, its reference model and
top-level testbench with coverage and mutants in the CI; constraints for the three modes; crossing entries for the
sign-off command; the flow from a clean checkout to a routed database, GDS and hand-off views with its own floorplan,
pin, OCC and clk_tx region, power-grid, scan-replacement, stitching, clock-tree, clock-port buffer, global-routing and
ECO scripts; the hand-off views (`make views`) with their read-back (`make views-check`, run on run 14e's views) and
the integration notes (doc/integration.rst); the OCC pulse simulation in zero delay and with SDF delays at SS and FF (`make occ-pulse-sdf`); the Murphi model of the send unit's fetch stage; the clock-tree plan in the clocking document and its scripts; the congestion maps
(scripts/congestion_map.py); the project's own checks, each with a broken-input case.

Open (each with its figure in signoff/pending):

* `make signoff` has not run from a clean checkout since run 08; run 14e's figures come from stage runs (the ECO
  stage run by hand on a copy of run 14's routed database) and a partial sign-off run, and release 1.0 has not been
  made.
* clk_core insertion is 424.4 ps and skew 93.8 ps after routing, over 350 and 80; the connection table's leaves
  spread by 40 ps more after extraction than the placement estimate showed. The design review of the plan
  (doc/design_review.rst, R1 to R5) lists what the plan has not closed.
* Setup misses by 59.7 ps at SS on 65 endpoints (the send unit's read-connection register into the connection
  table's send read word) after the ECO's repair, and the tx outputs by 34.1 ps, because the port flops share the
  clk_tx latency of about 204 ps against the 163 ps that the output budget leaves; tx output hold in shift misses by
  3.9 ps at SS and 0.4 ps at TT.
* Slew is over 320 ps at 141 pins (SS), the clock gates' SE pins at the far ends of the scan-enable nets (one net
  drives 68 of them from one buffer), and clock-pin slew over 60 ps at 96 pins (TT).
* Global routing overflows by 402 tracks (run 17; run 14: 463), at the clk_tx region's east edge and in a column of
  the connection table (runs/congestion_17.png); detailed routing absorbed run 14's (0 violations after the ECO's
  route).
* The ECO stage (flow/scripts/eco.tcl and eco_route.tcl) runs in `make gds` and so in `make signoff` since 2858dcc,
  but has not run there from a clean checkout.
* The power and ir checks stop on the locked limits' zero macro powers (a 'tool:' row, tried again on run 14e);
  `make ir-standin` runs them with those entries left out and stands in. Its figures are from run 08's database.
* Run 17's ECO route was ended unfinished with its session; nothing else was left running.
* The RTL-to-netlist check gives a result in 93.5 minutes now that synthesis names the connection table's flops by
  the RTL's rows (run 17's synthesized netlist), but not equal: the loss FIFO's storage flops are numbered 3 bits low,
  because synthesis dropped the constant reserved bits and renumbered the rest, and 516 registers and the three
  reserved outputs follow from that. The ECO stage renames them from their data nets (commit b398bf5); no netlist
  with that rename has been through the check, and whether the reserved outputs then match is not known. The
  mutants check's survivor proofs (two Yosys sessions of about 21.5 GB each) were seen in a CI run on this machine
  and were stopped there to protect the flow run beside it.
* Run 17's ECO stage (the splits of clock leaves over 62 ps and of signal nets with a load over 300 ps, the 30 ps
  setup margin and the rename) has run its repair session only (151 clock leaves and 49 signal nets split, 464 hold
  buffers); its route was not finished, so none of its figures has been extracted; its trials on a copy of run 14's routed
  database are in runs/17_clean_rebuild.rst.
* The OCC pulse simulation with SDF delays annotates only the clock trees, the OCCs and their fan-in; the rest of the
  block stays at zero delay, since Icarus needed over an hour to annotate every cell. On run 14e's final netlist it passed in zero delay and at SS and FF.
* The hand-off views were rebuilt from run 14e and read back (`make views-check`); the integration notes quote run 14e,
  apart from power and IR (run 08's database).
* runs/signoff.csv still holds run 07's figures; no `--record` run has been made since.

The CI (`.ci/run`, `make -j 2 ci`) passed on a clean clone of commit ac2de14 with an empty HOME in 39 minutes (2,332
s) on a machine with nothing else running: design, bench, coverage and mutants passed (mutants in 1,314 s, with seven
survivors named in its notes), the flow through global placement and its checks passed, each broken-input twin was
rejected, and `signoff --early` passed its four checks. Later commits change only this README.

## Running it

| Command | What it does |
|---|---|
| `make model` | runs the Murphi models (needs rumur; outside CI) |
| `make bench`, `make function` | lock, design and testbench checks, then coverage and mutants, through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages, results in build/flow (`make gds` runs the ECO stage after route) |
| `make eco` (`eco-repair`, `eco-route`) | the ECO stage alone on a routed database: repairs on the extracted wires, then a route of every signal net from the kept guides |
| `make record-stage-key STAGE=route` | records the key of a stage whose results were made from the committed inputs before keys existed |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and constraints in build/views |
| `make signoff` | the whole flow from a clean checkout, the RTL-to-netlist check alone, the sign-off command, the IR stand-in and the own checks |
| `make ir-standin` | the power and ir checks with the locked zero macro powers left out |
| `make own-checks ODB=...` | unit benches, netlist simulations and physical checks on one database |
| `make picture PICTURE_ODB=... PICTURE_PNG=...` | a picture of a database for the run records |
| `make -j 2 ci` | the CI: function checks, and the flow through global placement with its checks and `signoff --early` |

Stages from routing on are keyed: `make route`, `make eco`, `make gds` and `make views` record a content key of their
inputs (scripts/stage_key.py: the files' contents, the settings on make's command line, the tools' versions and the key
of the stage before) beside their results, and run only when that key or a result is missing. A clean checkout whose
build folder holds an earlier run's results therefore takes them, and `make signoff` redoes only the stages whose
inputs changed. The build folder is best a link to a folder outside the checkout.

## Tools

The project needs the `signoff` command, which is its sign-off. It also uses OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog and KLayout's Python module as installed on the build machine,
rumur for `make model`, and ImageMagick's `convert` for `make picture`.

## Test command

    make -j 2 ci

## Documents

The specification (doc/specification.rst), the interface (doc/interface.rst, with the register ring in
doc/interface_ring.rst), clocking and resets (doc/clocking.rst), the review table (doc/design_review.rst), the
verification plan (doc/verification.rst) and the model-checking record (doc/model_checking.rst).
