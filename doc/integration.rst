Pompano-RTX integration notes
=============================

Pompano-RTX is one flat ASAP7 block, ``pompano_rtx``, with 22 SRAM macros and its own clock controllers. It takes send
events from the transmit scheduler on its west edge, acknowledgments from the receive pipeline on its north edge, and
the register ring, scan and the core clock on its south edge. You place it in the chip as a hard block with its own
power grid up to M9. What the block does at its ports is given in the Pompano-RTX interface document.

Every figure here comes from run 14e, the current routed database (``build/flow/results/asap7/pompano_rtx/r14e``):
run 14, built from the flow of commit c1f002f, with the ECO stage of commit 2858dcc run on its routed database, and
judged by the sign-off command with the constraints of this document's commit, unless another run is named. The block is not signed off. The figures that miss their limits are given as they stand, and they are
collected in the last section. Figures that rest on the SRAMs' typical-only views are marked as estimates.

Outline and layers
------------------

==========================  ===============================================================
Item                        Value
==========================  ===============================================================
Die (outline)               274.104 x 184.14 um, 50,474 um2
Core                        269.784 x 179.82 um, 2.16 um in from every edge of the die
Standard cells, macros      101,364 placed cells, 15,780 um2 of cells, 22 macros of 13,202 um2
Signal routing              M2 to M7 (M1 only inside the cells)
Power                       M1 and M2 rails, straps on M5, M6 and M7, and on M8 and M9
Supply pins                 VDD and VSS, upright M9 straps over the whole core
==========================  ===============================================================

The cell and area figures come from the sign-off command's figures on run 14e. The pin tables assume that you
place the block unrotated (R0). The tx ports leave 650 ps of each cycle outside the block, and the scheduler's own
logic takes most of it, so place the scheduler against the west edge beside the tx pins.

Signals of the block use M1 to M7, and M8 and M9 carry its power straps only. The abstract written by the flow
obstructs M1 to M9 over the block apart from the pins (seen in run 08's abstract). You must therefore route no
chip signal over the block, and reach it only at its edge pins and its M9 supply pins. The block needs no halo of its
own outside the outline, because the 2.16 um between the die and the core holds none of its cells. Inside the block the
SRAMs keep a halo of 2.16 um by 1.08 um, which you do not need to repeat.

Pins
----

The tables below were printed by ``scripts/pin_table.py`` from run 14e's final database::

    openroad -no_init -no_splash -exit -python scripts/pin_table.py \
      build/flow/results/asap7/pompano_rtx/r14e/6_final.odb

Positions are pin centres along the edge, measured from the die's lower left corner. A bus is given as the range of
its bits. The west edge carries its pins on M4, and the north and south edges on M5. The meaning of every port is given
in the Pompano-RTX interface document, section Ports.

Transmit interface
~~~~~~~~~~~~~~~~~~

=============  ===  =====  ====  =====  =================
Pin            Dir  Width  Side  Layer  Position (um)
=============  ===  =====  ====  =====  =================
tx_send_valid  in   1      west  M4     y 10.764
tx_send_data   in   40     west  M4     y 4.140 to 10.476
tx_send_ready  out  1      west  M4     y 7.980
tx_loss_valid  out  1      west  M4     y 7.116
tx_loss_data   out  32     west  M4     y 3.756 to 10.956
tx_loss_ready  in   1      west  M4     y 10.188
=============  ===  =====  ====  =====  =================

Acknowledgment interface
~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===  =====  =====  =====  ==================
Pin        Dir  Width  Side   Layer  Position (um)
=========  ===  =====  =====  =====  ==================
ack_valid  in   1      north  M5     x 70.092
ack_data   in   64     north  M5     x 68.364 to 74.508
=========  ===  =====  =====  =====  ==================

Register ring
~~~~~~~~~~~~~

==============  ===  =====  =====  =====  ====================
Pin             Dir  Width  Side   Layer  Position (um)
==============  ===  =====  =====  =====  ====================
ring_in_valid   in   1      south  M5     x 134.316
ring_in_data    in   8      south  M5     x 133.260 to 134.988
ring_out_valid  out  1      south  M5     x 133.452
ring_out_data   out  8      south  M5     x 133.548 to 134.220
==============  ===  =====  =====  =====  ====================

Scan ports
~~~~~~~~~~

=========  ===  =====  =====  =====  ==================
Pin        Dir  Width  Side   Layer  Position (um)
=========  ===  =====  =====  =====  ==================
scan_mode  in   1      south  M5     x 7.884
scan_en    in   1      south  M5     x 6.636
scan_in    in   48     south  M5     x 6.540 to 260.172
scan_out   out  48     south  M5     x 5.004 to 259.788
=========  ===  =====  =====  =====  ==================

Clocks and resets
~~~~~~~~~~~~~~~~~

==========  ===  =====  =====  =====  =============
Pin         Dir  Width  Side   Layer  Position (um)
==========  ===  =====  =====  =====  =============
clk_core    in   1      south  M5     x 136.620
clk_tx      in   1      west   M4     y 12.492
clk_ring    in   1      south  M5     x 11.436
scan_clk    in   1      south  M5     x 9.036
rst_core_n  in   1      south  M5     x 39.180
rst_tx_n    in   1      west   M4     y 3.660
rst_ring_n  in   1      south  M5     x 133.356
==========  ===  =====  =====  =====  =============

Supplies
~~~~~~~~

===  =====  ======  ==========  ==========  ==================  ================
Net  Layer  Shapes  Width (um)  Pitch (um)  Strap centres (um)  Span (um)
===  =====  ======  ==========  ==========  ==================  ================
VDD  M9     25      1.60        10.8        x 10.76 to 269.96   y 2.15 to 181.99
VSS  M9     25      1.60        10.8        x 7.56 to 266.76    y 2.15 to 181.99
===  =====  ======  ==========  ==========  ==================  ================

Port budgets
------------

The block was closed against the budgets below, which the mode constraints in ``flow/constraints`` set. Each input and
output delay is the part of the clock cycle that lies outside the block, your logic and wire included. The tx ports are
counted from the clk_tx edge at the block's pin, because the scheduler's registers are clocked from the same point. The
other ports are counted from the mean arrival of their clock at the block's registers, so your launching and
capturing registers must be clocked at that arrival, or the difference comes out of your part.

==================================  ========  =========  ====================================  ==========  ==========
Ports                               Modes     Clock      Counted from                          In max/min  Out max/min
==================================  ========  =========  ====================================  ==========  ==========
tx_send_valid, tx_send_data,        func,     clk_tx     clk_tx pin                            650/100 ps  650/100 ps
tx_loss_ready, tx_send_ready,       capture
tx_loss_valid, tx_loss_data
ack_valid, ack_data                 func,     clk_core   mean clk_core arrival at registers    500/100 ps  -
                                    capture
ring_in_*, ring_out_*               func      clk_ring   mean clk_ring arrival at registers    4/0.1 ns    4/0.1 ns
ring_in_*, ring_out_*               capture   scan_clk   mean scan_clk arrival at registers    4/0.1 ns    4/0.1 ns
every data port, scan_in,           shift     scan_clk   mean scan_clk arrival at registers    4/0.1 ns    4/0.1 ns
scan_out
scan_en                             shift     scan_clk   mean scan_clk arrival at registers,   4/0.1 ns    -
                                                         falling edge
scan_in, scan_out                   func,     scan_clk   scan_clk pin, 1 ns bound, no hold     0 ns        0 ns
                                    capture
rst_core_n, rst_tx_n, rst_ring_n    all       own        1 ns bound to the synchronizer, no    0 ns        -
                                                         hold check
==================================  ========  =========  ====================================  ==========  ==========

Every input was timed with a BUFx4_ASAP7_75t_R driving it, clocks included, and every port with 10 fF of load. The
setup uncertainty is 33 ps (30 ps on clk_tx in func and capture) and the hold uncertainty 8 ps. scan_mode is held by
case analysis in every mode, so it has no budget. scan_in and scan_out carry no data outside shift, and the tester
samples them only there.

The mean arrivals that the references stand for are given below (sign-off command, run 14e, func mode, extracted
parasitics). The tx figure is not a reference, but it shows how late the tx port flops are clocked.

==================================  ========  ========  ========
Mean clock arrival at registers     SS        TT        FF
==================================  ========  ========  ========
clk_core (ack port registers)       334.4 ps  261.0 ps  222.4 ps
clk_tx (tx port registers)          172.8 ps  127.4 ps  103.7 ps
clk_ring (ring port registers)      265.2 ps  208.1 ps  177.4 ps
scan_clk in shift                   371.8 ps  294.1 ps  252.9 ps
scan_clk in capture (ring)          274.2 ps  216.5 ps  184.8 ps
==================================  ========  ========  ========

Note that the tx outputs do not meet their budget in run 14e. Setup at SS misses by 34.1 ps at 4 of the 88 tx
output endpoints (worst ``tx_loss_data[30]``) in func and capture. Of the 320 ps that the cycle leaves inside the block
(1,000 - 650 - 30 ps), the register and output buffer take about 157 ps, so the launch clock may take about 163 ps,
and the port flops are clocked about 173 ps after the pin edge on average (Pompano-RTX design review, row R3). In
shift, 3 tx outputs miss hold against the 100 ps minimum at SS, worst tx_loss_data[15] by 3.9 ps, and 1 by 0.4 ps at
TT; hold is met at FF. Until this is closed you must give the scheduler's capture of the tx outputs 35 ps less than
its 650 ps at SS.

The skew among the port registers of each domain is within the sign-off limit in run 14e (20.1 ps on clk_core,
20.4 ps on clk_tx and 2.3 ps on clk_ring at SS).

Clocks
------

The block has three functional clocks and the tester clock. clk_core and clk_tx each enter through an on-chip clock
controller (OCC A, ``u_occ_core``, and OCC B, ``u_occ_tx``). clk_ring enters through a static mux that selects scan_clk
in both test modes. The clocking document describes the controllers in detail (Clocking and resets, section On-chip
clock controller).

========  =========  =========  ===============  =====================================================
Pin       Period     Source     Controller       Clock at the registers
========  =========  =========  ===============  =====================================================
clk_core  1,111 ps   core PLL   OCC A            func: clk_core. shift: scan_clk. capture: two pulses
clk_tx    1,000 ps   tx PLL     OCC B            func: clk_tx. shift: scan_clk. capture: two pulses
clk_ring  10 ns      chip       ring clock mux   func: clk_ring. shift and capture: scan_clk
scan_clk  10 ns      tester     none             every register in shift, clk_ring registers in capture
========  =========  =========  ===============  =====================================================

The three functional clocks are asynchronous to one another. Every crossing between them goes through a synchronizer
or a Gray-pointer FIFO inside the block, so you need no phase relation between the PLLs.

What each PLL must give
~~~~~~~~~~~~~~~~~~~~~~~

Each PLL must run at its functional period whenever the block is in use, in the test modes too. An OCC needs neither
a reset nor a scan_clk edge to start. With scan_mode and scan_en at 0 its output passes every PLL pulse from the
fourth rising edge on, and before that it carries whole pulses or none. The PLL must be running whenever scan_mode
changes, because the select between the PLL and scan_clk is synchronized in both clocks. In capture, the OCC takes
exactly two pulses from the running PLL, so the PLL must hold its functional frequency throughout the pattern.

What the tester must give
~~~~~~~~~~~~~~~~~~~~~~~~~

scan_clk has a period of 10 ns. Shift may run slower, but the two capture pulses must stay 10 ns apart, because they
clock the clk_ring domain at its functional rate. The tester must keep to these rules, which the OCC pulse simulation
was run against (Clocking and resets, sections Test entry and exit, and Shift and capture):

#. Change scan_mode only while scan_clk is low, with both PLLs running. Stop clk_ring or hold it low while scan_mode
   changes, or the clk_ring domain sees one shortened pulse.
#. Before raising scan_mode, give at least three scan_clk pulses with scan_mode at 0.
#. After raising scan_mode, give at least four scan_clk pulses before the first shift pulse that counts, because the
   first two or three do not reach the registers.
#. Give scan_clk a high time of 3 ns in each period, and change scan_en only while scan_clk is low, from 0.1 to 4 ns
   after its falling edge (Port budgets). The last 3 ns of the low phase are for the scan-enable tree inside the
   block.

When scan_mode falls, the scan path closes at once, and the PLL clock returns from the fourth PLL edge.

Capture protocol
~~~~~~~~~~~~~~~~

The trigger is the first rising edge of scan_clk after scan_en falls. It is taken once per scan_en low into an
unscanned flop, synchronized by two PLL flops, and opens the PLL gate for exactly two PLL cycles. The fifth and sixth
PLL rising edges after the trigger then reach the registers as two full pulses. At 900 MHz the second pulse ends within
7.3 ns of the trigger, or 8.4 ns if the first synchronizer stage misses an edge. The tester gives two scan_clk pulses
10 ns apart. The first is the trigger for clk_core and clk_tx, and both pulses clock the clk_ring domain, whose
functional rate equals the tester rate. scan_en rises again after the second pulse, while scan_clk is low.

Clock-tree figures
~~~~~~~~~~~~~~~~~~

The requirements allow 350 ps of insertion delay, OCC included, and 80 ps of skew in each domain. ``make
check-clock-tree`` measures func, shift and capture, each with its own constraints, and judges every tree by the clock
that the mode gives it. In shift that is scan_clk on all three trees, through the OCCs and the ring clock mux. On run
14e's final database (extracted parasitics, SS) the check ran in func only, where scan_clk reaches just the OCCs'
scan-side flops, and read:

=========  ==============  ==============  ==========  ===========
Mode       Domain          Insertion       Skew        Limits met
=========  ==============  ==============  ==========  ===========
func       clk_core        424.4 ps        93.8 ps     no
func       clk_tx          204.4 ps        40.0 ps     yes
func       clk_ring        291.0 ps        9.8 ps      yes
func       scan_clk        96.3 ps         33.7 ps     yes
=========  ==============  ==============  ==========  ===========

Run 14e was not measured in shift or capture.

clk_core misses its insertion limit by 74.4 ps and its skew limit by 13.8 ps. If you balance a chip tree to the block,
take the mean arrivals in the port budget section, not the limit. Clock-pin slew at TT is over its 60 ps limit at
96 of 17,205 clock pins in run 14e, worst 137.6 ps at ``u_conn_table.in_wheel[1][288]``.

Resets
------

The three reset pins are active low and asynchronous at the pin. Each is synchronized by two flops in every domain
that it clears and is then used synchronously. Because the block's scan flops have no asynchronous reset, assertion as
well as release takes two rising edges of the domain's clock. You must therefore hold a reset low for at least three
cycles of its clock with that clock running. A reset pin may change at any phase of the clock, because only the first
synchronizer stage samples it.

===========  =====================  ===========================================================================
Reset        Synchronized in        What it does alone
===========  =====================  ===========================================================================
rst_core_n   clk_core, clk_tx       Clears every connection, the wheel, the RTT state, the registers and
                                    counters, and both halves of both FIFOs. Send events not yet timestamped
                                    and loss requests not yet offered are lost. tx_send_ready and tx_loss_valid
                                    stay low until the core is ready again, and each connection is learned
                                    again from its next send event.
rst_tx_n     clk_tx, clk_core       Clears the tx port stages and both halves of both FIFOs, so send events not
                                    yet timestamped and loss requests not yet taken are lost. Connection state
                                    is kept. Every outstanding packet that is not acknowledged and not in the
                                    wheel is timed again and reported again as a loss request, so a packet can
                                    be reported twice.
rst_ring_n   clk_ring               Clears the ring node only. A response frame being sent is cut off, and the
                                    registers keep their values.
===========  =====================  ===========================================================================

No port accepts or offers a transfer while the logic behind it is in reset. In the first cycle after a reset ends the
ports of that domain still refuse transfers, until the synchronized state allows them. After a core reset the block
initializes its memories, and acknowledgments that arrive before the core is ready (STATUS bit 0, set at most 300
core cycles after the reset ends) are dropped and counted in ACK_DROP_COUNT. The Pompano-RTX interface document,
section Resets, gives the exact behaviour.

Scan
----

Scan is full. Every flop outside the two OCCs is a scan flop on one of 48 chains, stitched by location within one clock
domain each. The 23 OCC control flops are not scanned. ``scripts/check_scan_chains.py`` traced the chains of run 14e's
final database from each scan_in port to its scan_out port and passed (17,182 scan flops, all on chains):

=================  ========  ======  ==========  ==================================================
Ports              Domain    Chains  Flops       Flops per chain
=================  ========  ======  ==========  ==================================================
scan_in/out 0-43   clk_core  44      16,178      367 on chains 0, 2, 5, 8, 11, 13, 16, 22, 24, 27, 30,
                                                 33, 35 and 38, 368 on the other 30
scan_in/out 44-46  clk_tx    3       831         277
scan_in/out 47     clk_ring  1       173         173
=================  ========  ======  ==========  ==================================================

The longest chain has 368 flops, so a pattern needs 368 shift pulses, 3.68 us at 100 MHz. The scan flops have only
an inverted output (QN), and every flop inverts the chain once. On the 18 chains with an odd number of flops, scan_out
therefore shows the complement of what was shifted in. Your pattern generator must take the inversions from the
netlist. Outside shift each scan_out port follows its chain's last flop, so you must ignore it in func and capture.

A pattern runs in this order:

#. Enter test once: scan_mode rises as given under Clocks, and stays 1 for every pattern.
#. Shift: scan_en is 1 and scan_clk gives 368 pulses. scan_in is sampled and scan_out is valid as the shift budgets
   give.
#. With scan_clk low, scan_en falls.
#. Capture: two scan_clk pulses 10 ns apart. The first is the trigger, and clk_core and clk_tx each get two PLL pulses
   between them.
#. With scan_clk low, scan_en rises, and the next shift unloads the captured state while loading the next pattern.

==========  =========  =======  ===========================  ====================  ==========================
Mode        scan_mode  scan_en  scan_clk                     PLL clocks            Reset pins
==========  =========  =======  ===========================  ====================  ==========================
func        0          0        idle or running              running               as the chip needs
shift       1          1        shift pulses, 10 ns or more  running               high
capture     1          0        two pulses, 10 ns apart      running               high
==========  =========  =======  ===========================  ====================  ==========================

The reset synchronizers have no test bypass and their flops are on the chains. Hold the reset pins high in both test
modes, so that the first synchronizer stages capture an inactive reset, and load the reset state of a pattern by scan.
clk_ring does not reach the registers in the test modes.

Power
-----

The block is fed through its M9 straps (see Supplies under Pins). Its own grid runs M1 and M2 rails to straps on M5
and M6 at 5.4 um, on M7 at 10.8 um, and on M8 and M9 at 10.8 um, 1.6 um wide, with VDD and VSS 3.2 um apart in each
pair. Over each SRAM a macro grid crosses its M4 supply pins with M5 straps.

The static IR drop was analysed with feed points where the chip's bumps would be. ``scripts/bump_sources.py`` builds
them from the floorplan database: a 6 by 4 array of bumps at 40 um pitch, centred on the die, VDD and VSS alternating,
12 bumps a rail. Each bump is moved in x onto the nearest M9 strap of its rail, and has three feed points under its
16 um pad, so each rail has 36 points. They stand in the power sources of the sign-off configuration
(``signoff/pompano_rtx.toml``). If your chip feeds the block through a grid of its own rather than bumps on these
straps, the drop of that grid adds to the block's, and you must share out the 3% limit between the two levels.

The power and IR figures of run 14e could not be obtained. The sign-off command's power and ir checks on run 14e's
database stopped on the locked limits' macro powers of 0.0 mW (``power.macro_mw: fakeregfile_128x64 must be a macro
of the layout, with a power above zero``), as they did on the databases of runs 08, 11 and 14. The figures
below come from ``signoff run --only power,ir`` with those two entries left out (the configuration of ``make
ir-standin``) on run 08's final database, once with run 08's grid and once with the grid rebuilt as runs 11 to 14e have it (the grid
script is unchanged since commit 5b0a5e6)
(Static IR drop and the M8/M9 feed, in the run records). They are estimates, because the SRAMs' power comes from their
typical-only views, raised where needed to the requirements' figures for IR analysis (3 mW per 256x64 or 128x64 macro,
2 mW per 256x32 macro).

===================  ===========================  ===========================  =======
Static IR drop       Run 08 database and grid     Run 08 database, grid of     Limit
                                                  runs 11 to 14e
===================  ===========================  ===========================  =======
VDD                  3.53% (24.7 mV)              2.30% (16.1 mV)              3%
VSS                  3.40% (23.8 mV)              2.14% (15.0 mV)              3%
Worst node           slot RAM 1, centre           slot RAM 1, centre           -
===================  ===========================  ===========================  =======

The workload run, the top-level bench's sustained traffic (``test=workload``) at 900 MHz, gave 88.6 mW on run 08's
database with the same macro powers, also an estimate. The Pompano-RTX specification gives no power budget for the
chip, so the share of it that the block takes cannot be stated.

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/views`` from the final database of the flow variant that you
name (``FLOW_VARIANT``). Each timing model is written in a session of its own corner, so that no corner's delays mix.

=============================  ============================================================================
View                           Use
=============================  ============================================================================
LEF                            The abstract: outline, signal pins, M9 supply pins and the obstructions on
                               M1 to M9. Use it for floorplanning and routing of the chip.
DEF                            The placed and routed block, for a chip-level picture or flat extraction.
GDS                            The layout for the chip's stream-out. The SRAMs are empty cells in it.
Liberty, SS, TT and FF         Timing models of the ports for chip-level timing at each corner. Arcs
                               through the SRAMs are estimates.
Netlist without supplies       Gate-level simulation and flat timing.
Netlist with supplies          LVS and power analysis at chip level.
SPEF, one per corner           Block parasitics for flat timing with the netlist.
SDC for func, shift, capture   The block's own mode constraints. Your chip constraints must set the same
                               case analysis on scan_mode and scan_en in each mode.
=============================  ============================================================================

A timing model holds the block's clock latency in its arcs, measured with the driver and load of the port budgets.
Check hold at the block's ports by flat timing with the netlist and SPEF as well, because a model built at one driver
and load does not show your own.

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` reads each view once with the tool that you would use for it, and fails on any view that does
not load or does not match the block. On run 14e's views (written by ``make views-final`` in 1,391 s) it passed in
about 260 s:

* the LEF and the DEF were read into OpenROAD over the kit's technology and cell LEFs,
* each of the seven Liberty models was read into OpenSTA,
* the netlist without supplies was read into OpenSTA with the Liberty and the SPEF of each corner,
* the three SDC files were read into OpenSTA with the netlist,
* the GDS was read into KLayout and its top cell's outline compared with the die.

``make views-check-bad`` gives the same check a LEF with one pin removed and a truncated SPEF, and both were
rejected (on run 14e's views). The netlist with supplies is not among the views read above, and no view has been read
into a chip-level session, since no chip exists here.

Estimates and open items
------------------------

Every timing path that touches an SRAM is an estimate, because the SRAM views are typical only. The constraints derate
them by 10% early and late rather than the 5% of other cells. The power and IR figures above are estimates for the same
reason.

Run 14e misses these limits. The sign-off command gave its figures on run 14e's final database with extracted
parasitics, and the clock-tree figures come from ``make check-clock-tree``.

===================================  ==================  ====================================================
Figure                               Limit               Run 14e
===================================  ==================  ====================================================
clk_core insertion delay             350 ps              424.4 ps
clk_core skew                        80 ps               93.8 ps
Setup, func and capture, SS          0                   -59.7 ps, 65 endpoints, TNS -0.91 ns (met at TT
                                                         and FF, +60.6 and +109.3 ps)
tx outputs, setup, SS                0                   -34.1 ps, 4 of 88 endpoints
tx outputs, hold in shift            0                   -3.9 ps (SS), -0.4 ps (TT); met at FF
Slew                                 320 ps              141 pins over at SS, worst 436.9 ps, the clock
                                                         gates' scan-enable pins
Clock-pin slew at TT                 60 ps               96 pins over, worst 137.6 ps
===================================  ==================  ====================================================

Hold is met in every mode at SS, TT and FF in run 14e.

These were not checked on run 14e:

* the power and IR drop of run 14e itself (see Power),
* the testbench, equivalence and RTL-to-netlist checks, and gate-level simulation of run 14e's netlist (the
  RTL-to-netlist check ran on run 14's netlist before the ECO and gave no verdict, because synthesis had renamed the
  connection table's flops; see the run 14e record),
* the scan shift simulation on run 14e's netlist (it passed on run 08's), and the OCC pulse simulation on run 14e's
  netlist (it passed on run 14's final netlist with zero delay and with SDF delays at SS and FF),
* DRC beyond the 107 of 532 windows that the sign-off deck sampled, with the SRAMs taken as their LEF pins,
* LVS with devices, because ASAP7 has no LVS deck and the check traced only metal and vias to the cells' pins,
* flat timing of the block inside a chip, and current density, for which ASAP7 gives no limit.
