Run 14: routed with the balanced taps
=====================================

Run 14 is the flow of c1f002f (the upper clock nets at double spacing and default width), rebuilt from synthesis on
a clean clone of 147c33f with 8 threads. Synthesis, placement, the tree step and global routing repeated the earlier
run 13 and run 14 stages exactly: 4,857 hold buffers after the tree, 463 tracks of overflow, setup -326.2 ps before
repair and -40.2 ps (TNS -264.7 ps) after it. The flow is deterministic at a fixed thread count.

Detailed routing
----------------

The router ran to its own end, with the machine to itself apart from a simulation of at most 7 GB::

    [INFO DRT-0199]   Number of violations = 63825.     (round 0)
    [INFO DRT-0199]   Number of violations = 18404.     (round 1)
    [INFO DRT-0199]   Number of violations = 1307.      (round 3)
    [INFO DRT-0199]   Number of violations = 1.         (round 8 and every round after it)
    [INFO DRT-0267] cpu time = 11:39:38, elapsed time = 01:44:20, memory = 18543.20 (MB), peak = 22324.44 (MB)

The one marker left is an M4 short between net36283 and the pin of ``u_rtt_unit.g_bank[2].u_rtt_bank.u_ram``::

    violation type: Short
        srcs: inst:u_rtt_unit.g_bank\[2\].u_rtt_bank.u_ram net:net36283
        bbox = (57.4930, 142.7520) - (57.5000, 142.7760) on Layer M4

The router repeated it for about 50 rounds, which took most of the second hour. The ECO stage below routes the nets
named in the final report again.

The final database, without the supply nets (``make picture``); the congestion map of its global routing is
``congestion_14.png`` (runs/13_upper_clock_layers.rst):

.. image:: routed_14.png

Clock trees, extracted
----------------------

``make check-clock-tree`` on the final database with its SPEF (SS):

==========  ====================  ====================  ====================
Domain      Run 11 (ins./skew)    Run 13, placement     Run 14, extracted
==========  ====================  ====================  ====================
clk_core    453.3 / 111.5 ps      400.1 / 56.3 ps       426.7 / 96.8 ps
clk_tx      224.0 / 52.2 ps       201.1 / 35.7 ps       204.4 / 40.0 ps
clk_ring    301.3 / 7.0 ps        319.4 / 8.6 ps        291.1 / 9.7 ps
scan_clk    95.5 / 32.5 ps        105.5 / 43.8 ps       97.2 / 34.5 ps
==========  ====================  ====================  ====================

clk_core is still over both limits. The latest pin is ``u_conn_table.rto[1][275]$_DFFE_PP_/CLK`` and the earliest
``u_conn_table.acked[2][674]$_DFFE_PP_/CLK``, both in the connection table, whose leaves gained 27 ps and 40 ps of
spread between placement estimates and extraction.

Sign-off groups
---------------

``signoff run signoff/pompano_rtx.toml -D variant=r14 --only layout,decks,timing,crossings,structure,size`` on the
final database (4 jobs). The function, RTL-to-netlist, equivalence and record checks were not part of this run.

=================================  ================================  ================================
Item                               Run 11                            Run 14
=================================  ================================  ================================
Setup, func SS                     -129.5 ps, 269 endpoints,         -117.0 ps, 365 endpoints,
                                   -8.36 ns                          -8.06 ns
tx outputs, setup SS               -66.1 ps, 25 of 88                -36.6 ps, 6 of 88
Hold, func SS / TT / FF            -21.4 / -29.7 / -39.1 ps          -29.7 / -36.5 / -42.3 ps
Hold endpoints at FF               775                               52
Output hold, shift SS              -11.2 ps, 4 outputs               -5.1 ps, 3 outputs
Slew at SS                         918 pins over, worst 533.6 ps     185 pins over, worst 429.7 ps
=================================  ================================  ================================

The routing group failed on the router's one marker (``rules/Short/M4``, the short at the RTT bank RAM). DRC
passed on the 107 windows that the deck ran (0 violations, 113,986 markers in the 16 rules that stock blocks break
too, not judged), as did LVS. The worst slew pins are the scan-enable pins at the far ends of the split scan_en nets
(``_155206__part5/SE``, 429.7 ps at SS); capacitance is met. Clock-pin slew at TT is over 60 ps at 94 pins, the worst
135.0 ps at ``u_conn_table.in_wheel[1][288]``.

The worst setup path now starts at ``u_send_unit.send_wr_conn[0]`` and ends at a clock gate's enable
(``_155175_/ENA``). The worst hold path is one scan-in pin, ``u_rtt_unit.read_conn[4]/SI``, from
``u_conn_table.rto_path[2][42]``. The power and ir checks stop on the locked zero macro powers as before
(signoff/pending, 'tool:' rows), tried again on this run.

The ECO stage, second attempt
-----------------------------

``make eco`` ran on a copy of the routed database (variant r14e, 8 threads), with three changes to
``flow/scripts/eco.tcl`` against run 11's attempt: hold repair at a margin of 0 instead of the flow's 10 ps, the delay
cells freed for it as after the tree, and the nets of the route's last violations routed again with the changed ones.
Its own lines::

    ECO figures before the ECO (ps)
      corner    setup WNS    setup TNS     hold WNS     hold TNS
      slow         -117.0      -8168.0        -29.7        -29.7
      fast          106.6          0.0        -42.3       -348.5
      slew violations 263, capacitance violations 0
    [INFO RSZ-0038] Inserted 14 buffers in 25 nets.
        final |       0 |     562 |        2 |      0 |    19 |    +0.0% |  -29.965 |    -5152.8 |      -95.4 |     11 | tx_loss_data[29]
    [INFO RSZ-0046] Found 52 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 53 hold buffers.
    [INFO FLW-0391] 156 cells and 344 nets changed
    [INFO FLW-0397] 1 nets named in the route's violations rerouted as well

The figures before the ECO equal the sign-off command's. The repairs were now the size of an ECO (53 hold buffers
against 4,368 on run 11), and setup after repair read -30.0 ps, on pin loads alone for the changed nets. The
incremental detailed route still failed in the same way as on run 11: its first round ended with 8,398,875
violations, at 34.9 GB, and the run was stopped after 15 minutes. Its log shows that the router read 1,621,543 guides
(every net, not the 344 changed ones), so its first round appears to route every net again over the wires that are
already there. This was not confirmed. The next attempt destroys every signal wire and keeps the guides, a full
detailed route of about 1 h 45 min, or moves the repairs ahead of detailed routing. The ECO stage therefore stays
outside ``make signoff``, and no run 14e database was finished.

OCC pulse simulation
--------------------

``make occ-pulse-netlist occ-pulse-bad occ-pulse-sdf`` on run 14's final database. The SDF runs read 6_final.spef
and annotate the clock trees, the OCCs and the logic that feeds them (7,594 interconnect entries; the 279,992 entries
off the clock paths stay at zero delay, and the 1,664 to macro pins are left out, since the macro models have no
specify paths).

==========  ==============================  ==============================  ==============
Corner      clk_core high / low (ps)        clk_tx high / low (ps)          Time
==========  ==============================  ==============================  ==============
zero delay  -                               -                               41 s
SS          584 / 527, latency 340 ps       511 / 489, latency 173 ps       822 s
FF          569 / 542, latency 220 ps       505 / 495, latency 100 ps       858 s
==========  ==============================  ==============================  ==============

Each run gave exactly two full-period pulses for clk_core and clk_tx in each of the three capture windows, two
scan_clk pulses for clk_ring, no scan_clk edge at core or tx while scan_en was low, and the start-up case with
scan_clk idle, with no pulse cut or stretched. The four zero-delay broken inputs each failed on their fault, and ``make occ-pulse-sdf-bad`` on the final database
failed both SDF cases as expected: OCC A's clock OR slowed by 200 ps on its rising edge (a clk_core pulse narrower than
the PLL's) and a 1,200 ps setup limit on the burst gate's enable (setup reports in the capture windows).
