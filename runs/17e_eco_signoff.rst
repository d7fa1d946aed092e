Run 17e: the ECO stage on run 17, its final database, views and sign-off checks
================================================================================

Run 17e is ``make gds FLOW_VARIANT=base`` on the main checkout at commit e7281e7, whose build folder held run 17's
routed database with its recorded route key. The route stage did not run again, and the keyed ECO stage (the scripts
of commit b398bf5) ran from the routed database, followed by fill, GDS, the hand-off views (``make views``) and their
read-back (``make views-check views-check-bad``). On the final database the RTL-to-netlist check then ran alone
beside the views (``signoff run ... --only rtl``), and the other checks of the sign-off command in one run of their
own at three jobs (``--only`` with every check but lock, rtl, mutants and record). This is not ``make signoff`` from a
clean checkout, so none of it is a sign-off figure.

::

    route: results of stage key 121a238d62d97edc40a966e5e028b0dcbe79b7bb5c4a09efe82620a32bfff5dd are in build/flow/results/asap7/pompano_rtx/base; the stage does not run
    eco: stage key 550f4c27fe86fc0b3464e6ab0ce10f01cd6db36d1734e7d548c2ea743e5118a4, running the stage

The ECO stage
-------------

The repair session gave the figures of run 17's record again (setup -132.1 to -13.7 ps on pin loads, 151 clock
leaves and 49 slow nets split, 464 hold buffers, the loss FIFO renamed at offset 3). The route of every signal net
from the kept guides converged to zero violations at its pinned 12 threads in 2 h 19 min, with a peak of 23.2 GB::

    [INFO DRT-0199]   Number of violations = 72465.     (round 0, 35 min)
    [INFO DRT-0199]   Number of violations = 24262.     (round 1, 31 min)
    [INFO DRT-0199]   Number of violations = 22379.
    ...
    [INFO DRT-0199]   Number of violations = 11.        (three rounds)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 21:18:45, elapsed time = 02:19:38, memory = 17968.98 (MB), peak = 23207.98 (MB)

Run 14e's route from guides took 1 h 35 min at 6 threads, so 12 threads did not shorten it. Fill and GDS took 5
minutes; the final database has 247,729 instances (139,436 of them fill) and 45,292 um2 of instance area with fill.

.. image:: routed_17e.png

Checks on the final database
----------------------------

==================================  ========================================================  ========================
Check                               Run 17e                                                   Run 14e
==================================  ========================================================  ========================
RTL-to-netlist (rtl)                7 of 8 items passed in 3,566 s (61 min wall, 23.5 GB).    2 h 11 min, 4,367
                                    Registers and outputs all match, and 5 of 53,419          registers differing
                                    points rest on 20,000 random cycles. The failing
                                    item is the pending row, now removed
Setup, func, SS                     -43.3 ps, u_send_unit.send_rd_conn[5] to                  -59.7 ps, same path
                                    u_conn_table.send_word[0][42]
Setup, func, TT and FF              +71.0 and +118.3 ps (tx outputs)                          met
Hold, func, SS / TT / FF            -19.1 / -30.2 / -40.3 ps, u_conn_table.acked and          +0.2 ps at FF
                                    next_seq into u_conn_table.acked[84]
Slew over 320 ps, func, SS          235 pins, 196 of them clock gates' SE and ENA pins,       141 pins
                                    worst _155584__part1/ENA 600.1 ps
Clock tree, SS, extracted           clk_core 448.9 / 116.6 ps, clk_tx 195.8 / 28.1,           424.4 / 93.8, 204.4 /
(insertion / skew)                  clk_ring 290.1 / 10.4, scan_clk 97.6 / 35.3               40.0, 291.0 / 9.8,
                                                                                              96.3 / 33.7
Views read-back                     result=PASS, 0 failures; the broken views fail with       passed (run 14e)
                                    10 failures
==================================  ========================================================  ========================

The timing figures are read from the sign-off command's reports for func mode (``timing/func/CORNER/setup.rpt``,
``hold.rpt``, ``max_slew.rpt``) while its run was still going, and the views' read-back gave the same worst slacks
on the written netlist and SPEF. Shift and capture had not been timed when this record was written.

The rename of the loss FIFO's storage flops in the ECO stage (commit b398bf5) removed every difference that the check
found on run 17's synthesized netlist, the reserved outputs tx_loss_data[0] to [2] included::

    FAIL  rtl          7 of 8 items passed, 3566 s
            fail pending/*: nothing fails under the pending row pompano_rtx:rtl: remove the row
            note: compared only with scan_en = 0, scan_mode = 0
            note: not a full proof: 5 of 53419 compare points rest on 20000 random cycles (u_rtt_unit.write_word[10], u_rtt_unit.write_word[11], u_rtt_unit.write_word[12] and 2 more)

Diagnosis
---------

Slew. Of the 235 pins over the limit at SS, 196 are clock gates' ENA and SE pins, and 23 of those are on gates
that the ECO copied to split their clock leaves (``_eco_copy`` in their names). A copy takes the gate's ENA and SE
nets with it, so each split adds loads to those nets after the slow-net split has been decided on the extracted wires
of the uncopied design. The scan-enable pins stood at up to 437 ps on run 14e and now reach 523 ps, and the worst
enable pin reaches 600 ps. The enable nets were not traced further here. The next ECO should split the enable and
scan-enable nets of the gates that it copies in the same session, after the clock split, by their pin positions,
since those nets have no extracted wires yet.

Hold. The five worst hold paths at each corner end in one connection-table row (acked[84]) and start in rows 16, 75
and 80. clk_core's skew grew from 93.8 to 116.6 ps, and the ECO's hold repair was judged with the changed clock
leaves on pin loads, so the routed leaves arrive later than repair assumed. The clock split and the hold repair
need the split leaves' wires estimated, or a second repair round after the route.

Setup. The send read path is the one of run 14e, 16 ps better. The ECO stage stops at its 30 ps margin with
-13.7 ps on pin loads, and the extracted route adds about 30 ps.

Clock tree. The same tree scripts on run 17's placement gave clk_core 24.5 ps more insertion and 22.8 ps more skew
than on run 14's, with the latest leaf in the connection table's rto rows. The tree plan's clk_core bar is still
missed (clocking document, Clock-tree plan).

What was not run
----------------

The other checks' run (three jobs) had passed size, design, structure, lvs (7 of 7), coverage, grid, bench (17 of
17, with the new drain and collisions checks), placement, gate-level simulation (22 of 22 items, the bench on the
synthesized and the final netlist, 5,708 s), crossings (17 of 17), macros (15 of 15) and drc (3 of 3, the deck on 107
of the die's 532 windows, 7,391 s) when this record was written, and was still running equivalence, power and the
shift and capture timing. It was ended with the session.

The OCC pulse simulation (``make occ-pulse-netlist occ-pulse-sdf``) passed on run 17e's final netlist in zero delay
and with SS delays from its SPEF (clk_core pulses 584 ps high and 527 ps low, clk_tx 509 and 491 ps, in 1,842 s)::

    OCC PULSE PASS: 6_final.v from 6_final.odb at ss, capture windows with two PLL pulses: clk_core 3, clk_tx 3, with two scan_clk pulses: clk_ring 3; clk_core 279 pulses (0 cut), clk_tx 306 pulses (0 cut), clk_ring 63 pulses (0 cut), 1842 s

Its FF run was still going and was ended with the session. The mutant check was not
run again (it needs about 43 GB). None of this is ``make signoff`` from a clean checkout.
