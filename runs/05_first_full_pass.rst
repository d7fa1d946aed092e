First pass through the clock tree
=================================

This run takes the frozen RTL (commit 78deffa, the RTL of 09908c2 less an assertion guard) through synthesis,
placement and the clock tree with the flow as it stands at 1989b43 and later commits named below. Synthesis and
placement ran at 8 threads, the tree and repair at 8. Timing was read on each stage's database with the flow's
constraints at both corners (``build/integ/sta_stage.tcl``, placement parasitics with clock wires on M5).

Synthesis and placement
-----------------------

Synthesis gave 89,937 cells and 12,251 um2 of standard cells, which sets the frozen outline (specification,
Floorplan). Global placement with the pins placed took 49 minutes, most of it in timing-driven resizing. Its
routability inflation was 5.3%, against 69% in run 04. The OCCs were moved beside their pins after global
placement.

Placed timing at the slow corner with ideal clocks:

::

    u_send_unit.state_near$_DFFE_PP_/D             1053.76  1154.43  -100.67 (VIOLATED)
    u_send_unit.state_in_wheel$_DFFE_PP_/D         1055.08  1152.75   -97.67 (VIOLATED)
    u_send_unit.state_at_next$_DFFE_PP_/D          1048.88  1098.88   -50.00 (VIOLATED)
    u_ring_xbar.g_bank[1].u_ring_bank.u_ram/ce_in  1028.00  1059.39   -31.39 (VIOLATED)

The read-port pipelining (run 03), the registered RTT read data and the registered drain read address took the
acknowledgment, sweep, RTT and drain paths off the list. What is left is the send classify stage: the connection
table's 96-row send read multiplexer, whose address is already a register, and the classify arithmetic in the same
cycle (about 360 ps, 12 gates, with a 4-stage ripple chain from a 6-bit compare). Registering the multiplexer output
needs the classify stage's refresh during merge-full stalls to change: either a re-fetch after each stall (a new
bubble) or the connection table reporting its own writes to the held state, and a two-deep bypass for back-to-back
events on one connection. Neither was made before the RTL freeze. Timing repair after the tree met these paths
(below), mostly by swapping 702 cells to SLVT.

Clock tree and repair
---------------------

.. image:: clock_tree.png

The picture shows the database after the tree and repair (4_cts.odb of this run) under the power grid: the ring
banks east, the RTT macros north-west, the slot-table macros in the centre, clk_tx at the middle of the west edge.

The tree uses SLVT BUFx12 buffers with clock wires modelled on M5. The 24 SRAM clock pins were taken off the clock
nets before the tree and hung on the nearest register leaf after it (4 to 69 um from the leaf driver). The tree
builder put the 569 clock gates of clk_core on a tree of their own and 3,789 registers on another.

After the tree, setup failed only at the 72 tx port endpoints, by up to 411 ps (331 ps after repair). The tx port
flops are clocked through OCC B, a balanced clk_tx tree and, for the data registers, one of four clock gates, so
their clock arrives far later than the 180 ps that the budget allows (review finding B1). The same latency makes the
tx inputs miss hold, and hold repair cannot buffer them without breaking their setup. A full TNS repair of setup
was still working through the tx endpoints after 500 passes, and an unbounded hold repair kept adding about one
buffer an iteration at a TNS of -9.95 ns after 4,000 iterations and 6,685 buffers. Both repairs are now bounded:
setup at 300 iterations over the worst tenth of the failing endpoints, hold at 5% of the instances in new buffers.

With those bounds, hold repair found 8,039 failing endpoints and inserted 5,083 buffers (+1.3% area). It ended at
-138 ps (u_reg_ring.core_data_q[6]/D, not analysed yet) and -9.9 ns of TNS, most of it the tx inputs. Reaching the
buffer limit ends repair_timing with the error RSZ-0060, which stopped the stage before it wrote its database. The
hook now catches that error. Run again with it (commit a8421fd), the stage wrote its database, and global routing
had just started when this record was written.

Three constraint faults showed on the way and were fixed in the flow SDC before the final tree:

* The OCCs' scan-side AND gates carried an inferred clock-gating check that asked for 4.4 ns of hold delay on
  scan_en. The tester holds scan_clk low while scan_en changes, so the check is off (set_disable_inferred_clock_gating),
  and the OCC pulse simulation covers those gates. Counting scan_en from the falling edge instead left about 1 ns for
  its tree and failed 2,184 endpoints.
* set_false_path to the gates' enable pins was ignored (STA-1551), which is why the disable names the cells.
* scan_mode had a zero input delay against the built tree, a 306 ps hold miss into the OCC select synchronizers.

=================================  ===================  ==========================
Figure                             Placement            After the tree and repair
=================================  ===================  ==========================
clk_core setup WNS (SS)            -100.7 ps            met
clk_core setup TNS (SS)            -620.5 ps            0
tx port setup WNS (SS)             +112 ps (ideal)      -331 ps, 34 endpoints
Hold WNS / TNS                     ideal clocks         -138 ps / -9.9 ns
Hold buffers                       -                    5,083
=================================  ===================  ==========================

A trial tree built with the same hooks on the same placed database, without timing repair, was read by the
clock-tree check (``check-clock-tree``, slow corner, func constraints, placement parasitics with clock wires on M5).
These are estimates, not the flow's result:

=============  ===============  ==========  ==================================================================
Domain         Insertion (ps)   Skew (ps)   Note
=============  ===============  ==========  ==================================================================
clk_core       671.7            204.5       83.5 ps over the flops alone; SRAM clock pins at 514 to 672 ps
clk_tx         444.5            27.2
clk_ring       324.6            16.4
scan_clk       636.3            57.1
=============  ===============  ==========  ==================================================================

Against 350 ps of insertion and 80 ps of skew, clk_core, clk_tx and scan_clk are far over. In OCC A the ICGx1 drives
its load at 154 ps of slew (64 ps in the ICG and 60 ps in the OR gate), and each functional clock gate has a tree of
about three levels below it, which adds 80 to 100 ps. The next pass needs the OCC output stage sized for its load,
the clock gates placed near the root with shallow trees below them, and the SRAM pins on earlier leaves.

What was not reached
--------------------

Skew and insertion delay of the flow's own tree were not measured, and global and detailed routing, GDS and the
sign-off run in every mode were not reached in this run. The fix that the
tx port paths need is structural: the port flops must leave the clock gates (or the gates must hang on the OCC B
output) and clk_tx needs a shallow tree of its own, about 180 ps at SS to the port flops, with the FIFO flops within
80 ps of them.
