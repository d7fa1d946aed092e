Run 14e: the ECO stage routed from the kept guides, and the RTL-to-netlist check on run 14
=========================================================================================

Run 14e is the ECO stage of commit 2858dcc on a copy of run 14's routed database (runs/14_routed.rst): ``make
eco-repair`` at 8 threads, then ``make eco-route`` at its pinned 6 threads, then ORFS's finish and GDS stages. The
RTL-to-netlist check ran on run 14's own final netlist (before the ECO) at the same time; a watchdog that would have
stopped the route below 1.5 GB of free memory read 3.1 GB at the least.

Why the incremental route failed
--------------------------------

Run 14's incremental ECO route (only the 344 changed nets' wires removed) ended its first round with 8,398,875
violations. Its log, read again, shows why the router did not treat it as an ECO: track assignment took the guides
of every net, with the same counts as the stage's full route, and the first round then reported 8,083 nets as
broken::

    [INFO DRT-0184] Done with 674166 vertical wires in 10 frboxes and 537215 horizontal wires in 7 frboxes.   (ECO)
    [INFO DRT-0184] Done with 674268 vertical wires in 10 frboxes and 537392 horizontal wires in 7 frboxes.   (route)
    Error: checkConnectivity break, net _000001_          (8,083 such lines)

The router read the existing wires as well, so every net had its old wires and new track assignments on top. Why the
router's incremental mode (which skips nets with wires in its first rounds) did not apply here was not found.

The fix
-------

The ECO stage is now two sessions. ``flow/scripts/eco.tcl`` reads the routed and filled database
(5_3_fillcell.odb, so that it can run again), repairs on the extracted wires as before, routes the changed nets
globally, then removes the wire of every signal net and keeps the guides, and writes 5_4_eco_grt.odb.
``flow/scripts/eco_route.tcl`` routes every signal net in detail from those guides in a session of its own, so that
the router does not share its process with the repair session's timing data, then fills and writes 5_route.odb.
Before routing it adds 12 nm strips of V3 and V4 obstruction along the edges of the 22 macros, and removes them
afterwards: run 14's last marker was a VIA45 centred 16 nm outside ``u_rtt_unit.g_bank[2].u_rtt_bank.u_ram``'s pin
edge, whose M4 (23 nm either side of the centre in x) reached 7 nm into the macro's M4 obstruction. The macros' pins
have planar access on M4 only (the router reported no via access for them), so the strips take no access away.
``make gds`` now runs the ECO between route and finish, so it is part of ``make signoff``.

The repairs
-----------

The ECO's own lines (``make eco-repair``, 10 minutes)::

    ECO figures before the ECO (ps)
      corner    setup WNS    setup TNS     hold WNS     hold TNS
      slow         -117.0      -8168.0        -29.7        -29.7
      fast          106.6          0.0        -42.3       -348.5
      slew violations 263, capacitance violations 0
    [INFO RSZ-0038] Inserted 14 buffers in 25 nets.
    [INFO RSZ-0051] Resized 562 instances: 105 up, 0 up match, 0 down, 457 VT
    [INFO RSZ-0032] Inserted 53 hold buffers.
    [INFO FLW-0391] 156 cells and 344 nets changed
    [INFO FLW-0398] wires of 101710 signal nets removed; guides kept
    ECO figures after the repairs, changed nets on pin loads (ps)
      corner    setup WNS    setup TNS     hold WNS     hold TNS
      slow          -30.0        -95.4          4.3          0.0
      fast          108.8          0.0          0.1          0.0
      slew violations 196, capacitance violations 0

The figures after the repairs take the changed nets on pin loads alone (EST-0027); the sign-off figures below are
extracted from the new route.

Detailed routing
----------------

``make eco-route`` (6 threads, beside the RTL-to-netlist check)::

    [INFO FLW-0401] 176 via obstruction strips along 22 macros
    Completing 100% with 49208 violations.     (round 0)
    Completing 100% with 18362 violations.     (round 1)
    Completing 100% with 18078 violations.     (round 2)
    Completing 100% with 1024 violations.      (round 3)
    Completing 100% with 112 violations.       (round 4)
    Completing 100% with 39 violations.        (round 5)
    Completing 100% with 17 violations.
    Completing 100% with 16 violations.
    Completing 100% with 16 violations.
    Completing 100% with 0 violations.
    [INFO DRT-0267] cpu time = 08:59:22, elapsed time = 01:35:21, memory = 19560.69 (MB), peak = 21623.59 (MB)
        Maximum resident set size (kbytes): 22142560

The route converged to zero violations in 1 h 35 min, against run 14's 1 h 44 min at 8 threads that ended on the
one M4 short. Its peak was 22.1 GB. Run 14's route and this one started from the same guides for all but the 344
changed nets, so the strips and the changed nets are the differences between them; which of the two removed the
short was not separated.

RTL-to-netlist check on run 14
------------------------------

``signoff run signoff/pompano_rtx.toml -D variant=r14 --only rtl --out build/signoff/r14_rtl -j 1`` on run 14's
final database, beside the ECO: 2 h 11 min, 24.1 GB peak, the first result this check has given::

    OPEN  rtl          3 of 6 items passed, 7785 s
        fail outputs: 3 of 43 outputs differ from the RTL: tx_loss_data[0], tx_loss_data[1], tx_loss_data[2]
        fail registers: 4367 of 6578 registers' next states differ from the RTL: u_conn_table.acked[2][0], ...
        fail macros: 176 of 1664 macro inputs differ from the RTL: u_timer_wheel.g_slot_ram[1].u_slot_ram.u_ram/raddr_in[0], ...
        note: 10722 registers of the RTL have no partner: u_conn_table.in_wheel[95][30], ...
        note: 10635 registers of the final netlist have no partner: _155676_, _155677_, _155678_, u_conn_table.acked[0][0], u_conn_table.acked[0][1000] and 10630 more

points.txt lists 21,357 registers found on one side only, 3,664 unmatched and 703 differing registers, 19
undecided registers, 176 unmatched macro inputs and 3 outputs. The netlist has flops named
``u_conn_table.acked[0][1000]``, and no RTL array has a row 1,000 bits wide: the connection table's arrays
(``logic [31:0] acked [NUM_CONN]`` and four more) are written row by row from a generate loop, and Yosys's memory
passes widened each into words of 1,024 bits before mapping them to flops. The flop for the RTL's ``acked[r][b]`` was
named ``acked[r / 32][32 (r mod 32) + b]``. A 96 x 32 test array written the same way gave the same names, and
``m[1][5]`` was read with ``sel[32]``, that is row 32, bit 5. The check pairs registers by name, so it paired
``acked[2][0]`` with the wrong row and left the rest without partners; the differing outputs and macro inputs are in
the fan-out of those registers. Whether anything else differs cannot be told from this run.

The first fix, commit 2d095d5, ran ``memory -nowiden`` on the design ahead of ORFS's synthesis, so that each row
stayed a word. Its synthesis (run 15) named all 3,072 acked flops ``[0..95][0..31]``, but mapped the arrays'
read multiplexers differently, and cost more than the names are worth. Run 15 went on through placement, the tree
and global routing at 8 threads (``make cts``, then the global-routing stage):

==================================  ====================  ====================
Figure                              Run 14                Run 15 (nowiden)
==================================  ====================  ====================
Cells after synthesis               90,016                91,279
Cell area after synthesis           25,526.0 um2          25,646.7 um2
Global-routing overflow             463 tracks            1,010 tracks
Setup at global route, repaired     -40.2 ps              -132.8 ps
==================================  ====================  ====================

Commit 112d21c replaces it. Synthesis reads the row width of every array from its write ports before it starts, and
as the netlist is written it renames the flops of each widened array to the RTL's rows (through temporary names,
since old and new names overlap); an array whose index cannot be told apart fails synthesis. Renamed ahead of flop
mapping, the names changed the cell count (90,484), so the rename runs after every optimization. A synthesis of
112d21c (variant r16) renamed 10,928 flops of 13 arrays, and its netlist equals run 14's cell for cell and net for
net (90,016 cells of the same types with the same connections, compared by a script that ignores instance names).
No flop of an array keeps a widened index. The RTL-to-netlist check has not run on a layout of that synthesis yet.

The final database after the ECO, without the supply nets (``make picture``):

.. image:: routed_14e.png

Sign-off groups
---------------

``signoff run signoff/pompano_rtx.toml -D variant=r14e --only layout,decks,timing,crossings,structure,size --out
build/signoff/r14e -j 4`` on the final database (1 h 15 min, beside a placement run). Verdict SIGNOFF FAIL: 13
groups passed; slack and routing failed, clocks and electrical are open, power and ir stop on the locked zero macro
powers as before ('tool:' rows, tried again on this database).

=================================  ================================  ================================
Item                               Run 14                            Run 14e (after the ECO)
=================================  ================================  ================================
Router violations                  1 (M4 short at an RTT bank RAM)   0
Setup, func and capture SS         -117.0 ps, 365 endpoints,         -59.7 ps, 65 endpoints,
                                   -8.06 ns                          -0.91 ns
Setup, TT / FF                     met                               +60.6 / +109.3 ps
tx outputs, setup SS               -36.6 ps, 6 of 88                 -34.1 ps, 4 of 88
Hold, func SS / TT / FF            -29.7 / -36.5 / -42.3 ps          +6.9 / +7.0 / +0.2 ps
Hold endpoints missing at FF       52                                0
Output hold, shift SS / TT         -5.1 / -1.2 ps                    -3.9 / -0.4 ps
Slew at SS / TT / FF (pins over)   185 / 163 / 208                   141 / 130 / 164
Worst slew at SS                   429.7 ps                          436.9 ps
Clock-pin slew at TT               94 pins, worst 135.0 ps           96 pins, worst 137.6 ps
DRC / LVS                          pass / pass                       pass / pass (the deck on 107 of 532
                                                                     windows; 113,376 stock markers)
=================================  ================================  ================================

The routing group failed only on the pending row of run 14's short, which no longer fails; the slack group failed on
the nine hold rows, which no longer fail, and on setup and the tx outputs. Both rows are removed from
signoff/pending and the others carry this run's figures. The worst setup path is now
``u_send_unit.send_rd_conn[1]`` into ``u_conn_table.send_word[0][11]``, the send read's row select into the read
word. The worst slew pins are still the clock gates' SE pins at the far ends of the split scan_en nets
(``_155206__part5/SE``, an ICGx4); net36311 alone drives 68 of them across the die from one BUFx24. The ECO's
repair_design buffered 25 nets but judged the new nets on pin loads, so it left most of them. Capacitance is met.

Clock trees
-----------

``make check-clock-tree ODB=build/flow/results/asap7/pompano_rtx/r14e/6_final.odb`` with the final SPEF (SS):

==========  ====================  ====================
Domain      Run 14, extracted     Run 14e, extracted
==========  ====================  ====================
clk_core    426.7 / 96.8 ps       424.4 / 93.8 ps
clk_tx      204.4 / 40.0 ps       204.4 / 40.0 ps
clk_ring    291.1 / 9.7 ps        291.0 / 9.8 ps
scan_clk    97.2 / 34.5 ps        96.3 / 33.7 ps
==========  ====================  ====================

The ECO leaves the trees as they were; clk_core is still over both limits, with its latest and earliest pins in the
connection table (``u_conn_table.rto[1][285]`` and ``u_conn_table.acked[2][674]``).

OCC pulse simulation and views
------------------------------

``scripts/occ_pulse_sim.py`` on run 14e's final netlist, as ``make occ-pulse-netlist`` and ``make occ-pulse-sdf`` run
it, with 6_final.spef for the SDF runs (the two corners side by side, 15 min 48 s and 15 min 15 s, 6.8 GB each)::

    OCC PULSE PASS: 6_final.v from 6_final.odb in zero delay, capture windows with two PLL pulses: clk_core 3, clk_tx 3, ...
    OCC PULSE PASS: 6_final.v from 6_final.odb at ss, ...
      clk_core capture pulses: high 585 to 585 ps, low 526 ps or more, latency 339 ps or less
      clk_tx capture pulses: high 509 to 509 ps, low 491 ps or more, latency 173 ps or less
    OCC PULSE PASS: 6_final.v from 6_final.odb at ff, ...
      clk_core capture pulses: high 568 to 568 ps, low 543 ps or more, latency 221 ps or less
      clk_tx capture pulses: high 505 to 505 ps, low 495 ps or more, latency 100 ps or less

At FF one hold report came at a synchronizer's first stage (``u_occ_tx.u_pll_select_sync.stage1``, allowed there).
The broken inputs were not run again on this database; they failed as expected on run 14's.

``make views-final FLOW_VARIANT=r14e`` wrote the hand-off views in 1,391 s of sessions, and ``make views-check`` read
each back and passed (result=PASS, 0 failures). ``make check-scan-chains`` traced 48 chains with all 17,182 scan flops,
the longest 368.

What is open
------------

* The ECO stage has not run inside ``make signoff`` from a clean checkout; run 14e is the stage run by hand on a copy
  of run 14.
* Setup -59.7 ps at SS (65 endpoints), tx outputs -34.1 ps, output hold in shift -3.9 ps, slew on the scan-enable
  nets to the clock gates, clock-pin slew at TT and clk_core's tree, as in the table.
* The RTL-to-netlist check on a layout of commit 112d21c's synthesis.
* The ECO route's guards (FLW-0399, a signal net that still has a wire; FLW-0400, unrouted nets after the route) have
  not been seen to fail on a bad input. The synthesis rename's guard was seen to fail during its development, on the
  FIFOs' ``storage`` arrays, whose row widths differ (32 and 40 bits), before it learned to skip arrays that were not
  widened.
