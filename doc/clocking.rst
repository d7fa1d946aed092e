Clocking and resets
===================

Pompano-RTX has three functional clock domains and one tester clock. clk_core and clk_tx each enter through their own
on-chip clock controller (OCC A is ``u_occ_core``, OCC B is ``u_occ_tx``, both of module ``occ``). clk_ring enters
through a static clock multiplexer, ``u_ring_clock_mux``, that selects scan_clk in both test modes. scan_clk also clocks
the trigger and select flops inside the two OCCs. Every reset pin is synchronized by two flops in the domain that it
resets and is then used synchronously.

=========  ==============  =====================  ================================================================
Domain     Pin             Clock controller       Clock at the registers
=========  ==============  =====================  ================================================================
clk_core   clk_core        u_occ_core             func: clk_core. shift: scan_clk. capture: two clk_core pulses.
clk_tx     clk_tx          u_occ_tx               func: clk_tx. shift: scan_clk. capture: two clk_tx pulses.
clk_ring   clk_ring        u_ring_clock_mux       func: clk_ring. shift and capture: scan_clk.
=========  ==============  =====================  ================================================================

On-chip clock controller
------------------------

The OCC joins two clock paths in one OR cell. The PLL path passes through exactly one clock gate, which is both the
functional gate and the capture burst gate. The scan path is an AND gate that lets scan_clk through only in shift. All
three clock-path cells are SLVT and are instantiated by name, so that constraints and scripts can find them.

=============================  ======================  ==========================================================
Instance                       Cell                    Function
=============================  ======================  ==========================================================
``u_pll_gate.u_icg``           ICGx1_ASAP7_75t_SL      PLL path gate, ENA from ``gate_enable_q``, SE tied low
``u_scan_gate``                AND2x2_ASAP7_75t_SL     scan path gate, A = scan_clk, B = scan path enable
``u_clock_or``                 OR2x4_ASAP7_75t_SL      joins the two paths, drives the domain's clock tree
=============================  ======================  ==========================================================

ICGx1 is used because the gate drives only one OR input. OR2x4 is used because at SS it keeps the rising PLL edge under
75 ps with up to 30 fF on the OCC output, where OR2x2 takes about 100 ps. The project's ``clock_gate`` wrapper uses the same
ICGx1_ASAP7_75t_SL cell everywhere, with the pins CLK, ENA, SE and GCLK.

The control flops below run on the raw PLL clock or on scan_clk. None of them is scanned, and none has a reset.

=====================================  =================  ===========================================================
Flop                                   Clock              Function
=====================================  =================  ===========================================================
``u_pll_select_sync.stage1, stage2``   PLL, rising        synchronizes ``!scan_mode``, giving ``pll_select``
``u_scan_select_sync.stage1, stage2``  scan_clk, rising   synchronizes ``scan_mode && !pll_select``
``scan_select_q``                      scan_clk, falling  scan-side select, changes only while scan_clk is low
``arm_q``                              scan_clk, rising   capture trigger, ``!scan_en``
``u_trigger_sync.stage1, stage2``      PLL, rising        synchronizes ``arm_q``, giving ``trigger``
``trigger_seen_q``                     PLL, rising        edge detection of ``trigger``
``burst_q[1:0]``                       PLL, rising        two-cycle burst shift register
``gate_enable_q``                      PLL, rising        ENA of the PLL gate: ``pll_select`` or either ``burst_q`` bit
=====================================  =================  ===========================================================

The scan path enable is ``scan_select_q && scan_mode && scan_en``. The scan-side select is qualified with scan_mode
before it drives the scan gate and the PLL side's interlock, because that flop has no reset and sees no scan_clk edge in
the field. A power-up 1 in it would otherwise hold the PLL path closed for ever.

Functional start-up
~~~~~~~~~~~~~~~~~~~

With scan_mode and scan_en at 0, the OCC needs neither a reset nor a scan_clk edge. ``pll_select`` rises after two PLL
edges, ``gate_enable_q`` after the third, and the gate passes every PLL pulse from the fourth rising edge on, whatever
state the flops powered up in. Before that, the output carries whole PLL pulses or none.

Test entry and exit
~~~~~~~~~~~~~~~~~~~

The select between the PLL and scan_clk changes only with scan_mode. You must run both clocks while scan_mode changes,
and change scan_mode only while scan_clk is low. Before raising scan_mode, give at least three scan_clk pulses with
scan_mode at 0, so that the scan-side select flops hold 0.

After scan_mode rises, the PLL gate closes within four PLL cycles. The scan side opens on the falling edge of scan_clk
that follows the second rising edge after ``pll_select`` has fallen, so the first two or three scan_clk pulses after
scan_mode rises do not reach the registers. Give at least four scan_clk pulses before the first shift pulse that
counts.

When scan_mode falls, the scan path closes at once, and the PLL clock returns from the fourth PLL rising edge on.

The ring multiplexer is a plain static select with no synchronization. Change scan_mode while clk_ring is low or
stopped, or the clk_ring domain sees one shortened pulse at test entry and at test exit.

Shift and capture
~~~~~~~~~~~~~~~~~

Within a pattern, scan_en selects the path. In shift (scan_en = 1) the PLL gate stays closed and scan_clk reaches the
registers. scan_clk is high for 3 ns of each 10 ns period, and the tester changes scan_en only in the low phase, 0.1 to
4 ns after the falling edge, so the AND gate switches without a glitch. The constraints time the scan-enable tree
and the clock-gating checks of both scan gates against this waveform, with scan_en counted from the falling edge.

The capture trigger is the first rising edge of scan_clk after scan_en falls. It sets ``arm_q``, which ignores further
edges until a scan_clk edge sees scan_en high again. ``arm_q`` is synchronized by two PLL flops, and its rising edge
loads ``burst_q``. ``gate_enable_q`` is then high for exactly two PLL cycles, and the gate passes the fifth and sixth
PLL rising edges after the trigger edge as two full PLL pulses. At 900 MHz the second pulse ends within 7.3 ns of the
trigger, or 8.4 ns if the first synchronizer stage misses an edge.

The tester gives two scan_clk pulses 10 ns apart in capture. The first is the trigger for clk_core and clk_tx, and both
capture clk_ring, whose functional rate is the tester rate. scan_en rises again after the second pulse, while scan_clk
is low.

==========  =========  =======  ================================  ==============================================
Mode        scan_mode  scan_en  Case analysis                     Clock at clk_core and clk_tx registers
==========  =========  =======  ================================  ==============================================
func        0          0        scan_mode = 0, scan_en = 0        PLL through ``u_pll_gate.u_icg`` (ENA from a
                                                                  PLL flop, so the clock is traced through it)
shift       1          free     scan_mode = 1,                    scan_clk through ``u_scan_gate``
                                ``u_pll_gate.u_icg/ENA`` = 0
capture     1          0        scan_mode = 1, scan_en = 0        PLL through ``u_pll_gate.u_icg``
==========  =========  =======  ================================  ==============================================

Ring clock multiplexer
----------------------

``u_ring_clock_mux`` (module ``clock_mux``) is an AO22x2_ASAP7_75t_L cell, ``u_mux``, with its select inverted by an
INVx1_ASAP7_75t_L cell, ``u_select_inv``. select = 1 gives clk1 (scan_clk) and select = 0 gives clk0 (clk_ring). Case
analysis on the select pin propagates through both cells, so each mode leaves exactly one clock on the clk_ring
registers.

Resets
------

Every reset pin goes through a ``reset_sync`` in the domain that it resets. Its flops ``stage1`` and ``stage2`` carry the
pin level, and the output is ``!stage2``, active high and used synchronously. The ASAP7 scan flops have no asynchronous
reset, so the synchronizer has none either. Assertion as well as release therefore takes two rising edges of the
domain's clock, and a reset is applied only while that clock runs. Because an OCC starts without a reset, its domain's
clock is running when the reset pin is asserted.

=======================  ==========  =====================================================================
Instance                 Clock       Reset
=======================  ==========  =====================================================================
``u_reset_core``         clk_core    rst_core_n, the core domain
``u_reset_tx``           clk_tx      rst_tx_n, the tx domain
``u_reset_ring``         clk_ring    rst_ring_n, the ring domain
``u_reset_core_in_tx``   clk_tx      rst_core_n, for the tx halves of the FIFOs and the tx port
``u_reset_tx_in_core``   clk_core    rst_tx_n, for the core halves of the FIFOs
=======================  ==========  =====================================================================

Each half of an ``async_fifo`` is reset by its own domain's reset or by the other domain's reset synchronized into its
clock, and both halves reset to empty. While its reset is applied, the write half reports full, so nothing is written.

Crossings
---------

Every signal that crosses between clock domains in these modules goes through a ``sync_2ff`` (flops ``stage1`` and
``stage2``, synchronous reset to RESET_VALUE) or is held stable under one.

====================================================  ===========================================================
Synchronizer                                          Carries
====================================================  ===========================================================
``u_occ_*.u_pll_select_sync``                         scan_mode and the scan-side select into the PLL domain
``u_occ_*.u_scan_select_sync``                        scan_mode and ``pll_select`` into scan_clk
``u_occ_*.u_trigger_sync``                            ``arm_q`` into the PLL domain
``u_send_fifo.g_rd_sync[i].u_sync`` (and loss FIFO)   Gray-coded read pointer into the write clock
``u_send_fifo.g_wr_sync[i].u_sync`` (and loss FIFO)   Gray-coded write pointer into the read clock. It qualifies
                                                      the read data, which comes from write-side flops.
``u_reg_ring.u_request_sync``                         ring request into clk_core. It qualifies the held command,
                                                      register number and data.
``u_reg_ring.u_acknowledge_sync``                     core acknowledge into clk_ring, reset to 1. It qualifies the
                                                      held response error and value.
``u_core_ready_sync``                                 ``core_ready`` into clk_tx, for tx_send_ready and the loss
                                                      port
``u_tx_ready_sync``                                   ``tx_alive`` into clk_core, for the recovery sweep after a
                                                      tx reset
====================================================  ===========================================================

Each scan_out port is driven by the last flop of its chain. The tester samples it only in shift, so in func and capture
it carries no data and its crossing from the chain's domain into scan_clk needs no synchronizer. A chain must never end
on the first stage of a synchronizer, because that stage would then drive the port as well as the second stage.

Latency budget
--------------

The requirements allow 350 ps of insertion delay in each domain, OCC included. For clk_core this is split into at most
100 ps from the pin through OCC A and at most 250 ps of trunk and tree. The table gives the delay of the OCC's own cells
from the PLL input to the OCC output, timed by OpenSTA on the synthesized OCC with the kit's Liberty tables alone, with
50 ps of input slew, a lumped load on the output, no wire and 5% derate (late at SS, early at FF). These figures are
estimates until the routed clock tree is measured.

================================  ===========  ===========  ===========  ===========
Edge through the OCC              SS, 10 fF    SS, 20 fF    FF, 10 fF    FF, 20 fF
================================  ===========  ===========  ===========  ===========
PLL rising, ICG and OR            50.8 ps      62.5 ps      26.7 ps      32.1 ps
PLL falling, ICG and OR           60.4 ps      70.9 ps
scan_clk rising, AND and OR       54.5 ps      66.3 ps
================================  ===========  ===========  ===========  ===========

The rising PLL edge clocks the registers, so OCC A leaves 37 to 49 ps of its 100 ps for the wire from the clk_core pin
and the slew that the pin's driver gives, provided the first trunk buffer sits beside the OCC and loads it with no more
than 20 fF. The same cells make up OCC B, so of the roughly 180 ps of clk_tx latency that the transmit port paths allow
at SS, about 120 ps remain for the port buffer and the tree inside the clk_tx region. ``u_ring_clock_mux`` takes 58 ps at SS
with 10 fF (85 ps with 20 fF) and needs no budget beyond the 350 ps at 100 MHz.

Clock-tree plan
---------------

The flow builds every clock tree with its own scripts, level by level, from the clock gates and registers up to the
OCCs. The method follows two articles. Growing your own IC clock tree (section Clock-tree design considerations) fixes
the cluster size and the number of buffer levels first and matches each driver to what it drives. Using Hierarchical
Clock Tree Synthesis to Generate Balanced Clock Trees (section Clock tree synthesis requirements) holds the fanout of
clock cells well below that of logic, spreads the loads of a level evenly over its drivers, gives each level its own
cell, and bounds latency by the number of levels. The same article (section Implementing clock tree synthesis) gives
the order of work that this plan keeps: plan each domain, build it, then time it after placement and resize or re-place
locally.

Sinks
~~~~~

The counts come from run 09's placed database, read by the tree scripts before they change anything.

=========  ==========  ======  ==========  ============  ==========  ===============================================
Domain     Ungated     Clock   Gated       Registers     SRAM clock  Where the loads are
           registers   gates   registers   per gate      pins
=========  ==========  ======  ==========  ============  ==========  ===============================================
clk_core   3,468       569     12,436      8 to 177      24          the whole core. 16 ring banks in the east part
                                           (22 mean)                 of the north and south rows, 4 RTT banks in the
                                                                     north-west, 2 slot RAMs (two pins each) at the
                                                                     centre
clk_tx     53          20      778         8 to 40       0           tx port, send FIFO storage, loss FIFO read side
                                                                     and their synchronizers
clk_ring   44          13      129         8 to 33       0           the register ring node
=========  ==========  ======  ==========  ============  ==========  ===============================================

Of the clk_core gates, 358 have 8 to 31 registers, 210 have 32 to 127 and one has 177. Placement spreads the
registers of one gate widely: a gate stands on average 23 um from the centre of its registers, and the largest group
spans 78 um by 38 um.

Levels
~~~~~~

=========  =========================  =======================================  ===============================
Level      Cell (SLVT)                Loads                                    Placed at
=========  =========================  =======================================  ===============================
Port       BUFx12                     the OCC's clock gate and a BUFx4f for    beside the pin
                                      the OCC's control flops
OCC        ICGx3, OR2x4 (OR2x6 in     the trunk (OCC A) or the four taps       beside its pin
           OCC B)                     (OCC B)
Trunk      BUFx24                     the root, with a repeater every 150 um   on the line to the root, left
                                                                               out under 25 um
Root       BUFx24                     up to 7 level-1 buffers                  centre of its loads
Level 1    BUFx24                     up to 7 level-0 buffers                  centre of its loads
Level 0    BUFx24                     up to 8 taps                             centre of its loads
Tap        BUFx16f                    up to 16 leaf drivers (12 on clk_tx      centre of its loads
                                      and clk_ring)
Leaf       ICGx4 or BUFx6f            up to 20 registers within 32 um (gate)   centre of its registers, or
           (BUFx12f for an SRAM)      or 20 um (buffer), or one SRAM           beside the SRAM's clock pin
=========  =========================  =======================================  ===============================

clk_core has all the levels: 2,557 leaf drivers, 158 taps, 20 level-0 buffers, 3 level-1 buffers and the root, which
a trunk buffer beside OCC A drives over 122 um. clk_tx has 43 leaf drivers on 4 taps, which OCC B's OR drives
directly. clk_ring has 22 leaf drivers on 2 taps, and a root that a trunk buffer drives over 108 um from the ring
clock mux.

Each level's loads are split by cutting the wider side of their bounding box at the median, again and again, so that
the groups of one level differ by one load at most. A clock gate with more registers, or a wider spread, than its
leaf allows is cloned, and each copy takes one group of its registers, with ENA and SE joined to the original's nets.
Every gate then drives its registers without a tree, and the ungated registers hang on leaf buffers of about the same
delay, so gated and free branches are balanced by construction. On clk_core the 569 gates become 2,283 copies. Twenty
SDFHx1 clock pins and their leaf wire come to 14 to 25 fF, which ICGx4 drives in 20 to 47 ps at SS and BUFx6f in 25
to 39 ps.

The SRAM clock pins are leaves of the register tree. Each SRAM gets a BUFx12f of its own beside its clock pin (the two
pins of a slot RAM share one), driven by the nearest tap like any other leaf driver, so the SRAMs are clocked inside
the registers' skew window rather than ahead of it. Their read data then leaves 218 ps after the same clock arrival as
the registers' (the typical view's clock-to-output, an estimate), which leaves a read path of about 1,111 - 218 - 33 ps,
less the capturing register's setup, at 900 MHz. No useful skew is planned for them.

Clock wires are estimated on M5 (19 ohm/um, 0.17 fF/um). The trunk, root and level nets (27 nets) get a non-default
rule of double width and double spacing on M2 to M7 (``clock_upper``), because they are the longest clock wires and
carry the largest currents. The global-routing hook moves those nets to double spacing at the default width
(``clock_upper_spacing``), because at double width their wires broke the rectangles-only rule of M4 and M5. It routes
every clock net above the leaves on M5 to M7 (``set_routing_layers -clock M5-M7``, which the router applies to clock
nets that drive no register). Up to run 11 the same hook took the rule off with the tree builder's own rules, so those
nets routed at single width on M2 to M4 and their wires took 15 to 36 ps a level at SS. The taps and leaves route with
the default rule, the leaves on the lower layers.

The taps are balanced against the latest one once the tree is built. Each tap's latest sink is read with propagated
clocks and placement estimates, and a tap more than 20 ps early gets one BUFx4f ahead of it for every 15 ps, two at
most. On run 11's placement the taps' inputs spread over 38 ps and their latest sinks over 72 ps.

The tree builder is not used. Given the tap nets of this plan, it put two levels of its own below every tap, even below
a tap with 11 clock-gate pins (path depth 2 - 2), and that alone took about 60 ps of the budget. The flow's tree step
therefore gets only OCC A's output net, which has one load once the trunk is built, and the builder skips it
(CTS-0041).

Latency budget per level
~~~~~~~~~~~~~~~~~~~~~~~~

The figures are late arrivals at SS with 5% derate and placement estimates, from the expanded clock paths of the
latest and earliest registers. They come from the tree built on run 09's placed database with the clk_tx region
applied (variant hc), read by ``make check-clock-tree``. The constraints' driving cell on each clock pin (BUFx4 RVT,
about 24 ps) is part of every insertion delay. Run 08's routed clk_core insertion was 1.17 times its placement
estimate, so the allowance keeps clk_core to 287 ps at placement estimates, about 336 ps once routed.

==================  ==========  =============  ==============  ==============  ==============
Level               Allowance   clk_core       clk_core        clk_tx          clk_ring
                    (clk_core)  latest         earliest        latest          latest
==================  ==========  =============  ==============  ==============  ==============
Pin and port        54 ps       53.7 ps        53.7 ps         55.8 ps         57.0 ps
OCC or ring mux     42 ps       41.9 ps        41.9 ps         56.3 ps         46.1 ps
Trunk               26 ps       25.6 ps        25.6 ps         none            27.4 ps
Root                35 ps       64.0 ps        64.0 ps         none            53.1 ps
Level 1             30 ps       49.4 ps        40.1 ps         none            none
Level 0             30 ps       54.2 ps        40.4 ps         none            none
Tap                 30 ps       54.6 ps        34.1 ps         40.0 ps         28.9 ps
Leaf and wire       40 ps       51.3 ps        24.3 ps         44.3 ps         48.0 ps
Insertion           287 ps      394.7 ps       324.1 ps        196.4 ps        260.5 ps
==================  ==========  =============  ==============  ==============  ==============

The skew is 70.7 ps on clk_core, 22.3 ps on clk_tx and 21.6 ps on clk_ring. The SRAM clock pins arrive at 369.9 to
392.5 ps, inside the clk_core window.

clk_core misses its allowance by 108 ps at placement estimates, and the 350 ps limit by about 45 ps, or by about
110 ps once routed if the ratio of run 08 holds. The root and the levels take 40 to 64 ps each instead of 30 to 35,
because their wires reach 60 to 100 um with several loads (30 to 53 fF), and the 2,283 gate copies need three levels
above 158 taps. Two changes remain in the plan for clk_core, in this order:

#. Keep the registers of each clock gate together in placement, so that the gates need no copies. About 800 leaf
   drivers then need two levels above the taps, which removes one stage of about 50 ps.
#. Route the nets above the taps on M6 and M7 (12 ohm/um against 19 on M5), as set above.

Moving OCC A to the centre of its loads, as a trial on the same database did, gave 401 ps: the port buffer then
drives the 90 um from the pin to the OCC and its control flops, which took 50 ps against 26 ps for the trunk buffer
beside the OCC at the pin. OCC A therefore stays beside its pin.

clk_tx
~~~~~~

Every register and clock gate of clk_tx, and OCC B, lies in an exclusive placement region, ``tx_domain``, 30 um wide
along the west edge from the south end of the core, 4 um in from the edge so that the tx port buffers keep their strip
beside the pins. ``flow/scripts/tx_region.tcl`` finds its members by tracing OCC B's output through the clock gates
and sizes the region so that they fill 45% of it (30 um by 23.2 um for 867 cells of 312 um2). The region must exist
before the first global placement, so the script runs as the hook before global placement without I/O
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``). ``flow/scripts/tx_place_eco.tcl`` applies it to a database that was placed without
it.

Inside the region the whole domain hangs on one shallow tree: OCC B's OR drives four taps, and each tap drives up to
12 of the 40 gate copies and 3 leaf buffers. The tx port flops, the FIFO halves and the synchronizers therefore share
one latency, 177.5 to 190.9 ps at SS with placement estimates (see Measured), against the 180 ps that the tx port
budgets leave. There is no early branch for the port flops.

The tx port's flops have no clock gate. Synthesis keeps their enables in logic, so they hang on leaf buffers, which take
about 31 ps at SS where a gate took 45 to 67 ps in run 11. The outputs' inverters and port buffers are sized to INVx3
and BUFx4f, which took about 87 ps at the platform's sizes.

scan_clk
~~~~~~~~

In func mode scan_clk reaches only the ring clock mux and the scan sides of both OCCs, all along the south edge west of
its pin. The net is driven by its clock-port buffer alone, and the tree step builds nothing for it. Run 20's tree gave
104.1 ps of insertion and 42.8 ps of skew at the OCCs' scan-side flops (func, placement estimates).

Shift mode
~~~~~~~~~~

In shift a clk_core or clk_tx register gets scan_clk only through its OCC's scan gate, whose enable is
``scan_select_q && scan_mode && scan_en``. A scan_clk edge therefore reaches such a register only while scan_en is
high, and then every scan flop takes SI. No D pin of a clk_core or clk_tx scan flop can capture in shift, whatever the
arrival of scan_clk at either end of the path, so the trees need not meet within 80 ps on scan_clk for D paths between
domains. The pulse simulation shows the OCC behaviour that this rests on (see below).

Run 08's worst shift hold (-232 ps) was such a path, from the ring-side registers of ``u_reg_ring``
(``request_data_q`` and its neighbours) into its core-side registers, whose scan_clk comes about 320 ps later through
OCC A and the clk_core tree. ``flow/constraints/shift.sdc`` therefore sets a false path, with that reason, to the D
pins of these clk_core and clk_tx registers (45 pins):

* the core-side registers of ``u_reg_ring`` (``core_op_q``, ``core_command_bad_q``, ``core_register_q``,
  ``core_data_q``) and its request synchronizer's first stage,
* the first stages of the pointer synchronizers of both FIFOs,
* the first stages of ``u_core_ready_sync`` and ``u_tx_ready_sync``.

The SI paths stay timed, since no chain crosses a domain, and so do the SRAM inputs, since an SRAM takes every shift
pulse, and every crossing into a clk_ring register, since the ring mux passes scan_clk whatever scan_en is. Any other
D path into a clk_core or clk_tx register that sign-off reports in shift falls under the same reason and joins the same
list. Timed with ``shift.sdc`` on the new tree before any repair (SS, placement estimates), the request synchronizer
had missed hold by 172 ps before it joined the list. With the list, the worst shift hold is -11.2 ps (TNS -64 ps),
on paths inside clk_core that hold repair can mend.

The tx outputs missed hold in shift by 110 ps in run 08. shift_ports.sdc counts them from the mean scan_clk arrival,
which the 15,926 clk_core registers set, so the hold slack of a tx output follows the difference between the clk_core
and clk_tx latencies on scan_clk. The plan narrows that difference: the scan_clk net reaches the scan sides of OCC A
and OCC B within the skew limit, the clk_core tree is about 195 ps shallower than run 09's and the clk_tx tree about
150 ps shallower. On the new tree, timed as above, the worst tx output hold in shift is +94 ps, so the plan adds
nothing for it. Should a routed run show it missing again, a delay chain on scan_clk into OCC B's scan gate alone
would mend it without touching func or capture.

Measured
~~~~~~~~

The trees were built by the flow's tree step (``make do-4_1_cts``, variant hc, 4 threads) on run 09's placed database,
after ``tx_place_eco.tcl`` had applied the clk_tx region, and read by ``make check-clock-tree`` at SS with placement
estimates. Run 09's own tree, built by the stock builder on the same placement without the region, is read the same
way.

==========================  ====================  ====================
Figure (SS, estimates)      Run 09's tree         This plan
==========================  ====================  ====================
clk_core insertion / skew   590.2 / 194.0 ps      394.8 / 70.7 ps
clk_tx insertion / skew     346.3 / 231.3 ps      190.9 / 13.3 ps
clk_ring insertion / skew   320.8 / 19.0 ps       260.5 / 21.6 ps
scan_clk insertion / skew   595.9 / 54.3 ps       238.0 / 47.8 ps
SRAM clock pins             449.3 to 590.2 ps     369.9 to 392.5 ps
==========================  ====================  ====================

clk_core has 2,283 clock gates (569 before cloning) and 416 buffers: 158 taps, 20 level-0, 3 level-1, the root, the
trunk, 209 leaf buffers, 22 SRAM buffers, the port buffer and the control-flop buffer. clk_tx has 9 buffers, clk_ring
13 and scan_clk 12. From the OCC's output to a register, clk_core has six stages, clk_tx two and clk_ring four. The
SLVT share of the database is 8.41% (``make check-slvt``).

The tree step then repaired timing with the flow's constraints at both corners. Setup ended at -28.0 ps (37 endpoints,
the tx outputs, TNS -0.39 ns). Hold repair stopped at its 5% buffer limit (4,987 buffers) at -114.5 ps, on
``u_reg_ring.core_data_q`` and its neighbours: the flow's constraints still time the shift paths that ``shift.sdc`` now
excludes. Read afterwards with each mode's constraints alone at SS and placement estimates:

=======  ==========================  ===========================
Mode     Setup WNS / failing         Hold WNS / failing
=======  ==========================  ===========================
func     -28.3 ps / 37 endpoints     +26.2 ps / 0
shift    +540.6 ps / 0               +26.2 ps / 0
capture  -28.3 ps / 37 endpoints     +26.2 ps / 0
=======  ==========================  ===========================

Run 08 ended its hold repair at the same limit with 9,563 failing endpoints. The fast corner, extracted parasitics and
the sign-off command have not been run on this tree, and routing has not been tried.

Scripts
~~~~~~~

==========================  ==================================================================================
Script                      Work
==========================  ==================================================================================
``tx_region.tcl``           clk_tx region, before global placement
``pre_cts.tcl``             gate sizing, tx port flops SLVT, port buffers, leaf level, taps, levels, trunk,
                            non-default rule, legalization
``clock_lib.tcl``           the procedures that ``pre_cts.tcl`` uses (splitting, cloning, buffer insertion)
``post_cts.tcl``            releases the held cells, reads the constraints again and repairs timing
``tx_place_eco.tcl``        the clk_tx region on a database placed without it
==========================  ==================================================================================

Pulse simulation
----------------

``scripts/occ_pulse_sim.py`` shows on a netlist that each domain gets exactly two full-period pulses per capture window
and no other pulse. By default it synthesizes ``occ`` and ``clock_mux`` with Yosys to ASAP7 cells, keeping the kit cells
that the RTL instantiates, and simulates two OCCs and the ring multiplexer in Icarus with the bench
``tests/occ_pulse_tb.sv``. The cell models are written from the kit's Liberty files by Yosys, except the clock gates,
which use the project's own model in ``tests/models``. The simulation has no delays.

The bench runs these steps in order and compares every pulse at the probes with the pulses of the clock that should
reach them, by start time and high time:

#. Functional start-up with scan_clk idle and the scan-side select flops forced to 1: every PLL pulse and every clk_ring
   pulse arrives.
#. scan_clk running with scan_mode at 0: the functional clocks are unchanged.
#. Test entry, then three patterns of eight shift pulses and one capture window each. scan_clk keeps the tester's
   waveform, and scan_en changes 4 ns after a falling edge. In shift, each domain gets exactly the scan_clk pulses.
   From the end of the last shift pulse to the start of the next one, across both scan_en changes, clk_core and clk_tx
   get exactly two pulses of their PLL clock, one period apart, and clk_ring gets the two scan_clk pulses. While
   scan_en is low, no pulse at the clk_core or clk_tx probe starts with a scan_clk pulse.
#. Test exit: the functional clocks return.

Throughout, no probe may be unknown, and every pulse must last the high time of the PLL clock or of scan_clk. The run
passes when the bench prints ``OCC PULSE PASS`` and the script exits with 0.

To check the final netlist of the whole block, give it with ``--netlist FILE --block``. The bench then drives the
``pompano_rtx`` ports and probes the clock pin of the ``stage1`` flop of ``u_reset_core``, ``u_reset_tx`` and
``u_reset_ring``, which no functional clock gate can stop. It finds these flops and the scan-side select flops of both
OCCs by name. If the flow has renamed them, give the pins with ``--probe-core``, ``--probe-tx``, ``--probe-ring``,
``--force-core`` and ``--force-tx`` (paths below the block instance, with ``--force-level 1'b0`` for a QN pin).
Macro models that Icarus can read are taken from the ``fakeram`` and ``fakeregfile`` entries of design.json or given with
``--model``.

Three variants of the OCC in ``tests/cases`` must make the simulation fail. You apply one with ``--patch``.

===================================  ==============================================  ==========================
Run                                  Command                                         Result
===================================  ==============================================  ==========================
OCC and ring multiplexer netlist     ``scripts/occ_pulse_sim.py``                    OCC PULSE PASS
Three-stage burst register           ``--patch tests/cases/occ_three_pulses.patch``  fails, three capture pulses
Scan-side select not qualified       ``--patch                                       fails, clocks unknown after
                                     tests/cases/occ_unqualified_select.patch``      start-up
Scan gate open without scan_en       ``--patch                                       fails, scan_clk edges reach
                                     tests/cases/occ_scan_path_open.patch``          clk_core and clk_tx with
                                                                                     scan_en low
===================================  ==============================================  ==========================

The pulse simulation of the final block netlist has not been run yet.

Reset check
-----------

``scripts/reset_xcheck.sh`` runs a four-state Icarus simulation of the whole block from design.json, with the bench
``tests/reset_xcheck_tb.sv``. All reset pins are held low from power-up with the clocks running, then released one
domain at a time, and each domain is then reset alone while the others run. From four clk_ring cycles after power-up
on, tx_send_ready, tx_loss_valid, ring_out_valid and scan_out must never be unknown. Because Icarus cannot elaborate
every SystemVerilog construct of the design, the script first elaborates the sources with Yosys and writes them as plain
Verilog, keeping macros and kit cells as behavioural models. ``--direct`` compiles the sources in Icarus as they are.
The run passes when the script prints ``RESET XCHECK PASS``.
