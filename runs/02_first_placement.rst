First placement at NUM_CONN 96
==============================

The full design was taken through the project's flow to detailed placement (``make synth``, ``make floorplan place``,
8 threads, 43 minutes for floorplan and placement) on the scripted floorplan: 16 ring banks in the north and south rows
of the east part, the four RTT macros in the north-west, the two slot-table macros in the centre, tx pins on the west
edge. Timing was read on ``3_place.odb`` with the flow's constraints, placement parasitics and ideal clocks at the slow
corner, func paths (``estimate_parasitics -placement``, then ``find_timing_paths`` per clock group).

.. image:: placement.png

==========================================  ==============  ================================================
Figure                                      Value           Note
==========================================  ==============  ================================================
Cells after placement                       90,732          taps excluded
Cell area                                   13,939 um2      macros excluded (13,202 um2)
Die                                         272.7 x 183.3   um, from 53% utilization at 1.5:1
Utilization                                 55.6%           cells, taps and macros over the core
clk_core setup WNS / TNS                    -334 / -12,558  ps, 167 failing endpoints
clk_tx setup WNS                            +90 ps
clk_core / clk_tx hold WNS                  -8.5 / +13.2    ps, before any hold repair
==========================================  ==============  ================================================

The failing clk_core endpoints fall into three groups, all in the connection table's read paths:

::

    u_conn_table.sweep_conn[6]/D      1049.0  1383.1  -334.1 (VIOLATED)
    u_ack_unit.retire_near/D          1049.8  1302.6  -252.8 (VIOLATED)
    u_conn_table.sweep_mask[29]/D     1050.0  1252.3  -202.3 (VIOLATED)
    u_send_unit.state_rto[0]/D        1054.8  1200.7  -145.9 (VIOLATED)

The acknowledgment port's row address is a multiplexer of the port register and the recovery sweep's walking address,
and the row decode then drives about 100 bits in each of the 96 rows. The decode and its buffer trees take about
500 ps before the read multiplexer, and the sweep's mask and the window arithmetic follow in the same cycle. The send
port has the same shape with a shorter tail. The fix is in the RTL: take each read port's address straight from a
register, computing the next address a cycle ahead, and register the multiplexer output before the window and mask
logic. The placed slow-corner timing is therefore not yet within 5% of the period on clk_core. clk_tx meets.

The flow's own SDC also reported a false -3,121 ps path from a ring register, seen on scan_clk, to ring_out_data under
the scan_clk to clk_ring bound of the crossing constraints. The mode SDCs do not have it, but the flow's timing-driven
placement saw it. The scan_clk crossing bounds now sit in a file of their own that the flow SDC does not read.

The same database showed that one clk_tx scan chain would hold 831 flops, most of them the send FIFO's storage, which
is written on clk_tx. The chain plan is now 44 clk_core chains, 3 clk_tx chains and 1 clk_ring chain (chains of at
most about 355 flops); the floorplan check passed on this database stitched again with that plan.
