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
