# Pompano-RTX

Pompano-RTX is the transmit retransmit tracker of one port of an 800G NIC. It timestamps every packet that the transmit
scheduler sends, keeps 32 outstanding packets for each resident connection in 16 ring banks, retires them from
cumulative and selective acknowledgments, keeps a smoothed round-trip time per connection and path, and returns every
packet whose timeout passes to the scheduler as a loss request. It is one flat ASAP7 block with 22 SRAM macros, clk_core
at 900 MHz, clk_tx at 1 GHz, and clk_ring and scan_clk at 100 MHz, signed off in the modes func, shift and capture.

## Status

The design is not signed off. The last `make signoff` as one command from a clean checkout was run 08 (commit d6e3e89,
runs/08_make_signoff.rst): SIGNOFF FAIL, with every miss in signoff/pending.

Run 22 (runs/22_held_entry_rto.rst) laid out the RTL, constraints and flow of commit 2d16320 from synthesis: the drain
decision that applies the rtt_unit's rto writes, as well as processed acknowledgments, to the entries it holds behind a
full loss FIFO (specification, Timer wheel), the constraints and stage scripts of run 21, and an ECO stage that makes
anew the signal nets its clock-leaf and slow-net splits change, estimates the nets it builds at twice the wire RC,
and repairs hold to a 10 ps margin. The commits after 2d16320 change documents, run records and pending rows only.

Run 22's final database is worse than run 21's and is not a sign-off candidate. Its clk_core tree reads 657.0 ps of
insertion and 326.5 ps of skew at SS (run 21: 436.6 and 104.2): the latest sinks sit behind the clock gate
_160357__part1, which the ECO's leaf split moved by 14 um: 270.0 ps of wire delay on the tap's net, which the ECO
rerouted over 372 um, reach its CLK pin with 810 ps of slew. Setup (-351.5 ps at SS) and slew (209 pins, worst 2,568 ps) miss at the enable and
scan-enable nets that the ECO made anew (85.9 fF on one enable net of five pins). Why the ECO's routes of those nets came out so long is not traced further.
The routed rows below come from the sign-off command's slack and electrical groups on that database (func, shift and
capture at SS, TT and FF; 2,225 s); the clocks group, the views, gate-level simulation, DRC, LVS, routing, power and
ir and the rest of the command have not run on it.

![Routed design](runs/routed_22.png)

The picture shows run 22's final database without the supply nets: the ring banks in the north and south rows of the
east part, the RTT macros in the north-west, the two slot-table macros one above the other at the east end of the
centre band, and the clk_tx region at the south end of the west edge.

| Target | Limit | Measured | Source |
|---|---|---|---|
| send_interval_milli | at most 2,000 | 1,358 | `signoff run --only lock,design,bench,coverage,mutants` (`make function`) on the RTL and bench of commit 775e48b, which this commit keeps |
| ack_interval_milli | at most 2,000 | 2,000 | as above |
| drain_interval_milli | at most 1,000 | 997 on the dense backlog; 982 to 994 on sparse backlogs of 1 to 9 entries a slot (drain run, one clk_tx period taken off each span) | as above |
| RTL coverage, mutants | 90%; 26 of 30 and 14 of 20 | lines 100% with occ_capture (99.7% by the bench alone), branches 99.8%; mutants 96.7% and 95.0%, one survivor (103, the classify-stage mutant that `make mutant-proofs` proves unreachable: PASS on this RTL); the check's own survivor proofs stopped for memory (yosys killed beside the flow) | as above |
| Cells | about 50,000 planned, ceiling 100,000 | 92,582 after synthesis (run 21: 92,199) | run 22 (the specification's Planned size explains the miss) |
| Die area | at most 50,500 um2 | 50,474 um2 (274.104 x 184.14 um) | flow configuration |
| Global routing overflow | none | 99 tracks, M6 93, M5 3, M2 2, M4 1 (run 21: 426; run 08: 582) | run 22 |
| Setup at SS at global route, after repair | met | -8.2 ps at u_conn_table.sweep_active, 1 endpoint (run 21: -9.8 ps, 2 endpoints) | run 22 |
| Hold after the tree | met | +10.0 ps with 4,742 hold buffers, most misses at scan-in pins (run 21: 5,021) | run 22 |
| Detailed routing violations | none | 0 after the router's own rounds in 59 min 2 s, 22.1 GB at 8 threads, and the ECO route from the kept guides 0 after 54 min 49 s, 23.1 GB at 12 threads (run 21: 1 h 10 min 31 s and 53 min 36 s; run 08: 61,108 after one round) | run 22 |
| Setup, routed, extracted | met in every mode and corner | func and capture: -351.5 ps at SS (400 endpoints, TNS -22.3 ns, the ack unit's retire register into the enable of clock gate _160357__part3, whose enable net, made anew by the ECO, carries 85.9 fF and 1.09 ns of slew), -95.8 ps at TT (32 endpoints), +33.6 ps at FF; shift +477.8, +782.5 and +849.1 ps at SS, TT and FF; tx outputs -295.3, -196.1 and -138.5 ps at SS, TT and FF in func and capture (run 21: -167.2 ps at SS, +74.7 at TT; tx outputs -11.7 ps at SS) | `signoff run --only lock,design,corners,parasitics,slack,electrical` on run 22's final database (commit 2d16320) |
| Hold, routed, extracted | met in every mode and corner | every mode: -254.7, -256.5 and -263.4 ps at SS, TT and FF (26, 49 and 101 endpoints), worst at the scan-in pin of u_conn_table.acked[25][22], clocked at 657.0 ps behind clock gate _160357__part1; tx outputs in shift -20.9, -16.6 and -14.7 ps; minimum pulse width -200.3 ps at SS at u_conn_table.acked[26][18]/CLK in func and capture (run 21: -1.7, +1.1 and -16.6 ps) | `signoff run --only lock,design,corners,parasitics,slack,electrical` on run 22's final database (commit 2d16320); register figures from its slack items |
| Clock-pin slew | at most 60 ps at TT | not run on run 22 (the clocks group was stopped for time); on run 21: 5 pins over in every mode, worst 112.2 ps at u_occ_core.scan_select_q (an OCC control flop) | sign-off command's clocks group on run 21's final database |
| Slew, capacitance | at most 320 ps; Liberty | 209 pins over at SS, 172 at TT, 173 at FF, the same in every mode; at SS 90 are clock gates' ENA pins and 66 their SE pins, worst 2,568 ps at the SE pin of an ECO copy; capacitance met at every corner (run 21: 316 pins at SS, worst 803 ps; capacitance 2 pins over) | `signoff run --only lock,design,corners,parasitics,slack,electrical` on run 22's final database (commit 2d16320) |
| Insertion delay, OCC included | at most 350 ps a domain | Run 22's final database, extracted, SS: func 657.0 (clk_core), 201.6 (clk_tx), 277.8 (clk_ring), 103.5 (scan_clk at the OCC control flops); shift (scan_clk) 715.4 at the clk_core registers, 216.8 at clk_tx, 283.9 at clk_ring; capture as func, with 283.9 for scan_clk at clk_ring. clk_core's latest sinks sit behind clock gate _160357__part1, whose tap net the ECO routed again over 372 um (270.0 ps of wire, 810 ps of slew at its CLK pin). At its tree (placement estimates): 396.1 for clk_core in func, 456.2 for scan_clk at the clk_core registers in shift (run 21's final database: 436.6 and 489.0) | check-clock-tree, one session a mode on run 22's 6_final.odb with its SPEF, and on its 4_cts.odb |
| Skew | at most 80 ps a domain | Run 22's final database: 326.5 (clk_core, and scan_clk at its registers in shift), 34.5 (clk_tx), 20.4 (clk_ring) in every mode; 42.8 at the OCC flops in func. At its tree: 56.5, 27.7, 21.6 (run 21's final database: 104.2 for clk_core) | as above |
| RTL to netlist | equal | not run on run 22; on run 21's final netlist (the RTL before the rto change): equal, 7 of 7 items, 16 of 54,106 compare points on 20,000 random cycles | rtl check alone on run 21, 1,583 s |
| IR drop | at most 3% a rail | not run on a layout of this RTL; the power and ir checks now take the locked limits as they stand. VDD 2.30%, VSS 2.14% on run 08's database with the new grid (estimates), through the stand-in target that commit f075926 and earlier had (`make ir-standin`) | runs/ir_grid.rst |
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

* No layout of this commit's RTL has been through the whole sign-off command. Run 22 is this RTL's only layout, and its
  clk_core tree is broken at one ECO-moved clock gate (Status). The next step is the ECO stage again on run 22's routed
  database, once the long routes of the nets that it changes (the tap's net above, 372 um) are understood, then the whole command with `--record`, the views, the OCC pulse
  simulation and the own checks. `make signoff` has not run from a clean checkout since run 08, and runs/signoff.csv
  still holds run 07's figures.
* Slew, capacitance, setup and hold on run 22 are given in the table above with its misses; each miss has its row in
  signoff/pending by mode and corner. Those rows of the clocks group still give run 21's figures, since that group
  did not run on run 22.
* clk_core insertion is over 350 ps in every mode, and its skew over 80 ps: 396.1 / 56.5 ps at run 22's tree, and
  436.6 / 104.2 ps on run 21's final database; run 22's final database reads 657.0 / 326.5 ps (Status). The design
  review of the plan (doc/design_review.rst, R1 to R5) lists what the plan has not closed.
* The tx outputs share the clk_tx latency of about 194 ps against the 163 ps that the output budget leaves, and no
  stage repairs output hold in shift.
* Global routing overflows by 99 tracks on run 22 (runs/congestion_22.png), over the connection table; detailed
  routing absorbs it.
* The power and ir checks have not run on a layout of this RTL; their figures are from run 08's database.
* The OCC pulse simulation with SDF delays annotates only the clock trees, the OCCs and their fan-in. It passed on
  the synthesized OCC with the 3 ns waveform, and was not run on a final netlist of this RTL.
* The hand-off views, the integration notes' figures and the OCC pulse figures still come from runs 17e and 14e.

The CI (`.ci/run`, `make -j 2 ci`) passed on a clean clone of commit 2d16320 with an empty HOME in 1,593 s; the
commits after it change documents, run records, pending rows and this paragraph only.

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
