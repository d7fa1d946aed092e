# Pompano-RTX

Pompano-RTX is the transmit retransmit tracker of one port of an 800G NIC. It timestamps every packet that the transmit
scheduler sends, keeps 32 outstanding packets for each resident connection in 16 ring banks, retires them from
cumulative and selective acknowledgments, keeps a smoothed round-trip time per connection and path, and returns every
packet whose timeout passes to the scheduler as a loss request. It is one flat ASAP7 block with 22 SRAM macros, clk_core
at 900 MHz, clk_tx at 1 GHz, and clk_ring and scan_clk at 100 MHz, signed off in the modes func, shift and capture.

## Status

The design is not signed off. The last `make signoff` as one command from a clean checkout was run 08 (commit d6e3e89,
runs/08_make_signoff.rst): SIGNOFF FAIL, with every miss in signoff/pending.

Run 21 (runs/21_held_entry_acks.rst) laid out the RTL, constraints and flow of commit b397e58 from synthesis: the
drain decision that applies processed acknowledgments to the entries it holds behind a full loss FIFO (specification,
Timer wheel), with the scan_clk paths timed from placement on and the tester's shift waveform (scan_clk 3 ns high,
scan_en changing 0.1 to 4 ns after its fall). The commits after b397e58 change documents and run records only. On run 21's
final database the sign-off command has run its timing groups (corners, parasitics, slack, clocks, electrical; func, shift
and capture at SS, TT and FF) and, alone, the RTL-to-netlist check; the routed timing, slew and RTL-to-netlist rows
below come from those runs, and every miss that they found stands in signoff/pending by its mode and corner. The
other checks (views, gate-level simulation, DRC, LVS, routing, power and the rest) have not run on it.

![Routed design](runs/routed_21.png)

The picture shows run 21's final database without the supply nets: the ring banks in the north and south rows of the
east part, the RTT macros in the north-west, the two slot-table macros one above the other at the east end of the
centre band, and the clk_tx region at the south end of the west edge.

| Target | Limit | Measured | Source |
|---|---|---|---|
| send_interval_milli | at most 2,000 | 1,358 | `signoff run --only lock,design,bench,coverage,mutants` (`make function`) on commit b397e58, whose RTL and bench this commit keeps |
| ack_interval_milli | at most 2,000 | 2,000 | as above |
| drain_interval_milli | at most 1,000 | 997 on the dense backlog; 982 to 994 on sparse backlogs of 1 to 9 entries a slot (drain run, one clk_tx period taken off each span) | as above |
| RTL coverage, mutants | 90%; 26 of 30 and 14 of 20 | lines 99.6%, branches 99.8%; mutants 96.7% and 95.0%, one survivor (103, the classify-stage mutant that `make mutant-proofs` proves unreachable); the check's own survivor proofs stopped for memory (a 12 GB limit beside the flow) | as above |
| Cells | about 50,000 planned, ceiling 100,000 | 92,199 after synthesis (run 20: 91,335) | run 21 (the specification's Planned size explains the miss) |
| Die area | at most 50,500 um2 | 50,474 um2 (274.104 x 184.14 um) | flow configuration |
| Global routing overflow | none | 426 tracks, M6 216, M4 148, M2 56 (run 20: 365; run 17: 402; run 08: 582) | run 21 |
| Setup at SS at global route, after repair | met | -9.8 ps at u_reg_ring.ack_count_q[31], 2 endpoints, TNS -13.2 ps (run 20: -83.2 ps with scan_clk paths untimed in the flow; run 17: -25.1 ps) | run 21 |
| Hold after the tree | met | +10.0 ps with 5,021 hold buffers, most misses at scan-in pins (run 20: 2,767 with scan_clk paths untimed; run 17: 4,939) | run 21 |
| Detailed routing violations | none | 0 after the router's own rounds in 1 h 10 min 31 s, 22.3 GB at 8 threads, and the ECO route from the kept guides 0 after 53 min 36 s, 22.8 GB at 12 threads (run 21; run 20: 1 h 22 min 54 s and 1 h 27 min 29 s; run 17e: 2 h 19 min for the ECO route; run 08: 61,108 after one round) | run 21 |
| Setup, routed, extracted | met in every mode and corner | func and capture: -167.2 ps at SS (113 endpoints, TNS -3.04 ns, the ack unit's retire register into the enable of clock gate _159625__part2, whose enable net the ECO's gate copies extended to 55.3 fF), +74.7 ps at TT, +121.5 ps at FF; shift: +670.7, +799.7 and +851.1 ps at SS, TT and FF; tx outputs -11.7 ps at SS in func and capture (run 17e: -43.3 ps and -17.5 ps) | `signoff run --only lock,design,corners,parasitics,slack,clocks,electrical` on run 21's final database (commit b397e58) |
| Hold, routed, extracted | met in every mode and corner | func and capture: -1.7 ps at SS (the input tx_send_data[27]), +1.1 ps at TT, -16.6 ps at FF (18 scan-in pins, u_rtt_unit.rto_rd_conn[0]/SI); shift: registers +48.8 and +32.0 ps at SS and TT, -16.6 ps at FF (the same scan-in pins); tx outputs in shift -9.4, -5.1 and -3.4 ps at SS, TT and FF; func and capture outputs met (run 19e, func: -21.4 and -30.8 ps at TT and FF) | `signoff run --only lock,design,corners,parasitics,slack,clocks,electrical` on run 21's final database (commit b397e58); register figures from its hold reports |
| Clock-pin slew | at most 60 ps at TT | 5 pins over in every mode, worst 112.2 ps at u_occ_core.scan_select_q (an OCC control flop); the clocks group otherwise passed, 24 of 27 items (run 14e: 96 pins over, worst 137.6 ps) | sign-off command's clocks group on run 21's final database |
| Slew, capacitance | at most 320 ps; Liberty | 316 pins over at SS, 205 at TT, 212 at FF, the same in every mode; 185 of those at SS are clock gates' SE pins and 74 their ENA pins, worst _159625__part2/ENA 803.0 ps; capacitance 2 pins over at every corner, worst _142779_/Y 55.3 fF against 46.1 (run 19e: 147 pins at FF) | `signoff run --only lock,design,corners,parasitics,slack,clocks,electrical` on run 21's final database (commit b397e58) |
| Insertion delay, OCC included | at most 350 ps a domain | Run 21's final database, extracted, SS: func 436.6 (clk_core), 200.1 (clk_tx), 287.3 (clk_ring), 97.1 (scan_clk at the OCC control flops); shift (scan_clk) 489.0 at the clk_core registers, 216.4 at clk_tx, 312.9 at clk_ring; capture 436.6 (clk_core), 200.1 (clk_tx), 312.9 (scan_clk at clk_ring). At its tree (placement estimates): 399.4 for clk_core in func, 460.5 for scan_clk at the clk_core registers in shift (run 19e, func: 453.0) | check-clock-tree, one session a mode on run 21's 6_final.odb with its SPEF, and on its 4_cts.odb |
| Skew | at most 80 ps a domain | Run 21's final database: 104.2 (clk_core, and scan_clk at its registers in shift), 33.5 (clk_tx), 9.0 (clk_ring) in every mode; 34.6 at the OCC flops in func. At its tree: 56.4, 27.9, 9.3 (run 19e, func: 120.4 for clk_core) | as above |
| RTL to netlist | equal | equal: 7 of 7 items, 16 of 54,106 compare points rest on 20,000 random cycles (u_rtt_unit.write_word), compared with scan_en = 0 and scan_mode = 0 | rtl check alone on run 21's final netlist, 1,583 s |
| IR drop | at most 3% a rail | VDD 2.30%, VSS 2.14% on run 08's database with the new grid (estimates) | `make ir-standin`, runs/ir_grid.rst |
| Gate-level simulation, crossings | pass | gatesim 22 of 22 items (the bench on the synthesized and final netlists), crossings 17 of 17 | sign-off command, run 17e |
| Routing, DRC, LVS | clean | run 17e: LVS 7 of 7 and DRC 3 of 3 items passed (the deck on 107 of 532 windows), the routing check not finished when this was written; run 14e: routing items clean (0 violations, 0 shorts, 0 opens; the group failed only on run 14's pending row, now removed), DRC (the deck on 107 of 532 windows) and LVS clean (run 14: the router's one M4 short; run 08: 45,746 routing violations, 3,651 DRC markers, 2,511 shorts) | sign-off command, runs 17e and 14e |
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

* The sign-off command has run only its timing groups and the RTL-to-netlist check on run 21, the only layout of
  this commit's RTL, constraints and flow. Its other checks (the views and their read-back, the mutant check, gate-level
  simulation, DRC, LVS, routing, power and the rest with `--record`) take about 4 hours more on this machine.
  `make signoff` has not run from a clean checkout since run 08, and runs/signoff.csv still holds run 07's figures.
* Setup misses by 167.2 ps at SS in func and capture (113 endpoints) at clock gates' enables, and slew is over 320 ps
  at 316 pins at SS in every mode: the ECO copies clock gates to split their clock leaves after its slow-net split,
  and each copy takes the gate's enable and scan-enable nets with it (_142779_ drives 5 ENA pins at 55.3 fF). The next
  ECO must split or size those nets after the copies.
* Hold misses by 16.6 ps at FF in every mode at 18 scan-in pins, by 1.7 ps at SS in func and capture at the input
  tx_send_data[27], and the tx outputs miss hold in shift by 9.4, 5.1 and 3.4 ps at SS, TT and FF. Shift register
  hold is met at SS and TT, and func and capture hold at TT.
* The tx outputs miss setup by 11.7 ps at SS in func and capture: the port flops share the clk_tx latency of about
  194 ps against the 163 ps that the output budget leaves.
* The scan-enable tree and the OCC scan gates in shift: shift setup is met at every corner on run 21 (+670.7 ps at SS;
  run 20: -1,118.5 ps with the scan_clk paths untimed), and the two scan gates' gating setup checks are met by
  2,060.1 and 2,213.5 ps at SS and their hold checks by 40.7 and 105.0 ps at FF (u_occ_tx and u_occ_core). The scan-enable pins' slew is part of the slew miss above.
* clk_core insertion is over 350 ps in every mode, and its skew over 80 ps: on run 21's final database 436.6 / 104.2 ps
  in func and capture and 489.0 / 104.2 ps for scan_clk at the clk_core registers in shift (extracted, SS); on its
  tree 399.4 / 56.4 ps, so routing and the ECO's leaf splits added 37 ps of insertion and 48 ps of skew. The design review of the plan
  (doc/design_review.rst, R1 to R5) lists what the plan has not closed.
* Global routing overflows by 426 tracks on run 21 (runs/congestion_21.png), over the connection table; detailed
  routing absorbs it.
* The power and ir checks stop on the locked limits' zero macro powers (a 'tool:' row); `make ir-standin` runs them
  with those entries left out and stands in. Its figures are from run 08's database, not yet retried on run 21.
* The OCC pulse simulation with SDF delays annotates only the clock trees, the OCCs and their fan-in. It passed on
  the synthesized OCC with the 3 ns waveform, and was not run on a final netlist of this RTL.
* The hand-off views, the integration notes' figures and the OCC pulse figures still come from runs 17e and 14e.

The CI (`.ci/run`, `make -j 2 ci`) passed on a clean clone of commit 2c624fc with an empty HOME in 1,515 s; the
commit after it changes this paragraph only.

## Running it

| Command | What it does |
|---|---|
| `make model` | runs the Murphi models (needs rumur; outside CI) |
| `make mutant-proofs` | the SymbiYosys proof that the classify-stage mutant survivor changes nothing, and its broken input |
| `make bench`, `make function` | lock, design and testbench checks, then coverage and mutants, through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages, results in build/flow (`make gds` runs the ECO stage after route) |
| `make eco` (`eco-repair`, `eco-route`) | the ECO stage alone on a routed database: repairs on the extracted wires, then a route of every signal net from the kept guides |
| `make record-stage-key STAGE=route` | records the key of a stage whose results were made from the committed inputs before keys existed |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and constraints in build/views |
| `make signoff` | the whole flow from a clean checkout, the views and their read-back, the RTL-to-netlist check alone, the mutant check, the rest of the sign-off command with `--record`, and the own checks |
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
rumur for `make model`, SymbiYosys with Yices for `make mutant-proofs`, and ImageMagick's `convert` for `make picture`.

## Test command

    make -j 2 ci

## Documents

The specification (doc/specification.rst), the interface (doc/interface.rst, with the register ring in
doc/interface_ring.rst), clocking and resets (doc/clocking.rst), the review table (doc/design_review.rst), the
verification plan (doc/verification.rst) and the model-checking record (doc/model_checking.rst).
