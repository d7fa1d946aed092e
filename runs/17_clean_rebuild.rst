Run 17: the flow rebuilt on an empty build folder, with stage keys and the RTL-to-netlist check on its synthesis
===============================================================================================================

Run 17 is ``make route`` and then ``make gds`` on the main checkout, on a build machine whose build folder was empty
(the earlier results were gone), from the route inputs of commit e9970f9: the RTL, design file, flow configuration,
constraints and stage scripts of commit b6d4761 with the synthesis of commit 112d21c, which renames the flops of the
connection table's widened arrays to the RTL's rows. Every stage ran at 8 threads. The ECO stage ran with the
scripts of the commit that this record names in its section.

Beside the flow, the RTL-to-netlist check ran on run 17's synthesized netlist (``signoff run ... --only rtl``, with
a variant whose final database is the synthesis database), as a test of the rename before any layout of it.

Stage keys
----------

From this run on, the stages from routing to the views record a content key of their inputs beside their results
(scripts/stage_key.py): the files' contents, the settings passed on make's command line (thread counts, the
don't-use list, the core size), the versions of OpenROAD and Yosys, and the key of the stage before. A stage runs
only when its key or one of its result files is missing, so that a clean checkout whose build folder holds run 17's
results takes them, and a change of an input's content, not of its date, runs the stage again. Run 17's route key,
printed when the stage started::

    route: stage key 121a238d62d97edc40a966e5e028b0dcbe79b7bb5c4a09efe82620a32bfff5dd, running the stage

The key was computed again after the ECO scripts had changed (commit b398bf5), and was the same.

Synthesis to global routing
---------------------------

=====================================  ====================================================  ==========================
Stage                                  Run 17                                                Run 14
=====================================  ====================================================  ==========================
Synthesis                              90,016 cells in 12 min 30 s (748 s), 0.83 GB           90,016 (commit 112d21c's
                                                                                             synthesis); 90,228 in
                                                                                             run 11
Global placement                       17 min 27 s, 2.1 GB                                   -
Clock tree (project's scripts)         13 min 32 s, 2.4 GB; 4,939 hold buffers               4,857 hold buffers
Global routing                         402 tracks of overflow (M6 218, M4 118, M2 59, M5 4,  463 (M4 195, M6 181)
                                       M3 2, M7 1) after 1 h 25 min; the wide rule taken
                                       off 7 of the 28 upper clock nets (GRT-0273)
=====================================  ====================================================  ==========================

The tree step printed the plan's counts as in run 14::

    [INFO FLW-0402] clk_core: 2241 clock gates (from 570), 242 leaf buffers for 3732 ungated registers, 22 SRAM buffers
    [INFO FLW-0403] clk_core: 157 taps of up to 16 leaf drivers, each group at most 60.4 um wide
    [INFO FLW-0405] clk_core: trunk of 108.2 um from u_occ_core.u_clock_or with 1 buffers, 3 levels above the taps
    [INFO FLW-0402] clk_tx: 32 clock gates (from 16), 10 leaf buffers for 191 ungated registers, 0 SRAM buffers
    [INFO FLW-0403] clk_tx: 4 taps of up to 12 leaf drivers, each group at most 15.0 um wide
    [INFO FLW-0410] clk_core: 93 of 157 taps delayed by 108 buffers, latest tap 622.8 ps
    [INFO FLW-0326] 2542 leaf drivers, 1 to 20 registers each, diameter at most 32.0 um
    [INFO RSZ-0032] Inserted 4939 hold buffers.

Global routing took 1 h 25 min because the router took the wide rule off one upper clock net at a time: after each
round of ten overflow iterations it disabled one net's rule (GRT-0273) and started the round again, seven times.
Its final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              782006        402903           51.52%             2 /  0 / 59
    M3              854520        538976           63.07%             1 /  0 /  2
    M4             1100771        586907           53.32%             3 /  0 / 118
    M5             1091962        548164           50.20%             1 /  0 /  4
    M6              935802        339919           36.32%             3 /  0 / 218
    M7             1083288        175734           16.22%             1 /  0 /  1
    Total          5848349       2592603           44.33%            11 /  0 / 402

The congestion map (``runs/congestion_17.png``, ``scripts/congestion_map.py`` on the global-routing database and
its guides, 5.4 um bins; panels as in runs/10_slot_rams_east.rst: routing demand with overflowed gcells white, cell
density, pin density, modules) puts the overflow where run 14 had it. Of the map's 206 overflowed tracks, 109 lie in
the five bins at x 32.4 um, y 0 to 27 um, at the clk_tx region's east edge, where most cells are the send FIFO's,
and most of the rest in a column of the connection table at x 37.8 to 70 um, y 86 to 135 um. Of the cell area in
overflowed bins, 563 um2 is the connection table's and 98 um2 the send FIFO's. The map counts overflow per bin from
the guides, so its total differs from the router's 402.

.. image:: congestion_17.png

Repair on the global-routing parasitics (the project's global-routing stage) took setup from -170.8 to -25.1 ps,
TNS -0.17 ns (run 14: -40.2 ps, -0.26 ns), with 848 buffers in 496 nets; hold stood at -76.9 ps (run 14: -43.7),
which the stage does not repair::

    [INFO FLW-0370] before repair on global-routing parasitics:
    worst slack max -170.76
    worst slack min -76.94
    [INFO FLW-0371] after repair on global-routing parasitics:
    worst slack max -25.07
    worst slack min -76.93
    tns max -171.24

Detailed routing
----------------

Detailed routing converged to zero violations in the router's own iteration count, at its pinned 8 threads, in 2 h
9 min with a peak of 22.2 GB (run 14: one M4 short left after 1 h 44 min, 22.3 GB)::

    [INFO DRT-0199]   Number of violations = 64195.     (round 0, 34 min 15 s)
    [INFO DRT-0199]   Number of violations = 19532.     (round 1, 35 min 59 s)
    [INFO DRT-0199]   Number of violations = 18500.     (round 2, 29 min 4 s)
    [INFO DRT-0199]   Number of violations = 1102.
    [INFO DRT-0199]   Number of violations = 226.
    [INFO DRT-0199]   Number of violations = 59.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:23:24, elapsed time = 02:09:05, memory = 19310.14 (MB), peak = 22182.09 (MB)

The routed database before the ECO (``runs/routed_17.png``, without the supply nets):

.. image:: routed_17.png

The RTL-to-netlist check on the synthesized netlist
----------------------------------------------------

The check ran alone beside placement, the tree and global routing, in 5,610 s (93.5 min) at 22.4 GB, against 2 h 11
min on run 14's final netlist. It gave a result, with 4 of its 6 items passed (clocks, resets, macro inputs and
loops among them)::

    OPEN  rtl          4 of 6 items passed, 5610 s
            fail outputs: 3 of 43 outputs differ from the RTL: tx_loss_data[0], tx_loss_data[1], tx_loss_data[2]
            fail registers: 516 of 17288 registers' next states differ from the RTL: u_loss_fifo.storage[0][0], ...
            note: compared only with scan_en = 0, scan_mode = 0

On run 14's final netlist the same check found 4,367 of 6,578 registers different and 10,722 RTL registers without a
partner; the rename of commit 112d21c removed all of those. The 543 points that it did not prove (points.txt) are:

===========  =====================================================  ======
Kind         Registers                                              Points
===========  =====================================================  ======
differs      u_loss_fifo.storage[k][j]                              464
differs      u_tx_port.tx_loss_data[j], u_tx_port.loss_spare_q[j]   52
differs      outputs tx_loss_data[0] to [2]                         3
undecided    u_rtt_unit.write_word[j]                               15
undecided    u_conn_table.send_word[0][8] to [11]                   4
undecided    one register each in the ack unit, drain decision (2),  5
             send unit and register ring
===========  =====================================================  ======

The undecided points rest on the check's random runs, which the check's note says. The differing ones have one
cause. The three reserved bits of a loss request are zero (specification, Formats), so synthesis narrowed the loss
FIFO's 32-bit words to 29 bits and numbered the bits that it kept from 0: the flop named storage[0][0] has its D pin
on loss_data[3]::

    DFFHQNx1_ASAP7_75t_L \u_loss_fifo.storage[0][0]$_DFFE_PP_  (
      .CLK(_082450_),
      .D(\loss_data[3] ),

The check pairs registers by name, so it compared each storage flop with the RTL's bit three places lower, and the
tx port registers that the FIFO's read data loads, and the reserved outputs, followed. The FIFO was not widened, so
the rename of commit 112d21c left it alone.

The fix (commit b398bf5) is in the ECO stage, since synthesis is an input of the route, which was under way:
``flow/scripts/eco_rename.tcl`` names each storage flop from the write data bit that reaches its D pin through
buffers. All 16 rows' flops of one bit must share one data net, and every bit whose data net keeps the name
loss_data must give the same offset; 12 of the 29 data nets carry another name of the same signal (the flop of
loss_data[13] has its D pin on drain_wr_slot[4]). On run 17's tree database::

    [INFO FLW-0385] 464 flops renamed by an offset of 3 bits, from 17 of 29 bits whose data nets keep the name loss_data (the others' nets carry another name of the same signal)

``make eco-rename-bad`` moves one storage flop's D pin to another data bit and must see FLW-0388; on run 17's tree
database it did::

    eco-rename-bad: u_loss_fifo.storage\[2\]\[0\]$_DFFE_PP_ moved from net24179 to loss_data[20]
    [ERROR FLW-0388] the flops of bit 0 take different data nets: {loss_data\[20\]} {loss_data\[3\]}
    eco-rename-bad: the rename refused the broken database as expected

Whether the three reserved outputs then match is not known: after the rename the RTL's storage bits 0 to 2 have no
flop in the netlist, and how the check treats the RTL's registers without a partner that drive the outputs was not
read. The check has not run on a netlist with the rename.

The ECO stage's changes and their trials
-----------------------------------------

Commit 195f17f adds two splits to the ECO stage ahead of its repairs, and commit b398bf5 the rename above:

* Clock leaves: sign-off holds the registers' and macros' clock pins to 60 ps at TT, and run 14e had 96 pins over
  (137.6 ps at worst), on ICGx4 and buffer leaves of 8 to 20 registers over up to 32 um. Each leaf net (all loads a
  register's or macro's clock pin) with a sink over 62 ps at SS or FF gets copies of its driver, one for each 62 ps
  of its worst slew and four drivers at most, each at the centre of its group of sinks. On run 14e's database the
  TT slew of those pins was 1.03 to 1.33 times lower than at SS, which sets 62 ps against the bar's 60.
* Slow signal nets: a net of four or more loads with a load over 300 ps on the extracted wires gets a buffer at the
  centre of each group of loads (at most 16 pins and 30 um), since repair_design, which lacks the wires' estimate
  on a routed database (EST-0027), found 25 of the 263 slew violations there. The worst on run 14e, net36311, drives
  67 clock-gate SE pins over 39 x 28 um from one BUFx24, 436.9 ps at the farthest from 145.6 ps of wire delay.
* Setup is repaired to a margin of 30 ps, the gap between run 14e's ECO figure (-30.0 ps) and its extracted
  sign-off figure (-59.7 ps).

The splits were tried in an earlier session on copies of run 14's routed database (variant r14t), with the ECO's
repair session only, and no route:

=====  ===================================================  ========================================================
Trial  Setting                                              Outcome
=====  ===================================================  ========================================================
1      signal nets over 250 ps, 12 pins, 15 um               319 nets split with 1,687 buffers, most of them nets of
                                                             4 to 9 loads under the limit: the setting was raised
2      estimate_parasitics -placement before read_spef      repair_design stopped with EST-0104: removed
3      clock nets split at taps and levels too              169 clock nets split (171 copies), 51 signal nets split
                                                             (179 buffers); repair_design found 5 slew violations;
                                                             setup repair ended at -29.4 ps; 366 hold buffers on 358
                                                             endpoints; the incremental global route took the wide
                                                             rule off clk_core's root and level nets (GRT-0273).
                                                             Stopped: a copy above the leaves moves a whole balanced
                                                             branch, so only leaves are split
4      leaves only (the committed form)                     not finished: the session ended with the trial running
=====  ===================================================  ========================================================

The committed form has therefore not run to an end on any database before run 17's ECO stage.

Run 17's ECO stage
------------------

``make gds`` started the keyed ECO stage (commit b398bf5) on run 17's routed database at 11:52. Its repair session
ended after about 19 minutes with these lines::

    ECO figures before the ECO (ps)
      corner    setup WNS    setup TNS     hold WNS     hold TNS
      slow         -132.1     -15594.0        -32.6       -253.1
      fast          122.6          0.0        -51.8      -4998.7
      slew violations 220, capacitance violations 0
    [INFO FLW-0389] 151 clock nets with a sink slew over 62.0 ps split, 152 driver copies added
    [INFO FLW-0396] 49 nets with a load slew over 300.0 ps split, 173 buffers (BUFx6f_ASAP7_75t_L) added
    [INFO RSZ-0051] Resized 1674 instances: 147 up, 0 up match, 0 down, 1527 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 464 hold buffers.
    [INFO FLW-0391] 1081 cells and 2048 nets changed
    [INFO FLW-0398] wires of 97699 signal nets removed; guides kept
    ECO figures after the repairs, changed nets on pin loads (ps)
      slow          -13.7        -47.8          1.8          0.0
      fast          125.0          0.0          0.0          0.0
      slew violations 0, capacitance violations 0
    [INFO FLW-0385] 464 flops renamed by an offset of 3 bits, from 17 of 29 bits whose data nets keep the name loss_data

Routed run 17 read -132.1 ps at SS before the ECO, against run 14's -117.0 ps. The figures after the repairs take
the changed nets on pin loads alone. The ECO's route from the kept guides (12 threads) was running when this
record was written, and was ended with the session, so run 17 has no final database yet: its ECO key is not
recorded, and the next ``make gds`` runs the ECO stage again from the routed database, whose route key is recorded.
Each clock split took one copy for most leaves (152 copies on 151 nets); the 464 hold buffers against run 14e's 53
follow from run 17's routed hold (-51.8 ps at FF, 4,999 ps in all, against -42.3 ps and 348.5 ps on run 14) and from
the changed clock leaves, which are timed without wires here. None of these is a sign-off figure.
