make signoff from a clean checkout
==================================

This run is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=5`` on a clean clone of commit d6e3e89 with an empty build
folder: synthesis, floorplan, placement, the clock tree, global routing with repair, one round of detailed routing,
fill, GDS and the hand-off views, then ``signoff run signoff/pompano_rtx.toml`` in every mode at SS, TT and FF, then
the project's own checks (``make -k own-checks``) on the final database. It started at 18:47 and the sign-off command
ended 2 hours 57 minutes later; the own checks followed. Timing before routing was read with the flow's constraints
read again after the tree, at the slow corner.

The clone stood outside the project's usual parent folder, so the sign-off command's lock check had no lock to compare
and said N/A; run alone in the working copy, whose locked files equal those of d6e3e89, the lock check passed.

What changed since run 07
-------------------------

* Global-routing layer adjustments of 0.35, 0.5, 0.15, 0.2, 0.15 and 0.1 on M2 to M7 in place of a flat 0.25
  (``pre_global_route.tcl``). Routed again from run 07's tree database, three settings compared as follows; the third
  was taken:

  =====================================  =========  =========  =========  =========  ==========
  M2 / M3 / M4 / M5 / M6 / M7            Overflow   M2 demand  M3 demand  M7 demand  Route time
  =====================================  =========  =========  =========  =========  ==========
  0.25 flat (run 07)                     993        508k       705k       92k        14 min
  0.55 / 0.45 / 0.25 / 0.25 / 0.25 / 0.15  6,250    301k       512k       225k       17 min
  0.4 / 0.4 / 0.2 / 0.2 / 0.2 / 0.15     1,419      386k       539k       176k       9 min
  0.35 / 0.5 / 0.15 / 0.2 / 0.15 / 0.1   962        399k       466k       204k       6.5 min
  =====================================  =========  =========  =========  =========  ==========

  The first trial took the horizontal room away: M4 and M6 overflowed over the north centre.
* One SLVT BUFx12 at clk_core and at clk_tx, beside the pin, drives the OCC and its control flops
  (``clock_port_buffers.tcl``).
* Chains that hold tx port flops run east to west and end on them (``scan_stitch.tcl``), so that no port flop, clocked
  ahead of the balanced clk_tx tree, shifts into a tree flop.

Flow
----

=====================================  =====================================================================
Stage                                  Result
=====================================  =====================================================================
Synthesis (8 min)                      89,851 cells, 25,455 um2 with the macros, as run 07
Placement (14 min)                     48 chains stitched (15,904 clk_core, 831 clk_tx, 173 clk_ring flops)
Clock tree and repair (30 min)         port buffers placed at (137.47, 2.16) and (2.16, 12.48); hold repair
                                       found 9,563 failing endpoints and stopped at its 5% limit with 5,103
                                       buffers
Global routing (12 min) and repair     582 tracks of overflow (run 07: 993), M4 255 and M6 285; M2 and M3 at
(29 min)                               49% and 56%, M7 at 17%. Setup -169.5 ps and -28.4 ns before repair,
                                       -101.5 ps and -8.9 ns after it; hold -220.2 ps
Detailed routing, first round          61,108 violations (run 07: 81,387) in 18 minutes at 14 threads (run 07:
                                       30 to 32), peak 40.5 GB
Fill, GDS, views                       6 minutes; the slow and fast timing views each in a session of its own
=====================================  =====================================================================

.. image:: routed_08.png

The picture (``make picture`` on ``6_final.odb``) shows the routed database without the supply nets. M7 (vertical)
now carries more of the long wires than in run 07, as the layer adjustments intended.

Sign-off
--------

The verdict is SIGNOFF FAIL: 19 checks passed; routing, drc, slack, clocks, electrical and record failed; rtl, ir
and lvs were open (their items all stood in signoff/pending). Figures against run 07, whose sign-off ran as groups:

==============================  ==============================================  ==============================
Figure                          Run 08                                          Run 07
==============================  ==============================================  ==============================
Setup, func SS                  -221.4 ps, 576 endpoints, -24.23 ns             -203.6 ps, 985, -42.66 ns
Setup, func TT and FF           met (+67.4 and +117.2 ps)                       -17.4 ps at TT
Output setup, func SS           -24.8 ps, 15 of 88 outputs                      -12.9 ps, 10
Hold, func SS / TT / FF         -134.6 / -123.0 / -117.8 ps                     -153.0 / -130.4 / -122.4 ps
Hold, shift SS / TT / FF        -232.0 / -190.2 / -171.3 ps                     -185.0 / -151.8 / -136.6 ps
Output hold, shift SS           -110.0 ps, 34 outputs                           -118.9 ps, 31
Clocks                          tree passes; clock-pin slew over 60 ps at 709   tree fails (OCC control flops
                                pins at TT, worst 310.7 ps                      on the pins); 700 pins, 146.3
Electrical                      port buffers pass; slew over at 827 pins (SS),  port buffers fail; 877 pins,
                                worst 586.7 ps; one pin over capacitance        427.5 ps
                                (24.1 fF against 23.04)
Routing check                   45,746 violations, 8,317 shorts                 64,921, 12,465
DRC (kit deck, 107 windows)     3,651 markers under 20 rules                    2,776 under 20 rules
LVS                             2,511 shorts                                    3,184
IR drop, VDD / VSS              5.75% / 5.30% (estimates)                       5.79% / 5.26%
Power (workload)                142.6 mW, 123.0 of it in the macros             142.9 mW
Wire length                     1,441,085 um                                    1,510,947 um
Cell area, utilization          15,249 um2, 59.1%                               15,375 um2, 59.3%
==============================  ==============================================  ==============================

The func-mode hold misses of run 07 (send_tail_q into the send FIFO's scan-in pins) are gone with the new chain
order. The worst hold path in func is now a scan-in pin in the connection table whose capturing flop hangs on a
clock leaf wire detoured by the unfinished routing (103 ps of wire at 0.31 ns slew; the clock slew item names a pin
of the same leaf). The shift-mode misses are the ring-to-core registers of the register ring, whose core side gets
scan_clk about 320 ps later through OCC A and the clk_core tree. The worst setup path runs from the drain decision's
head location through four levels of buffers on a select with 9 to 15 loads each.

The DRC markers cluster on M4 to M6 west of the slot-table pair (x 108 to 117 um, y 77 to 95 um), where the
global-routing overflow on M4 and M6 stands. The 74 V6 spacing markers lie at routed vias; none is on the grid's M7
straps, whose M6 to M7 via arrays already have a 0.08 um cut pitch (48 nm between cuts against 45).

The RTL-to-netlist check gave no result in the full run: its Yosys session was killed for memory (exit -9) while the
other checks ran beside it. Its fallback reader then stopped on a construct of the RTL (async_fifo.sv, line 25) that
the plain Verilog reader does not take. Run alone afterwards (``--only rtl``, its own output folder), it was first
killed for memory after 17 minutes (23 GB) when the CI's mutant proofs (24 GB) started beside it. The second try,
with nothing beside it, read the RTL, built its simulator, ran ABC on the points left after 66 minutes, and was
stopped unfinished after 95 minutes at 22 GB so that this record could land. The mutants check also lost its equivalence proofs of survivors to memory and
passed without them (28 of 30 and 16 of 20 caught). The record check failed because runs/signoff.csv still holds run
07's figures: hold slack and wire length moved by more than 2%, and six bench figures were never written there.

Own checks
----------

``make -k own-checks`` on the final database, inside the same ``make signoff``:

=================================  ============================================================================
Check                              Result
=================================  ============================================================================
Unit benches and latency           passed; acknowledgment port register to RTT macro write in 9 cycles
Scan shift simulation              48 of 48 chains shift (44 clk_core of 361 to 362 flops, 3 clk_tx of 277,
                                   1 clk_ring of 173; 16,908 flops); the broken case fails on its chain
Reset simulation (four-state)      no control output unknown in 6,250 samples; the broken case fails
OCC pulse simulation               two pulses per capture window in every domain, none cut; the broken cases
                                   fail
SLVT share                         8.94% of 244,699 cells (10.53% of logic cells); the broken case (29.0%)
                                   fails
Scan chains                        48 chains, at most 362 flops, one domain each, 23 OCC control flops outside;
                                   the broken case fails on all seven findings
Floorplan                          passed; the broken case fails on all four rules
Clock tree (extracted, SS)         fails: insertion 692.9 / 397.7 / 329.6 / 641.1 ps and skew 197.2 / 281.4 /
                                   15.4 / 62.2 ps for clk_core / clk_tx / clk_ring / scan_clk; the broken case
                                   now fails with its finding (eight clk_tx flops behind 32 buffers, the latest
                                   pins at 788.7 ps)
=================================  ============================================================================

The make ended with exit status 2: the sign-off command failed, and so did the clock-tree check.

Clock-gate sizing, a trial after the run's commit
-------------------------------------------------

The expanded clock path of run 07's latest clk_core pin showed why its tree is deep: an ICGx1 clock gate, held where
placement put it, drove the wire to its gated tree's root alone (29.4 fF, 382 ps of slew, 131 ps), and the tree builder
balanced the ungated registers to such gates with seven delay buffers (about 150 ps). Commit ab71836 sizes the 598
ICGx1 gates to ICGx4 SLVT before the tree. Its tree stage was run on run 07's placed database beside run 08 (variant
icg, 2 threads) and read at SS with placement parasitics:

==================================  ======================  ======================
Figure                              Run 07's tree           Gates sized
==================================  ======================  ======================
clk_core insertion / skew           631.1 / 178.0 ps        588.2 / 177.9 ps
clk_tx insertion / skew             405.1 / 301.2 ps        380.1 / 258.5 ps
Setup WNS / TNS after repair        -18.9 ps / -43.5 ps     -7.4 ps / -15.9 ps
Hold WNS / TNS after repair         -206.7 ps / -29.6 ns    -129.0 ps / -21.1 ns
Hold buffers (5% limit)             5,136                   5,132
==================================  ======================  ======================

The trial includes the clock port buffers, which add about 21 ps to every clk_core and clk_tx pin. clk_core's latest
pin remains an RTT bank's clock pin, hung on a register leaf 31.7 um away. A run of the flow of ab71836 (variant r09)
reached global routing in this session: 619 tracks of overflow, setup -108.2 ps and TNS -15.4 ns before repair
(run 08: -169.5 ps, -28.4 ns), hold -178.3 ps (run 08: -220.2 ps).

What is open
------------

* Detailed routing stops after its first round. The layer adjustments cut its violations by a quarter and its time by
  40%, but 61,108 remain, and DRC is worse west of the slot-table pair. The next pass starts from run 09's tree, which
  sizes the clock gates (commit ab71836), and lets detailed routing run further rounds.
* Setup misses by 221.4 ps at SS and hold by 232.0 ps in shift; the hold repair stops at its 5% buffer limit.
* The clock trees' insertion and skew, IR drop, slew and the RTL-to-netlist check, as listed in signoff/pending.
