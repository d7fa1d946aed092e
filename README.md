# Pompano-RTX

Pompano-RTX is the transmit retransmit tracker of one port of an 800G NIC. It timestamps every packet that the transmit
scheduler sends, keeps 32 outstanding packets for each resident connection in 16 ring banks, retires them from
cumulative and selective acknowledgments, keeps a smoothed round-trip time per connection and path, and returns every
packet whose timeout passes to the scheduler as a loss request. It is one flat ASAP7 block with 22 SRAM macros, clk_core
at 900 MHz, clk_tx at 1 GHz, and clk_ring and scan_clk at 100 MHz, signed off in the modes func, shift and capture.

## Status

The RTL is frozen at commit 09908c2 (see below). The design is not signed off. `make signoff` ran once as one command
on a clean clone of commit d6e3e89 (run 08, runs/08_make_signoff.rst): it built the frozen RTL through placement,
the clock tree, global routing with repair and one round of detailed routing to a routed database, GDS and the
hand-off views, ran the sign-off command in func, shift and capture at SS, TT and FF, and then the project's own
checks. The verdict is SIGNOFF FAIL, and every miss stands in signoff/pending. The layout is far from clean:
detailed routing stopped after its first round with 61,108 violations (the sign-off routing check counts 45,746).
Figures name the run or commit that gave them. Run 08's scripts are those of d6e3e89; commit ab71836, after it,
sizes the clock gates before the tree, which was measured through the tree's repair only (runs/08_make_signoff.rst).
The documents and scripts are those of this README's commit.

![Routed design](runs/routed_08.png)

The picture shows run 08's final database without the supply nets: the ring banks in the north and south rows of the
east part, the RTT macros in the north-west, the two slot-table macros back to back in the centre under the routing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| send_interval_milli | at most 2,000 | 1,321 | `make function` on 09908c2; sign-off, run 08 |
| ack_interval_milli | at most 2,000 | 2,000 | as above |
| drain_interval_milli | at most 1,000 | 997 | as above |
| RTL coverage, lines and branches | at least 90% each | 99.6%, 99.8% | as above |
| Mutants, all modules and control logic | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | as above |
| Cells | about 50,000, ceiling 100,000 | 89,851 after synthesis | run 08 |
| clk_core setup at SS, placed, ideal clocks | within about 55 ps | -100.7 ps, TNS -620 ps, 16 endpoints in the send classify stage | run 05 |
| Setup at SS after the tree and repair, flow constraints | met | -18.9 ps, TNS -43.5 ps (run 07); -7.4 ps with the clock gates sized | run 07 and ab71836 on run 07's placement, placement parasitics |
| Hold after the tree, flow constraints | met | -206.7 ps, TNS -29.6 ns (run 07); -129.0 ps, -21.1 ns with the clock gates sized, both at the 5% buffer limit | as above |
| Global routing overflow | none | 582 tracks, at most 13 a cell | run 08 |
| Setup at SS at global route, after repair | met | -101.5 ps, TNS -8.9 ns | run 08 |
| Detailed routing violations | none | 61,108 after the first round (sign-off: 45,746, 8,317 shorts) | run 08 |
| Setup, routed, extracted | met in every mode and corner | -221.4 ps in func at SS, 576 endpoints, TNS -24.23 ns; met at TT and FF; tx outputs -24.8 ps | sign-off, run 08 |
| Hold, routed, extracted | met in every mode and corner | -232.0 ps (shift, SS); func -134.6 (SS) to -117.8 ps (FF) | sign-off, run 08 |
| Clock tree, clock-pin slew | a built tree; at most 60 ps at TT | tree passes; 709 pins over, worst 310.7 ps | sign-off, run 08 |
| Slew, capacitance | at most 320 ps; Liberty | 827 pins over at SS, worst 586.7 ps; one pin at 24.1 fF against 23.04 | sign-off, run 08 |
| Standard-cell area, utilization | - | 15,249 um2, 59.1% with the macros | sign-off, run 08 |
| Power (workload) | - | 142.6 mW, 123.0 of it in the macros (estimate: SRAM powers from their views) | sign-off, run 08 |
| IR drop | at most 3% a rail | VDD 5.75%, VSS 5.30% (estimates) | sign-off, run 08 |
| DRC, LVS | clean | 3,651 DRC markers under 20 rules; 2,511 shorts | sign-off, run 08 |
| SLVT share | at most 28% | 8.94% | check-slvt, run 08 |
| Scan chains | at most 400 flops, one domain | 48 chains, at most 362 flops, one domain each | check-scan-chains, run 08 |
| Scan shift | every chain shifts | 48 of 48 | scan shift simulation, run 08 |
| OCC pulses | two per capture window, none outside | passed in every domain | OCC pulse simulation, run 08 |
| Control outputs after reset | never unknown | passed, 6,250 samples | four-state reset simulation, run 08 |
| Insertion delay, OCC included | at most 350 ps a domain | 692.9 (clk_core), 397.7 (clk_tx), 329.6 (clk_ring), 641.1 (scan_clk) | check-clock-tree, run 08, extracted |
| Skew | at most 80 ps a domain | 197.2, 281.4 (tx port branch against the FIFO tree), 15.4, 62.2 | as above |
| Floorplan rules | met | passed | check-floorplan, run 08 |
| Acknowledgment to RTT write | at most 11 core cycles | 9 alone, 10 back to back | unit bench tb_send_ack on 1c475ff; 9 in run 08 |

## RTL freeze

The RTL was frozen at commit 09908c2. Its synthesis gives 89,937 cells, 12,251 um2 of standard cells and 13,202 um2
of macros, and at 53% utilization and 1.5:1 the core is 269.784 x 179.82 um (die 274.1 x 184.1 um), derived in the
specification's Floorplan section and kept by the flow. From now on an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models; the full RTL at its planned sizes, frozen;
the reference model and top-level testbench with coverage and mutants in CI; constraints for the three modes; crossing
entries for the sign-off command; the flow from a clean checkout to a routed database, GDS and hand-off views with its
own floorplan, pin, OCC and tx port placement, power-grid, scan-replacement, stitching, clock-tree, clock-port buffer
and global-routing scripts and repair at global route; `make signoff` run once as one command from a clean checkout
(run 08), with the sign-off command in func, shift and capture at SS, TT and FF and every miss in signoff/pending; the
project's own checks on the final database (scan shift, reset and OCC pulse simulations, SLVT share, scan chains,
floorplan and clock tree), each with a broken-input case that fails with its finding; IR drop with feed points from a
bump array; the hand-off views.

Open (each with its figure in signoff/pending):

* Detailed routing stops after its first round, with 61,108 violations, most on M2, M4 and M3, so the GDS has shorts
  (LVS traces 2,511) and DRC fails under 20 of the deck's rules, most of them on M4 to M6 west of the slot-table pair,
  where global routing leaves most of its 582 tracks of overflow. The global-routing layer adjustments of run 08 cut
  the first round's violations by a quarter and its time from 30 to 18 minutes (14 threads, 40.5 GB); convergence
  needs further rounds. The 74 V6 spacing markers lie at routed vias, not in the grid's via arrays.
* Setup at SS misses by 221.4 ps (576 endpoints) after routing, and hold by up to 232 ps in shift and 134.6 ps in func:
  hold repair after the tree stops at its 5% buffer limit, the ring domain's registers meet core-domain registers
  whose scan_clk comes about 320 ps later, and clock leaves detoured by the unfinished routing delay their flops.
  Slew is over its limit at 827 pins, clock-pin slew at 709, and one pin is over its capacitance limit.
* Clock insertion is 692.9, 397.7 and 641.1 ps (clk_core, clk_tx, scan_clk) against 350, and skew 197.2 and 281.4 ps
  (clk_core, clk_tx) against 80. Sizing the clock gates (ab71836) took clk_core from 631.1 to 588.2 ps at placement
  parasitics on run 07's placement; it has not been routed.
* IR drop is 5.75% on VDD and 5.30% on VSS against 3% (estimates: the SRAM powers come from their views and the
  configuration).
* The RTL-to-netlist check gave no result in run 08: killed for memory (exit -9) beside the other checks. Run alone
  with nothing beside it, it needed 22 GB and had not ended after 95 minutes, when it was stopped
  (runs/08_make_signoff.rst). The mutants check also lost its survivors' equivalence proofs to
  memory and passed without them.
* The record check fails: runs/signoff.csv holds run 07's figures, and a run with `--record` has not been made since.
* Placed clk_core timing missed by 100.7 ps in the send classify stage, which repair after the tree met; the RTL
  change that would cut it is written in run 05 and was not made before the freeze.

The CI (`.ci/run`, `make -j 2 ci`) passed on a clean clone of commit 52f735c with an empty HOME in 25 minutes. It runs
the flow only through global placement. Later commits change only this README, the run records and one reason in
signoff/pending.

## Running it

| Command | What it does |
|---|---|
| `make model` | runs the Murphi models (needs rumur; outside CI) |
| `make bench`, `make function` | lock, design and testbench checks, then coverage and mutants, through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages, results in build/flow |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and constraints in build/views |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the own checks |
| `make own-checks ODB=...` | unit benches, netlist simulations and physical checks on one database |
| `make picture PICTURE_ODB=... PICTURE_PNG=...` | a picture of a database for the run records |
| `make -j 2 ci` | the CI: function checks, and the flow through global placement with its checks and `signoff --early` |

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
