Run 22: the held-entry rto change laid out from synthesis, with the ECO's renewed nets
=====================================================================================

Run 22 is ``make gds`` on the main checkout with the inputs of commit 2d16320: the drain decision that applies the
rtt_unit's rto writes, as well as processed acknowledgments, to the entries held in its state and judge stages
(commit 775e48b), the constraints and stage scripts of run 21 (unchanged since commit b397e58), and the ECO of commits
566c18d and 2d16320. Every stage ran from synthesis at its pinned thread count (8; the ECO route 12). The ECO stage was
started twice with earlier versions of its script and stopped within its first minutes each time; the third start,
with the script of 2d16320, is the one recorded (its key and results).

Stages
------

=====================================  ====================================================  ==========================
Stage                                  Run 22                                                Run 21
=====================================  ====================================================  ==========================
Synthesis                              92,582 cells, 25,826 um2, 4 min 29 s                  92,199 cells, 25,784 um2
Global placement                       7 min 40 s, 2.2 GB                                    11 min 31 s
Clock tree                             2,145 clk_core gates (from 573), 153 taps (131        2,220 gates, 155 taps,
                                       delayed by 195 buffers, latest tap 669.3 ps); setup   631.7 ps; 5,021 hold
                                       +0.2 ps after repair; 4,742 hold buffers, +10.0 ps,   buffers
                                       most at scan-in pins; 13 min 1 s
Global routing and repair              99 tracks of overflow (M6 93, M5 3, M2 2, M4 1); the  426 (M6 216, M4 148, M2
                                       wide rule taken off 1 upper clock net (GRT-0273);     56); -9.8 ps
                                       repair -73.8 to -8.2 ps, 1 endpoint
                                       (u_conn_table.sweep_active); 32 min for both
Detailed routing                       0 violations in 59 min 2 s, peak 22.1 GB              0 in 1 h 10 min 31 s
=====================================  ====================================================  ==========================

The congestion map (``runs/congestion_22.png``, scripts/congestion_map.py on 5_1_grt.odb and its guides, 5.4 um
bins) puts 236 bins over 90% of M4's tracks (run 21: 245), over the connection table as before.

.. image:: congestion_22.png

check-clock-tree, one session a mode, on 4_cts.odb with placement estimates at SS (estimates, not the routed tree):

========  ==============================  ========  =========  ========
Mode      Group                           Sinks     Insertion  Skew
========  ==============================  ========  =========  ========
func      clk_core                        16,491    396.1 ps   56.5 ps
func      clk_tx                          830       193.8 ps   27.7 ps
func      clk_ring                        173       303.8 ps   21.6 ps
func      scan_clk at the OCC flops       7         105.5 ps   43.4 ps
shift     scan_clk at clk_core registers  16,491    456.2 ps   56.5 ps
shift     scan_clk at clk_tx registers    830       212.4 ps   27.7 ps
shift     scan_clk at clk_ring registers  173       312.4 ps   21.6 ps
capture   clk_core                        16,491    396.1 ps   56.5 ps
capture   clk_tx                          830       193.8 ps   27.7 ps
capture   scan_clk at clk_ring registers  173       312.4 ps   21.6 ps
========  ==============================  ========  =========  ========

clk_core's insertion misses 350 ps in every mode, as on run 21.

ECO
---

What the ECO changed against run 21's, and why, was measured on a copy of run 21's results (the sign-off figures of
run 21 against placement estimates of its final database, flow/scripts/eco.tcl gives each figure):

* Placement estimates at the platform's wire RC gave a median of 0.41 times the extracted slew over the 316 pins
  above the limit at sign-off; long nets of few pins were routed 2.1 to 2.7 times their half-perimeter. The nets
  that the splits create and that repair_design builds are now estimated at twice the wire RC (median 1.02); timing
  repair keeps the platform's RC, since twice the RC throughout took setup from -85.4 to -459.0 ps.
* A net that only gained pins from the clock gates' copies (the enable and scan-enable nets) kept its extracted
  wires through repair_design, so the copies' load never reached the repairs. Each signal net that the splits change
  is now made anew under its own name, so that repair_design estimates it: on run 21's copy it found 65 slew
  violations where it had found 7.
* Hold is repaired to a margin of 10 ps.

The ECO's own figures on run 22's extracted routed database, and after its repairs with the changed nets on placement
estimates::

    ECO figures before the ECO (ps)
      corner    setup WNS    setup TNS     hold WNS     hold TNS
      slow          -71.9      -7618.0         -4.9         -6.4
      fast          109.0          0.0        -14.1       -216.9
      slew violations 186, capacitance violations 0
    ECO figures after the repairs, changed nets on placement estimates (ps)
      slow            3.1          0.0         25.8          0.0
      fast          130.7          0.0         10.0          0.0
      slew violations 0, capacitance violations 0

It split 157 clock nets (157 driver copies) and 42 slow nets (138 buffers), made 222 changed signal nets anew,
then repair_design found 73 slew violations and inserted 136 buffers in 68 nets; timing repair resized 757 cells and
added 33 buffers, and hold repair added 283 hold buffers. 1,811 cells and 3,346 nets changed.

The ECO's route from the kept guides converged to zero violations in 54 min 49 s at 12 threads, with a peak of
23.1 GB::

    [INFO DRT-0199]   Number of violations = 66172.
    [INFO DRT-0199]   Number of violations = 17176.
    [INFO DRT-0199]   Number of violations = 15063.
    [INFO DRT-0199]   Number of violations = 849.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:57:41, elapsed time = 00:54:49, memory = 19098.44 (MB), peak = 23073.59 (MB)

The GDS stage wrote 6_final.odb, 6_final.gds and 6_final.v, and every stage key (route, eco, gds) was recorded. The
flow took 4 h 13 min from synthesis to GDS (07:02 to 11:15 on this machine), with the two stopped ECO starts in it.

The picture shows run 22's final database (``make picture``), with the floorplan of runs 19e to 21.

.. image:: routed_22.png

Sign-off groups on the final database
-------------------------------------

``signoff run signoff/pompano_rtx.toml -D variant=base --only lock,design,corners,parasitics,slack,electrical`` on
6_final.odb (parasitics extracted afresh, one session for each mode and corner), 2,225 s. Worst slack of each item:

========  ======  ============  ============  ======================  ==========================
Mode      Corner  Setup (ps)    Hold (ps)     Output setup (ps)       Output hold (ps)
========  ======  ============  ============  ======================  ==========================
func      SS      -351.5        -254.7        -295.3 (7 of 88)        met
func      TT      -95.8         -256.5        -196.1 (1)              met
func      FF      +33.6         -263.4        -138.5 (1)              met
shift     SS      +477.8        -254.7        met                     -20.9 (13 of 88)
shift     TT      +782.5        -256.5        met                     -16.6 (13)
shift     FF      +849.1        -263.4        met                     -14.7 (13)
capture   SS      -351.5        -254.7        -295.3 (7)              met
capture   TT      -95.8         -256.5        -196.1 (1)              met
capture   FF      +33.6         -263.4        -138.5 (1)              met
========  ======  ============  ============  ======================  ==========================

The command's summary::

    FAIL  electrical   10 of 28 items passed, 2219 s
    PASS  parasitics   3 of 3 items passed, 2221 s
    FAIL  slack        32 of 60 items passed, 2225 s
    PASS  corners      14 of 14 items passed, 2225 s
    SIGNOFF FAIL pompano_rtx (not signed off): 4 passed; failed: slack, electrical

The layout is worse than run 21's, and the ECO is the cause:

* Setup at SS: 400 endpoints, -22.3 ns in all; the worst is u_ack_unit.retire_next_seq[2] into the enable of clock
  gate _160357__part3. Its enable net net28689, which the ECO made anew, is driven by wire28738 (BUFx12) at 85.9 fF
  and reaches the pin with 1.09 ns of slew and 364 ps of wire delay.
* Slew: 209 pins over at SS (172 at TT, 173 at FF); of those at SS, 90 are clock gates' ENA pins and 66 their SE
  pins, worst 2,568 ps at the SE pins of the ECO's copies. Capacitance passes at every corner (run 21: 2 pins over),
  and the nine pending capacitance rows were removed.
* Hold: -254.7 to -263.4 ps at the scan-in pin of u_conn_table.acked[25][22] (26, 49 and 101 endpoints at SS, TT and
  FF), whose clock arrives at 657.0 ps. Minimum pulse width misses by 200.3 ps at SS at u_conn_table.acked[26][18]/CLK.
* The nets that the ECO changed came out of its incremental global route and its route from the kept guides with long
  wires (below); why was not traced.

check-clock-tree on 6_final.odb with its SPEF, one session a mode, SS:

========  ==============================  =========  ========
Mode      Group                           Insertion  Skew
========  ==============================  =========  ========
func      clk_core                        657.0 ps   326.5 ps
func      clk_tx                          201.6 ps   34.5 ps
func      clk_ring                        277.8 ps   20.4 ps
func      scan_clk at the OCC flops       103.5 ps   42.8 ps
shift     scan_clk at clk_core registers  715.4 ps   326.5 ps
shift     scan_clk at clk_tx registers    216.8 ps   34.5 ps
shift     scan_clk at clk_ring registers  283.9 ps   20.4 ps
capture   clk_core                        657.0 ps   326.5 ps
capture   clk_tx                          201.6 ps   34.5 ps
capture   scan_clk at clk_ring registers  283.9 ps   20.4 ps
========  ==============================  =========  ========

An OpenSTA session on 6_final.odb with its SPEF (flow constraints, slow corner) traced the latest clk_core sink,
u_conn_table.acked[25][22]: clk_core_tap_92 (BUFx16f, 18 loads, 105.1 fF) at 323.0 ps, then the clock gate
_160357__part1 at 649.4 ps, 326.4 ps later: 270.0 ps of wire delay to its CLK pin, which the edge reaches with
810.1 ps of slew, and 56.4 ps in the gate. The ECO's leaf split had moved that gate from (132.8, 78.8) to (129.5, 68.0)
um and given it a copy, so the tap's net was routed again; in 6_final.def it runs over 372 um, and the enable net
net28689 of the same gate's parts over 420 um for six pins.

The clocks group was started beside the slack run and stopped for time. The views, the RTL-to-netlist check,
gate-level simulation, DRC, LVS, routing, antenna, power, ir, crossings, structure, mutants and the rest of the
command's checks, the OCC pulse simulation and the own checks were not run on run 22.
