Run 20: the drain and reset changes laid out, on a flow that left scan_clk untimed
==================================================================================

Run 20 is ``make gds`` on the main checkout with the route inputs of commit e1dfa37: the drain engine with its lap bit
and four-record list queue, the tx port and FIFO halves reset with their domain, and the shift waveform of commit
c277146 (scan_clk 4 ns high, scan_en counted from the falling edge, the OCC scan gates' gating checks on). The build
folder was empty, so every stage ran, at its pinned thread count (8; the ECO route 12)::

    route: stage key 6d7d9e9495ddbebfd342d38e8952a6ac69f2d2f9e297bfb330e50ca470e9e339, running the stage

While it ran, commit c52ca9b found that the flow had never timed a scan_clk path. flow.sdc sets a false path from
scan_clk to a list of D pins, scan replacement destroys those flops, and write_sdc then gave the exception as
``set_false_path -from [get_clocks {scan_clk}]`` in 2_1_floorplan.sdc and every later stage SDC, which the stages'
own reads of flow.sdc add to and do not remove. Run 20 carries that fault from placement to the ECO, so its shift
figures show an unrepaired scan-enable tree. Commit e7a877f also moved scan_clk's high time to 3 ns. Neither is in
run 20's key, and the next layout must start again from the floorplan. Run 20 is a trial: it is not ``make signoff``,
and none of its figures is a sign-off figure.

Stages
------

=====================================  ====================================================  ==========================
Stage                                  Run 20                                                Run 17 (same flow, earlier
                                                                                             RTL)
=====================================  ====================================================  ==========================
Synthesis                              91,335 cells, 25,665 um2 (the list queue adds about   90,016 cells
                                       1,300 cells)
Global placement                       10 min 42 s, 2.1 GB                                   17 min 27 s
Clock tree                             2,199 clock gates, 156 taps (135 delayed by 188       2,241 gates, 157 taps,
                                       buffers, latest tap 565.8 ps); 2,767 hold buffers     622.8 ps; 4,939 hold
                                                                                             buffers
Global routing                         365 tracks of overflow (M4 159, M6 142, M2 62, M3 1,  402 (M6 218, M4 118, M2
                                       M5 1) in 26 min 43 s; the wide rule taken off 4       59), 1 h 25 min
                                       upper clock nets (GRT-0273)
Repair at global route (SS)            -381.0 to -83.2 ps, TNS -0.79 ns; hold -83.8 ps,      -170.8 to -25.1 ps, TNS
                                       not repaired at this stage                            -0.17 ns
Detailed routing                       0 violations in 1 h 22 min 54 s, peak 22.3 GB         0 (run 19: 1 h 18 min)
=====================================  ====================================================  ==========================

The worst paths at global route, read in an OpenSTA session on 5_1_grt.odb with flow.sdc and the global-routing
estimates, are the RTT unit's update into u_rtt_unit.write_word (-83.2 ps from u_rtt_unit.update_forward, about 25
cells of SLVT logic after 475 ps of launch latency), the connection table's send read word (-58.4 ps), and the tx
outputs (tx_loss_valid -15.6 ps). The hold misses are scan-in pins of the connection table's rto and backoff rows
(-83.8 ps at u_conn_table.rto[16][3]/SI, FF).

The congestion map (``runs/congestion_20.png``, scripts/congestion_map.py on 5_1_grt.odb and its guides) puts the
overflow where run 17 had it: 95 of its 250 tracks in the five bins at x 32.4 um, y 0 to 27 um, at the clk_tx
region's east edge (send FIFO 93.7 um2 of the cell area in overflowed bins), and most of the rest in the connection
table's column at x 37.8 to 59.4 um, y 81 to 140 um (575.0 um2).

.. image:: congestion_20.png

check-clock-tree, now one session a mode (commit a1d2669), on 4_cts.odb with placement estimates at SS:

========  ==============================  ========  =========  ========
Mode      Group                           Sinks     Insertion  Skew
========  ==============================  ========  =========  ========
func      clk_core                        16,357    406.1 ps   62.7 ps
func      clk_tx                          830       194.6 ps   28.9 ps
func      clk_ring                        173       329.1 ps   14.0 ps
func      scan_clk at the OCC flops       7         104.1 ps   42.8 ps
shift     scan_clk at clk_core registers  16,357    464.1 ps   62.7 ps
shift     scan_clk at clk_tx registers    830       208.3 ps   28.9 ps
shift     scan_clk at clk_ring registers  173       337.5 ps   14.0 ps
capture   clk_core                        16,357    406.1 ps   62.7 ps
capture   clk_tx                          830       194.6 ps   28.9 ps
========  ==============================  ========  =========  ========

ECO
---

The ECO's own figures on the extracted routed database, and after its repairs with the changed nets on placement
estimates::

    ECO figures before the ECO (ps)
      corner    setup WNS    setup TNS     hold WNS     hold TNS
      slow         -129.1      -7934.3        -42.2      -2037.5
      fast          131.3          0.0        -72.4     -14952.2
      slew violations 300, capacitance violations 0
    ECO figures after the repairs, changed nets on placement estimates (ps)
      slow          -23.0        -67.5          7.6          0.0
      fast          135.2          0.0          0.0          0.0
      slew violations 6, capacitance violations 0

An OpenSTA session of each mode on the extracted routed database before the ECO (5_3_fillcell.odb, each mode's own
SDC of commit d3b77db read afresh, both corners) gave the same func figures as the ECO, and in shift -1,118.5 ps of
setup at SS (TNS -883.4 ns), at the scan-enable pins of u_ring_xbar.g_bank[4].u_merge_engine, which no stage had
repaired. Hold at FF was -72.4 ps in all three modes, at the connection table's scan-in pins.

The ECO's route from the kept guides converged to zero violations in 1 h 27 min 29 s at 12 threads, with a peak of
23.6 GB::

    [INFO DRT-0199]   Number of violations = 69419.
    [INFO DRT-0199]   Number of violations = 20665.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:10:36, elapsed time = 01:27:29, memory = 19062.24 (MB), peak = 23607.07 (MB)

The picture shows run 20's final database (6_final.odb, written by the GDS stage's final step; ``make picture``),
with the floorplan of run 19e.

.. image:: routed_20.png

Not run on run 20
-----------------

The GDS stage was still writing its reports when this record was committed, and its stage key was not recorded.
None of the sign-off command's checks,
the views, the OCC pulse simulation, check-clock-tree on the routed database or a timing reading after the ECO
route was run. The layout is not kept as a result of this commit's flow, because its key lacks the scan-replacement
fix and the 3 ns waveform.
