Run 21: the held-entry acknowledgment change and the scan_clk fixes laid out from synthesis
==========================================================================================

Run 21 is ``make gds`` on the main checkout at commit b397e58: the drain decision that applies processed
acknowledgments to the entries held in its state and judge stages, with the constraints and flow of commits c52ca9b
(scan replacement no longer turns flow.sdc's false path to listed D pins into a false path from scan_clk) and
e7a877f (scan_clk 3 ns high). Commit 1f83b67 after it changes documents only. Every stage ran from synthesis, at its
pinned thread count (8; the ECO route 12).

Stages
------

=====================================  ====================================================  ==========================
Stage                                  Run 21                                                Run 20 (scan_clk paths
                                                                                             untimed in the flow)
=====================================  ====================================================  ==========================
Synthesis                              92,199 cells, 25,784 um2, 6 min 16 s                  91,335 cells
Global placement                       11 min 31 s, 2.2 GB                                   10 min 42 s
Clock tree                             2,220 clk_core gates, 155 taps (131 delayed by 178    2,199 gates, 156 taps,
                                       buffers, latest tap 631.7 ps); setup met (+0.5 ps)    565.8 ps; 2,767 hold
                                       after repair; 5,021 hold buffers, +10.0 ps, most of   buffers
                                       the misses at scan-in pins; 15 min 33 s
Global routing and repair              426 tracks of overflow (M6 216, M4 148, M2 56, M5 5,  365 (M4 159, M6 142, M2
                                       M3 1); the wide rule taken off 2 upper clock nets     62); -83.2 ps, TNS -0.79 ns
                                       (GRT-0273); repair -25.9 to -9.8 ps, 2 endpoints,
                                       EnTNS -13.2 ps, at u_reg_ring.ack_count_q[31];
                                       45 min for both
Detailed routing                       0 violations in 1 h 10 min 31 s, peak 22.3 GB        0 in 1 h 22 min 54 s
=====================================  ====================================================  ==========================

The congestion map (``runs/congestion_21.png``, scripts/congestion_map.py on 5_1_grt.odb and its guides, 5.4 um
bins) puts 245 bins over 90% of M4's tracks. The highest demand lies over the connection table, which fills the west
half of the centre band (9,661 um2 of cell area), as in runs 17 and 20.

.. image:: congestion_21.png

check-clock-tree, one session a mode, on 4_cts.odb with placement estimates at SS (estimates, not the routed tree):

========  ==============================  ========  =========  ========
Mode      Group                           Sinks     Insertion  Skew
========  ==============================  ========  =========  ========
func      clk_core                        16,430    399.4 ps   56.4 ps
func      clk_tx                          830       194.2 ps   27.9 ps
func      clk_ring                        173       316.7 ps   9.3 ps
func      scan_clk at the OCC flops       7         106.2 ps   44.8 ps
shift     scan_clk at clk_core registers  16,430    460.5 ps   56.4 ps
shift     scan_clk at clk_tx registers    830       208.2 ps   27.9 ps
shift     scan_clk at clk_ring registers  173       347.5 ps   9.3 ps
capture   clk_core                        16,430    399.4 ps   56.4 ps
capture   clk_tx                          830       194.2 ps   27.9 ps
capture   scan_clk at clk_ring registers  173       347.5 ps   9.3 ps
========  ==============================  ========  =========  ========

clk_core's insertion misses 350 ps in every mode (in shift through OCC A's scan path and the whole clk_core tree).

Timing before the ECO
---------------------

An OpenSTA session of each mode on the extracted routed database (5_3_fillcell.odb, each mode's SDC read afresh,
both corners in one session; the project's probe, not the sign-off command)::

    PROBE func slow setup WNS -85.4 TNS -4995.1 hold WNS -0.9 TNS -0.9
    PROBE func fast setup WNS 126.1 TNS 0.0 hold WNS -33.2 TNS -684.1
    PROBE shift slow setup WNS 615.0 TNS 0.0 hold WNS -0.9 TNS -0.9
    PROBE shift fast setup WNS 848.2 TNS 0.0 hold WNS -33.2 TNS -684.1
    PROBE capture slow setup WNS -85.4 TNS -4995.1 hold WNS -0.9 TNS -0.9
    PROBE capture fast setup WNS 126.1 TNS 0.0 hold WNS -33.2 TNS -684.1

With the scan_clk paths timed from placement on, shift setup is met at SS (+615.0 ps; run 20 read -1,118.5 ps at
the ring banks' scan-enable pins), and the gating checks of the OCC scan gates in shift are met at SS by 40.2 ps
(u_occ_tx.u_scan_gate/B) and 105.4 ps (u_occ_core.u_scan_gate/B). The hold misses at FF are scan-in pins of the
connection table's rto and backoff rows and the RTT unit's words (-33.2 ps at u_conn_table.rto[68][8]/SI).

ECO
---

The ECO's own figures on the extracted routed database, and after its repairs with the changed nets on placement
estimates::

    ECO figures before the ECO (ps)
      corner    setup WNS    setup TNS     hold WNS     hold TNS
      slow          -85.4      -4995.1         -0.9         -0.9
      fast          126.1          0.0        -33.2       -684.1
      slew violations 214, capacitance violations 0
    ECO figures after the repairs, changed nets on placement estimates (ps)
      slow            6.9          0.0          5.8          0.0
      fast          136.2          0.0          0.1          0.0
      slew violations 9, capacitance violations 0

It split 172 clock nets (179 driver copies) and 46 slow nets (173 buffers), resized 767 cells, added 222 hold
buffers and changed 850 cells and 1,534 nets.

The ECO's route from the kept guides converged to zero violations in 53 min 36 s at 12 threads, with a peak of
22.8 GB::

    [INFO DRT-0199]   Number of violations = 62379.
    [INFO DRT-0199]   Number of violations = 925.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:39:15, elapsed time = 00:53:36, memory = 19384.34 (MB), peak = 22753.11 (MB)

The GDS stage wrote 6_final.odb, 6_final.gds and 6_final.v, and every stage key (route, eco, gds) was recorded. The
flow took 4 h 2 min from synthesis to GDS (00:14 to 04:16 on this machine).

The picture shows run 21's final database (``make picture``), with the floorplan of runs 19e and 20.

.. image:: routed_21.png

Sign-off groups on the final database
-------------------------------------

``signoff run signoff/pompano_rtx.toml --only lock,design,corners,parasitics,slack,clocks,electrical`` on
6_final.odb (parasitics extracted afresh, one session for each mode and corner), and ``--only rtl`` alone beside it.
Worst slack of each report (setup.rpt and hold.rpt; the register hold figures exclude the output ports):

========  ======  ============  =====================  =============================
Mode      Corner  Setup (ps)    Hold, registers (ps)   Output hold (ps)
========  ======  ============  =====================  =============================
func      SS      -167.2        -1.7                   met
func      TT      +74.7         +1.1                   met
func      FF      +121.5        -16.6                  met
shift     SS      +670.7        +48.8                  -9.4 (14 of 88 outputs)
shift     TT      +799.7        +32.0                  -5.1 (11)
shift     FF      +851.1        -16.6                  -3.4 (11)
capture   SS      -167.2        -1.7                   met
capture   TT      +74.7         +1.1                   met
capture   FF      +121.5        -16.6                  met
========  ======  ============  =====================  =============================

The command's summary::

    PASS  parasitics   3 of 3 items passed, 1811 s
    FAIL  electrical   1 of 19 items passed, 1811 s
    FAIL  slack        48 of 61 items passed, 1814 s
    PASS  corners      14 of 14 items passed, 1814 s
    PASS  rtl          7 of 7 items passed, 1583 s

* Setup at SS in func and capture: 113 endpoints, -3.035 ns in all, the worst u_ack_unit.retire_una[1] into the
  enable of clock gate _159625__part2. The enable is driven by _142779_ (AO21x1), which the ECO's clock-leaf split
  left with 5 ENA pins of the gate and its copies, 55.3 fF against the cell's 46.1 fF, so the pin sees 641 ps of slew.
  The tx outputs miss setup by 11.7 ps at SS (5 outputs).
* Slew: 316 pins over 320 ps at SS, 205 at TT and 212 at FF, the same in every mode; of those at SS, 185 are clock
  gates' SE pins, 74 their ENA pins, and 39 pins lie on the ECO's copies. Capacitance: 2 pins over at every corner.
* Hold at FF: 18 scan-in pins, -16.6 ps at u_rtt_unit.rto_rd_conn[0]/SI, in every mode. Hold at SS in func and
  capture: the input tx_send_data[27], -1.7 ps. Shift: the tx outputs, -9.4 ps at SS.
* The OCC scan gates' gating checks in shift: setup +2,060.1 ps (u_occ_tx) and +2,213.5 ps (u_occ_core) at SS, hold
  +40.7 and +105.0 ps at FF.
* RTL to netlist: equal, 16 of 54,106 compare points resting on 20,000 random cycles, with scan_en and scan_mode 0.

check-clock-tree on 6_final.odb with its SPEF, one session a mode, SS:

========  ==============================  =========  ========
Mode      Group                           Insertion  Skew
========  ==============================  =========  ========
func      clk_core                        436.6 ps   104.2 ps
func      clk_tx                          200.1 ps   33.5 ps
func      clk_ring                        287.3 ps   9.0 ps
func      scan_clk at the OCC flops       97.1 ps    34.6 ps
shift     scan_clk at clk_core registers  489.0 ps   104.2 ps
shift     scan_clk at clk_tx registers    216.4 ps   33.5 ps
shift     scan_clk at clk_ring registers  312.9 ps   9.0 ps
capture   clk_core                        436.6 ps   104.2 ps
capture   clk_tx                          200.1 ps   33.5 ps
capture   scan_clk at clk_ring registers  312.9 ps   9.0 ps
========  ==============================  =========  ========

Routing and the ECO's clock-leaf splits added 37.2 ps of clk_core insertion and 47.8 ps of skew to the tree's
estimates, as on run 17e.

The clocks group took 3,869 s: 24 of 27 items passed, and clock-pin slew at TT is over 60 ps at 5 pins in every mode,
worst 112.2 ps at u_occ_core.scan_select_q/CLK, an OCC control flop::

    OPEN  clocks       24 of 27 items passed, 3869 s
    SIGNOFF FAIL pompano_rtx (not signed off): 4 passed; failed: slack, electrical; open: clocks

slack and electrical failed against the pending list of commit 1f83b67, whose rows named the older runs' figures;
their rows now name run 21's. The views, gate-level simulation, DRC, LVS, routing,
antenna, power, ir, crossings, structure, mutants and the rest of the command's checks, the OCC pulse simulation and
the own checks were not run on run 21.
