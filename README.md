# Pompano-RTX

Pompano-RTX is the transmit retransmit tracker of one port of an 800G NIC. It timestamps every packet that the transmit
scheduler sends, keeps 32 outstanding packets for each resident connection in 16 ring banks, retires them from
cumulative and selective acknowledgments, keeps a smoothed round-trip time per connection and path, and returns every
packet whose timeout passes to the scheduler as a loss request. It is one flat ASAP7 block with 22 SRAM macros, clk_core
at 900 MHz, clk_tx at 1 GHz, and clk_ring and scan_clk at 100 MHz, signed off in the modes func, shift and capture.

![Placed design](runs/placement.png)

The picture shows the design after detailed placement (run 02): the 16 ring banks in the north and south rows of the
east part, the four RTT macros in the north-west, the two slot-table macros in the centre, under the power grid.

## Status

The RTL is frozen at commit 09908c2 (see below). The design is not signed off: it is synthesized and placed on its
frozen outline and has been taken through the clock tree and its repair (run 05), but no routed database, GDS or
full sign-off run exists yet. Figures name the run or commit that gave them; the documents and scripts are those of
this README's commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| send_interval_milli | at most 2,000 | 1,321 | `make function` on 09908c2 |
| ack_interval_milli | at most 2,000 | 2,000 | `make function` on 09908c2 |
| drain_interval_milli | at most 1,000 | 997 | `make function` on 09908c2 |
| RTL coverage, lines and branches | at least 90% each | 99.6%, 99.8% | `make function` on 09908c2 |
| Mutants, all modules and control logic | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | `make function` on 09908c2 |
| Cells | about 50,000, ceiling 100,000 | 89,937 after synthesis | run 05 |
| clk_core setup at SS, placed, ideal clocks | within about 55 ps | -100.7 ps, TNS -620 ps, 16 endpoints in the send classify stage | run 05 |
| clk_tx setup at SS, placed, ideal clocks | within about 50 ps | +112 ps | run 05 |
| clk_core setup at SS after the tree and repair | met | met (placement parasitics) | run 05 |
| tx port setup and hold after the tree | met | setup -331 ps (34 endpoints), hold misses on the inputs | run 05 |
| SLVT share | at most 28% | 7.09% placed | check-slvt, run 05 placed database |
| Acknowledgment to RTT write | at most 11 core cycles | 9 alone, 10 back to back | unit bench tb_send_ack on 1c475ff |
| Scan chains | at most 400 flops, one domain | 48 chains, at most 362 flops, one domain each | check-scan-chains, run 05 placed database |
| Scan shift | every chain shifts | 48 of 48 | scan shift simulation, run 02 database |
| OCC pulses | two per capture window, none outside | passed in every domain | OCC pulse simulation, run 02 database |
| Control outputs after reset | never unknown | passed | four-state reset simulation, run 02 database |
| Setup and hold, all modes, SS and FF | met | not measured on a routed database | |
| Insertion delay, OCC included | at most 350 ps a domain | estimated 671.7 (clk_core), 444.5 (clk_tx), 324.6 (clk_ring), 636.3 (scan_clk) | check-clock-tree on a trial tree of run 05, no repair |
| Skew | at most 80 ps a domain | estimated 204.5, 27.2, 16.4, 57.1 | as above |
| IR drop | at most 3% a rail | not measured | |

## RTL freeze

The RTL was frozen at commit 09908c2. Its synthesis gives 89,937 cells, 12,251 um2 of standard cells and 13,202 um2
of macros, and at 53% utilization and 1.5:1 the core is 269.784 x 179.82 um (die 274.1 x 184.1 um), derived in the
specification's Floorplan section and kept by the flow. From now on an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models; the full RTL at its planned sizes, frozen;
the reference model and top-level testbench with coverage and mutants in CI; constraints for the three modes; crossing
entries for the sign-off command; the flow through the clock tree with its own floorplan, pin, OCC placement,
power-grid, scan-replacement, stitching and clock-tree scripts; the netlist simulations (scan shift, reset, OCC
pulses) and the physical checks (SLVT, scan chains, clock tree), each with a broken-input case; IR feed points from a
bump array; the hand-off views target.

Open:

* Insertion delay is about twice the 350 ps budget in clk_core and scan_clk, and clk_core's skew is 204.5 ps
  (estimates, run 05): the OCC output stage, the trees below the clock gates and the SRAM leaves need work.
* The clk_tx port paths miss setup by 331 ps and the tx inputs miss hold once the tree is built, because the port
  flops are clocked through OCC B, a balanced tree and clock gates; they need their own shallow branch (run 05).
* The clock-tree stage first stopped on RSZ-0060 when hold repair reached its buffer limit; with the error caught it
  wrote its database, and its own insertion and skew are not measured yet.
* Placed clk_core timing missed by 100.7 ps in the send classify stage, which repair after the tree met; the RTL
  change that would cut it is written in run 05 and was not made before the freeze.
* Routing, GDS, IR drop, the full sign-off run in every mode, and the own checks on a final database.
* Every item in signoff/pending.
* The CI passed at commit d4776b7 in 47 minutes. Since then its parts were run separately on this README's changes
  (`make function`, and `signoff --early`, the flow checks and the floorplan check on run 05's placed database), but
  not together on a clean clone.

## Running it

| Command | What it does |
|---|---|
| `make model` | runs the Murphi models (needs rumur; outside CI) |
| `make bench`, `make function` | lock, design and testbench checks, then coverage and mutants, through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages, results in build/flow |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and constraints in build/views |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the own checks |
| `make own-checks ODB=...` | unit benches, netlist simulations and physical checks on one database |
| `make -j 2 ci` | the CI: function checks, and the flow through global placement with its checks and `signoff --early` |

## Tools

The project needs the `signoff` command, which is its sign-off. It also uses OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog and KLayout's Python module as installed on the build machine,
and rumur for `make model`.

## Test command

    make -j 2 ci

## Documents

The specification (doc/specification.rst), the interface (doc/interface.rst, with the register ring in
doc/interface_ring.rst), clocking and resets (doc/clocking.rst), the review table (doc/design_review.rst), the
verification plan (doc/verification.rst) and the model-checking record (doc/model_checking.rst).
