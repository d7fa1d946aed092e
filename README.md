# Pompano-RTX

Pompano-RTX is the transmit retransmit tracker of one port of an 800G NIC. It timestamps every packet that the transmit
scheduler sends, keeps 32 outstanding packets for each resident connection in 16 ring banks, retires them from
cumulative and selective acknowledgments, keeps a smoothed round-trip time per connection and path, and returns every
packet whose timeout passes to the scheduler as a loss request. It is one flat ASAP7 block with 22 SRAM macros, clk_core
at 900 MHz, clk_tx at 1 GHz, and clk_ring and scan_clk at 100 MHz, signed off in the modes func, shift and capture.

## Status

The design is not signed off. The last `make signoff` as one command from a clean checkout was run 08 (commit d6e3e89,
runs/08_make_signoff.rst): SIGNOFF FAIL, with every miss in signoff/pending.

The RTL of this commit differs from every layout below. The drain engine now counts its lag behind the wheel
pointer with a lap bit and queues the lists of up to four taken records on two chase lanes, and the tx port and the
FIFO halves take their resets from the synchronizers unregistered (specification, Timer wheel; Clocking and resets,
Resets). The testbench checks both (drain, drain_lap, reset_tx and reset_core runs), and every run passes on seeds 1
to 8. The constraints now give shift mode the tester's waveform (scan_clk 3 ns high, scan_en changing 0.1 to 4 ns
after its fall) with the OCC scan gates' gating checks on, and scan replacement no longer leaves a false path from
scan_clk alone in the stage constraints, which had kept every scan_clk path out of the flow's repairs.

Run 20 (runs/20_drain_queue_trial.rst) laid out the new RTL with the flow of commit e1dfa37, before the scan_clk
fault was found. It is a trial: its shift figures show a scan-enable tree that no stage repaired, and the next
layout starts again from the floorplan. The rows of the table below that name run 20 come from it. Every routed and
extracted row still comes from run 19e (runs/19_rebuild_eco_estimates.rst) or earlier, which laid out the RTL and
flow of commit beadc94, and the sign-off command has not run on a layout of this commit's RTL.

![Routed design](runs/routed_19e.png)

The picture shows run 19e's final database without the supply nets: the ring banks in the north and south rows of the
east part, the RTT macros in the north-west, the two slot-table macros one above the other at the east end of the
centre band, and the clk_tx region at the south end of the west edge.

| Target | Limit | Measured | Source |
|---|---|---|---|
| send_interval_milli | at most 2,000 | 1,358 | `signoff run --only lock,design,bench,coverage,mutants` on commit e6f5692, whose RTL and bench this commit keeps |
| ack_interval_milli | at most 2,000 | 2,000 | as above |
| drain_interval_milli | at most 1,000 | 997 on the dense backlog; 982 to 994 on sparse backlogs of 1 to 9 entries a slot (drain run, one clk_tx period taken off each span) | bench on this commit's RTL |
| RTL coverage, mutants | 90%; 26 of 30 and 14 of 20 | lines 99.6%, branches 99.8%; mutants 96.7% and 95.0%, one survivor (103, the classify-stage mutant that `make mutant-proofs` proves unreachable); the check's own survivor proofs stopped for memory (a 12 GB limit beside the flow) | function run on commit e6f5692 (RTL and bench unchanged since) |
| Cells | about 50,000 planned, ceiling 100,000 | 91,335 after synthesis (run 19: 90,016) | run 20 (the specification's Planned size explains the miss) |
| Die area | at most 50,500 um2 | 50,474 um2 (274.104 x 184.14 um) | flow configuration |
| Global routing overflow | none | 365 tracks, M4 159, M6 142, M2 62 (run 17: 402; run 14: 463; run 08: 582) | run 20 |
| Setup at SS at global route, after repair | met | -83.2 ps, TNS -0.79 ns, the RTT unit's update into write_word (run 17: -25.1 ps; run 11: -105.9 ps); scan_clk paths untimed in the flow | run 20 |
| Hold after the tree | met | 2,767 hold buffers (run 17: 4,939, +10.0 ps); scan_clk paths untimed in the flow | run 20 |
| Detailed routing violations | none | 0 after the router's own rounds in 1 h 22 min 54 s, 22.3 GB at 8 threads, and the ECO route from the kept guides 0 after 1 h 27 min 29 s, 23.6 GB at 12 threads (run 20); 0 after the router's own rounds, 1 h 18 min, 22.0 GB at 8 threads (run 19; run 17: 2 h 9 min on the earlier machine); the ECO route from the kept guides 0 after 1 h 9 min, 23.2 GB at 12 threads (run 19e); the ECO route from the kept guides 0 after 2 h 19 min, 23.2 GB at 12 threads (run 17e; run 14e: 1 h 35 min at 6 threads; run 08: 61,108 after one round) | runs 19, 19e, 17 and 17e |
| Setup, routed, extracted | met in every mode and corner | func: -43.3 ps at SS (the send unit's read-connection register into the connection table's send read word), met at TT and FF; tx outputs -17.5 ps at SS (run 14e: -59.7 and -34.1 ps; run 14: -117.0 ps; run 08: -221.4 ps); shift and capture not read | sign-off command's func reports, run 17e |
| Hold, routed, extracted | met in every mode and corner | func: -21.4 and -30.8 ps at TT and FF, connection-table acked rows; func at SS not read on run 19e (run 17e: -19.1, -30.2 and -40.3 ps at SS, TT and FF; run 14e: met, +0.2 ps at FF; run 08: -232.0 ps); shift and capture not timed on runs 17e and 19e | sign-off command's func reports at TT and FF, run 19e |
| Clock-pin slew | at most 60 ps at TT | not judged on run 17e (run 14e: 96 pins over, worst 137.6 ps; run 08: 709, 310.7 ps) | sign-off groups, run 14e |
| Slew, capacitance | at most 320 ps; Liberty | func at FF: 147 pins over, 137 of them clock gates' SE and ENA pins, worst 572.9 ps (run 17e: 235 at SS, 148 at TT, 158 at FF, worst 600.1 ps; run 14e: 141 at SS); capacitance met on run 17e | sign-off command's func reports, runs 19e and 17e |
| Insertion delay, OCC included | at most 350 ps a domain | func on run 19e, extracted: 453.0 (clk_core), 196.3 (clk_tx), 290.1 (clk_ring), 97.2 (scan_clk at the OCC control flops); shift and capture not measured on run 19e. Run 20 at the tree, placement estimates: func 406.1, 194.6, 329.1, 104.1; shift (scan_clk) 464.1 at the clk_core registers, 208.3 at clk_tx, 337.5 at clk_ring; capture 406.1 (clk_core), 194.6 (clk_tx), 337.5 (scan_clk at clk_ring) (run 17e: 448.9 for clk_core; run 08: 692.9) | check-clock-tree, func only on run 19e's final database; one session a mode on run 20's 4_cts.odb |
| Skew | at most 80 ps a domain | func on run 19e: 120.4, 28.0, 10.4, 34.7. Run 20 at the tree: 62.7 (clk_core, and scan_clk at its registers in shift), 28.9 (clk_tx), 14.0 (clk_ring) in every mode; 42.8 at the OCC flops in func (run 17e: 116.6 for clk_core; run 08: 197.2) | as above |
| RTL to netlist | equal | equal: every register and output matches, 5 of 53,419 points rest on 20,000 random cycles (u_rtt_unit.write_word); run 17's synthesized netlist had 516 registers differing from the loss FIFO's narrowed names, which the ECO stage now renames | rtl check alone, 61 min, 23.5 GB, run 17e |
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

* No layout of this commit's RTL and constraints exists. The next one starts from synthesis with commits c52ca9b and
  e7a877f in its key. On this machine the flow to GDS took about 4 h 30 min in run 20 (synthesis to the tree 45 min,
  global routing and repair 51 min, detailed routing 1 h 23 min, the ECO about 1 h 20 min), and the sign-off
  command's checks take about 5 hours after it, so the flow and `make signoff` need two sessions or the rtl check
  beside the ECO route. `make signoff` has not run from a clean checkout since run 08, and no `--record` run has been
  made (runs/signoff.csv holds run 07's figures).
* Shift and capture hold have not been timed by the sign-off command on any layout since run 14e. The pending list
  keys each hold row to its own mode and corner and holds only func rows (run 19e at TT and FF, run 17e at SS), so a
  shift or capture hold miss fails the command. On run 20's routed database before its ECO, an OpenSTA session of each
  mode read -72.4 ps of hold at FF in func, shift and capture alike, at the connection table's scan-in pins
  (runs/20_drain_queue_trial.rst).
* The scan-enable tree in shift was never repaired by the flow before commit c52ca9b. On run 20 before its ECO, shift
  setup read -1,118.5 ps at SS on the ring banks' scan-enable pins. With the scan_clk paths timed, the tree stage's
  repair on a trial build of commit e7a877f left -7.3 ps at tx_send_ready and none on a scan path.
* clk_core insertion is over 350 ps in every mode: 453.0 ps in func after routing on run 19e, and on run 20's tree
  406.1 ps in func and capture and 464.1 ps for scan_clk in shift (placement estimates). clk_core skew was 120.4 ps
  on run 19e and 62.7 ps on run 20's tree. The design review of the plan (doc/design_review.rst, R1 to R5) lists
  what the plan has not closed.
* Hold misses in func by 21.4 and 30.8 ps at TT and FF (run 19e), in connection-table rows.
* Setup misses by 43.3 ps at SS in func (run 17e), and the tx outputs by 17.5 ps, because the port flops share the
  clk_tx latency of about 196 ps against the 163 ps that the output budget leaves. On run 20 the RTT unit's update
  into write_word was the worst path at global route (-83.2 ps) and the ECO's repairs left -23.0 ps on estimates.
* Slew is over 320 ps at 147 pins at FF in func (run 19e), 137 of them clock gates' SE and ENA pins on the
  scan-enable nets, which the flow did not time in shift before commit c52ca9b.
* Global routing overflows by 365 tracks (run 20), at the clk_tx region's east edge and in a column of the connection
  table (runs/congestion_20.png); detailed routing absorbs it.
* The power and ir checks stop on the locked limits' zero macro powers (a 'tool:' row); `make ir-standin` runs them
  with those entries left out and stands in. Its figures are from run 08's database. They could not be tried again
  this time, since no final database of this RTL exists.
* The OCC pulse simulation with SDF delays annotates only the clock trees, the OCCs and their fan-in. It passed on
  the synthesized OCC with the 3 ns waveform, and was not run on a final netlist of this RTL.
* The hand-off views, the integration notes' figures and the OCC pulse figures still come from runs 17e and 14e.

The CI (`.ci/run`, `make -j 2 ci`) last passed on a clean clone of commit 168724f in 1,586 s. This commit changes
the RTL, the bench and the flow's constraints and scan replacement; its function checks (lock, design, bench,
coverage, mutants) passed on the main checkout, and its CI result is not quoted here.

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
rumur for `make model`, SymbiYosys with Yices for `make mutant-proofs`, and ImageMagick's `convert` for `make picture`.

## Test command

    make -j 2 ci

## Documents

The specification (doc/specification.rst), the interface (doc/interface.rst, with the register ring in
doc/interface_ring.rst), clocking and resets (doc/clocking.rst), the review table (doc/design_review.rst), the
verification plan (doc/verification.rst) and the model-checking record (doc/model_checking.rst).
