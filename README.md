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
through detailed routing (0 violations). Run 17e (runs/17e_eco_signoff.rst) is `make gds` on the checkout of commit
e7281e7 with run 17's routed database and route key in the build folder: the keyed ECO stage of commit b398bf5 ran on
it, its route from the kept guides converged to zero violations, and the final database, GDS and views followed. On
that database the RTL-to-netlist check ran alone and passed its items, and the views' read-back passed. The other
checks of the sign-off command ran in a run of their own at three jobs beside it; rows that quote that run read its
reports for func mode, since it had not finished when this README was written.

The build machine was then replaced and its build folder was empty. Run 19 (runs/19_rebuild_eco_estimates.rst)
rebuilt the flow with run 17's route key and gave run 17's figures again, and its ECO stage, now with the changed nets
estimated from their Steiner trees (commit beadc94), routed to zero violations (run 19e). Run 19e's hold, slew and
clock-tree figures below come from the sign-off command's func reports at TT and FF and from check-clock-tree; its
setup at SS, shift and capture had not been read when this README was written. Rows that name run 17e, run 14e
(runs/14e_eco_route.rst) or earlier runs stand from those runs. The documents and scripts are those of this README's
commit.

![Routed design](runs/routed_19e.png)

The picture shows run 19e's final database without the supply nets: the ring banks in the north and south rows of the
east part, the RTT macros in the north-west, the two slot-table macros one above the other at the east end of the
centre band, and the clk_tx region at the south end of the west edge.

| Target | Limit | Measured | Source |
|---|---|---|---|
| send_interval_milli | at most 2,000 | 1,349 | `make function` in the CI on 2da7b38 |
| ack_interval_milli | at most 2,000 | 2,000 | as above |
| drain_interval_milli | at most 1,000 | 997 | as above |
| RTL coverage, mutants | 90%; 26 of 30 and 14 of 20 | passed, three survivors named (seven on ac2de14; new bench checks caught four), the survivors' proofs killed for memory | CI on 9ede698 |
| Cells | about 50,000 planned, ceiling 100,000 | 90,228 after synthesis | run 11 (the specification's Planned size explains the miss) |
| Die area | at most 50,500 um2 | 50,474 um2 (274.104 x 184.14 um) | flow configuration |
| Global routing overflow | none | 402 tracks, M6 218, M4 118, M2 59 (run 14: 463; run 08: 582, run 11: 310) | run 17 |
| Setup at SS at global route, after repair | met | -25.1 ps, TNS -0.17 ns (run 14: -40.2 ps; run 11: -105.9 ps) | run 17 |
| Hold after the tree | met | +10.0 ps with 4,939 hold buffers, below the repair's limit (run 14: 4,857) | run 17 |
| Detailed routing violations | none | 0 after the router's own rounds, 1 h 18 min, 22.0 GB at 8 threads (run 19; run 17: 2 h 9 min on the earlier machine); the ECO route from the kept guides 0 after 1 h 9 min, 23.2 GB at 12 threads (run 19e); the ECO route from the kept guides 0 after 2 h 19 min, 23.2 GB at 12 threads (run 17e; run 14e: 1 h 35 min at 6 threads; run 08: 61,108 after one round) | runs 19, 19e, 17 and 17e |
| Setup, routed, extracted | met in every mode and corner | func: -43.3 ps at SS (the send unit's read-connection register into the connection table's send read word), met at TT and FF; tx outputs -17.5 ps at SS (run 14e: -59.7 and -34.1 ps; run 14: -117.0 ps; run 08: -221.4 ps); shift and capture not read | sign-off command's func reports, run 17e |
| Hold, routed, extracted | met in every mode and corner | func: -21.4 and -30.8 ps at TT and FF, connection-table acked rows; func at SS not read on run 19e (run 17e: -19.1, -30.2 and -40.3 ps at SS, TT and FF; run 14e: met, +0.2 ps at FF; run 08: -232.0 ps); shift and capture not timed on runs 17e and 19e | sign-off command's func reports at TT and FF, run 19e |
| Clock-pin slew | at most 60 ps at TT | not judged on run 17e (run 14e: 96 pins over, worst 137.6 ps; run 08: 709, 310.7 ps) | sign-off groups, run 14e |
| Slew, capacitance | at most 320 ps; Liberty | func at FF: 147 pins over, 137 of them clock gates' SE and ENA pins, worst 572.9 ps (run 17e: 235 at SS, 148 at TT, 158 at FF, worst 600.1 ps; run 14e: 141 at SS); capacitance met on run 17e | sign-off command's func reports, runs 19e and 17e |
| Insertion delay, OCC included | at most 350 ps a domain | 453.0 (clk_core), 196.3 (clk_tx), 290.1 (clk_ring), 97.2 (scan_clk) (run 17e: 448.9 for clk_core; run 14e: 424.4; run 08: 692.9, 397.7, 329.6, 641.1) | check-clock-tree on run 19e's final database, extracted |
| Skew | at most 80 ps a domain | 120.4, 28.0, 10.4, 34.7 (run 17e: 116.6 for clk_core; run 14e: 93.8; run 08: 197.2, 281.4, 15.4, 62.2) | as above |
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

* `make signoff` has not run from a clean checkout since run 08; run 17e's figures come from `make gds` and `make
  views` on the main checkout and from sign-off runs of chosen checks, and release 1.0 has not been made. The rtl
  check alone took 61 minutes and the other checks more than 75 minutes at three jobs, after the 2 h 19 min ECO route.
  `make signoff` now runs the sign-off command three times, the RTL-to-netlist check alone, the mutant check alone and
  every other check with `--record`, because the first two do not fit in memory side by side. Its verdict is that of
  the three runs together. On the replaced machine a full rebuild to the final database took about 5 hours (run 19).
* clk_core insertion is 453.0 ps and skew 120.4 ps after routing (run 19e; run 17e: 448.9 and 116.6), over 350 and 80; run 14e read 424.4 and
  93.8 with the same scripts on another placement. The design review of the plan (doc/design_review.rst, R1 to R5)
  lists what the plan has not closed.
* Hold misses in func by 21.4 and 30.8 ps at TT and FF (run 19e; run 17e: 30.2 and 40.3), in connection-table rows.
  The ECO now times its changed nets on Steiner estimates, which took about a quarter off; the rest is clk_core skew.
* Setup misses by 43.3 ps at SS in func (the send unit's read-connection register into the connection table's send
  read word) and the tx outputs by 17.5 ps, because the port flops share the clk_tx latency of about 196 ps against
  the 163 ps that the output budget leaves; shift and capture were not read on run 17e.
* Slew is over 320 ps at 147 pins at FF in func (run 19e; run 17e: 235 at SS), 137 of them clock gates' SE and ENA
  pins, mostly the scan-enable pins of the tree plan's cloned gates and only 20 on the ECO's copies; not yet traced. Clock-pin slew was
  not judged on run 17e (run 14e: 96 pins over 60 ps at TT).
* Global routing overflows by 402 tracks (run 17; run 14: 463), at the clk_tx region's east edge and in a column of
  the connection table (runs/congestion_17.png); detailed routing absorbs it.
* The power and ir checks stop on the locked limits' zero macro powers (a 'tool:' row); `make ir-standin` runs them
  with those entries left out and stands in. Its figures are from run 08's database.
* The mutant check's survivor proofs were killed for memory in the CI run on 9ede698 (beside the flow's placement);
  the check passed there with three survivors. Since then the OCC survivor has a run of its own (occ_capture, an
  extra bench, which fails on its patch), and the drain list and classify-stage survivors are proved unreachable on
  their units (`make mutant-proofs`, in the CI). The mutant check has not run with occ_capture yet. The drain list and
  classify-stage survivors are proved unreachable on their own units by `make mutant-proofs`. The check has not been
  run again since, so it still lists them.
* The OCC pulse simulation with SDF delays annotates only the clock trees, the OCCs and their fan-in; the rest of the
  block stays at zero delay, since Icarus needed over an hour to annotate every cell. On run 17e's final netlist it passed
  in zero delay and at SS; its FF run was ended unfinished (run 14e passed at both).
* The hand-off views were rebuilt from run 17e and read back (`make views-check`); the integration notes still quote
  run 14e, apart from power and IR (run 08's database).
* runs/signoff.csv still holds run 07's figures; no `--record` run has been made since.

The CI (`.ci/run`, `make -j 2 ci`) passed on a clean clone of commit 9ede698 with an empty HOME in 41 minutes (2,440
s), with nothing else running: design, bench, coverage and mutants passed (mutants in 1,086 s, with three survivors
named in its notes, the occ, drain list and classify-stage mutants of doc/verification.rst; the new bench checks
caught the other four of the last run's seven), the flow through global placement and its checks passed, each
broken-input twin was rejected, and `signoff --early` passed its four checks. The mutant check's equivalence proofs
of its survivors were killed for memory (Yosys exit -9) beside the flow's placement, so its note says they were not
tried. Later commits add the occ_capture extra bench, the survivor proofs (`make mutant-proofs`, now part of `make ci`) and the ECO change of run 19; the CI result of this commit is not quoted here.

## Running it

| Command | What it does |
|---|---|
| `make model` | runs the Murphi models (needs rumur; outside CI) |
| `make mutant-proofs` | SymbiYosys proofs that two mutant survivors change nothing, and their broken inputs |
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
