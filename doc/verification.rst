Pompano-RTX verification
========================

The block is verified from its ports by one self-checking testbench, ``pompano_rtx_tb`` in tb/pompano_rtx_tb.sv, with
the design instantiated once as ``dut`` at its default parameters. A transaction-level reference model,
``pompano_rtx_model`` in model/pompano_rtx_model.sv, is written from the interface specification and the specification.
The bench drives the ports, tells the model about every transfer it sees, and compares every loss request, every
register read and every port handshake with what the model allows. Neither the bench nor the model looks inside the
design.

Testbench
---------

One process generates all three functional clocks (clk_core from ``+period_ns``, 1.111 ns by default, clk_tx 1.000 ns,
clk_ring 10 ns) and runs each domain's bench step at that clock's falling edge. The run's own thread waits on the same
edges and always acts after the steps, so the order of events does not depend on the simulator's scheduling, and a
run repeats exactly for a given seed. scan_clk is held low and scan_mode, scan_en and scan_in are 0 in every run, so
every run also starts the functional clocks through both OCCs with scan_clk idle.

The transmit step plays the scheduler. It offers directed send events first, then retransmissions that the run asked
for, then new packets in round robin over the active connections. A connection gets a new packet only while fewer than
30 of its packets are outstanding against acknowledgments that are at least 40 core cycles old. It samples
tx_send_ready and tx_loss_valid on the falling edge, so a transfer is counted exactly when valid and ready were both
high before a rising edge.

The core step plays the network and the receiver. Each packet is delivered after its path's round trip, with jitter
or a second round trip chosen at random, or dropped. The receiver keeps the cumulative sequence and a 64-bit window
per connection and answers with the cumulative sequence, the 32-bit selective bitmap and the path of the newest
delivered packet. Acknowledgments leave the port at most every second core cycle. The register ring is driven by
tasks that send a 6-byte request and wait for the 6-byte response, one access at a time.

Reference model
---------------

The model keeps the state of the specification's Connection state section (valid, next_seq, una, acked bits, rto,
rto_path, backoff) for every connection, and for every ring entry the sequence, path, retry count and send time of its
last send. It classifies each send event and acknowledgment as the Send events and Acknowledgments sections do, and
counts ACK_COUNT, ACK_DROP_COUNT, SEND_COUNT, SEND_DROP_COUNT and LOSS_COUNT.

Times the ports cannot show are kept as ranges:

* A send is timestamped between 4 and 30 core cycles after it is accepted, plus two cycles for every send accepted in
  the 40 cycles before it.
* An RTT sample is taken between 1 and 12 core cycles after the acknowledgment is presented, and is a range of ticks
  from the two time ranges, one tick wider on each side.
* The smoothed RTT and variance of each pair are intervals, updated with the specification's gains and widened by 0.2
  and 0.6 ticks a sample for the fixed-point rounding. The connection's rto is the interval of ``srtt + 4 x rttvar``
  rounded up to slots. Where the rules for replacing rto cannot decide (the rto_path that a learned connection starts
  with is not specified), the model keeps the union of both outcomes.
* A loss request doubles the connection's rto and sets backoff when the bench sees it. The drain made that decision
  up to the loss port's crossing (and any stall) earlier, so an RTT sample presented in that interval may have come
  after the doubling and replaced it; the model then keeps both outcomes.

For each packet the model allows a loss request in the window

* earliest: send time (low) + ``16 x min(rto_min << retry, 2047)`` ticks - 1 tick
* latest: send time (high) + ``16 x min(rto_max << retry, 2047)`` ticks + 17 ticks + 40 core cycles + the run's drain
  backlog allowance + twice the time the loss port was stalled since the earliest time

where rto_min and rto_max are the lowest and highest rto the connection had between the send and the report. An
acknowledgment that retires the packet more than 76 core cycles before the earliest time forbids the report. One that
arrives later makes it optional, unless the latest time had already passed, in which case the report stays required.
A packet that is not acknowledged in time must be reported exactly once for each send, and with the path and retry
count of that send.

After a transmit reset, every live packet whose report was taken before the reset must be reported once more, and
every live packet that could have expired by the end of the recovery sweep may be reported up to twice. The interface
gives no bound for the sweep, so the bench allows 40,000 core cycles and two slots after the reset ends. Connections
that had a send accepted in the 60 core cycles before the reset are no longer predicted, because that send may have
been lost in the send FIFO. Their counters become ranges and their reports are only checked for fields.

Checks
------

=====================================  ==========================================================================
Check                                  Rule
=====================================  ==========================================================================
Loss request fields                    connection, sequence, path and retry count of the packet's last send;
                                       reserved bits zero
Loss request time                      inside the model's window; never twice for one send
Missing loss request                   at the end of every run, after every connection is acknowledged in full,
                                       each required report has arrived
Counters                               all five counters read over the ring at the end of every run, and after
                                       the directed steps of range and reset_core, inside the model's range
Loss port protocol                     tx_loss_valid and tx_loss_data held until taken
Reset rules                            tx_send_ready and tx_loss_valid low while either reset has been asserted
                                       for more than five tx cycles, in the first two tx cycles after the tx
                                       reset ends, and for 250 core cycles after the core reset ends;
                                       ring_out_valid low while rst_ring_n has been low for four ring cycles
Register ring                          response header with bit 7, the request's op and register; no byte
                                       without a request
=====================================  ==========================================================================

Runs
----

Each run is named by its plusargs (``+test=NAME``). All runs together take about 13 s of Verilator time on the full
design, the longest being long_timeout (about 4 s).

=============  =============================================================================  ======================
Run            What it does and checks                                                        Review cases
=============  =============================================================================  ======================
workload       128 connections in round robin from sequence 0, tx_send_valid held high,       O1, B2, S3
               round trip 2 us at CYCLES_PER_US 900. Over a window of 6,000                   
               acknowledgments offered every second core cycle it measures
               send_interval_milli and ack_interval_milli (ACK_COUNT read before and
               after). Gives the activity for power.
drain          CYCLES_PER_US 128, INITIAL_RTO 1, 8 packets on every connection, none          O2, B2, B3
               acknowledged. The loss port is held off until every entry is due (each
               loss doubles rto), then drained with tx_loss_ready high;
               drain_interval_milli is taken over requests 65 to 1,017 of 1,024.
reset_core     rst_core_n asserted in mid-traffic with a send offered; an                     L1
               acknowledgment while in reset (ignored), one in the first cycle after
               (either way), three during initialization (dropped and counted); a ring
               request in the first ring cycle after, reading STATUS (not ready),
               CYCLES_PER_US 900 and INITIAL_RTO 100; the held send learns its
               connection; acknowledgments of older packets are dropped; counters read.
reset_tx       rst_tx_n asserted in mid-traffic with a send offered, 12 loss requests         L1, S4
               taken before the reset and 24 held in the loss FIFO by tx_loss_ready low;
               each of the 12 is reported again, each of the 24 at least once;
               connection state is kept for the connections that go on.
reset_ring     rst_ring_n asserted in the middle of a request and again while the node        L1
               waits for the core's answer: no response follows. A request starting in
               the first ring cycle after the reset is answered with the kept
               CYCLES_PER_US; core and tx traffic run throughout.
reuse          128 connections at full send rate, round trip 3 or 6 us, INITIAL_RTO 8, so    O2, O4
               rto (about 10 us) exceeds the 8.2 us ring reuse interval and entries are
               reused while linked; 1 % of packets dropped and retransmitted on loss.
long_timeout   CYCLES_PER_US 16. Conn 0 is backed off to retry 7 at the 2,047 us clamp        O3, L4, S2
               and retransmitted once more at retry 7; conns 1 and 2 time out at 400 us
               and double to the clamp; 16 connections with rto 20 sent at every tick
               phase of a slot; 8 entries at 400 us whose first visit falls while the
               drain is held behind by a stalled loss port, so their re-inserts land in
               the slot being drained.
two_path       Conn 5 on path 1 (40 us) first, then alternating with path 0 (4 us): no       O5, S6
               spurious report of a slow-path packet after its first sample. Conn 6 on
               path 0 with its round trip raised from 4 to 30 us: retransmissions give no
               sample, rto doubles until a packet sent once is acknowledged, and no
               losses remain at the end.
range          CYCLES_PER_US and INITIAL_RTO limits, a write to a read-only register, an     L5 (in part)
               unknown register; a full window, sends below una and beyond next_seq, a
               retransmission; acknowledgments below una, beyond next_seq and to an
               unlearned connection; a selective bit beyond next_seq that must not mark
               the ring slot of an outstanding packet; sequence wrap; connection 127.
loss_ready     64 connections, 20 % drops, tx_loss_ready random (50 %), alternating,          B3
               150 cycles low and 30 high, and random (25 %).
collisions     Collisions of the interface's table reachable from the ports: a                S5, collisions table
               retransmission at each offset around its entry's drain visit; a send and an
               acknowledgment of that send in the same cycle; for 12 connections on RTT
               macro 0, two acknowledgments two cycles apart right after the drain
               re-inserts their entries (255-slot horizon), followed by a probe whose
               timeout shows that both samples were applied (2.5 round trips, not 3).
               This run is reserved for the counterexamples of the pipeline model.
=============  =============================================================================  ======================

S1 is checked only as far as every run starts with scan_clk idle; the OCC pulse simulation covers it.

Running the bench
-----------------

``signoff run signoff/pompano_rtx.toml --only design,bench`` builds the bench with Verilator and runs every entry of
the bench's plusargs. To run one test yourself, build the same sources with ``verilator --binary --timing`` and call
the executable with the plusargs below. A run passes when its last line is ``BENCH PASS``. Every run prints progress
every 10 us, the counters it reads and ``FIGURE cycles``.

====================  ===========================================================================================
Plusarg               Meaning
====================  ===========================================================================================
+test=NAME            run name from the table above
+seed=N               seed of the bench's own random numbers (default 1)
+period_ns=X          clk_core period; signoff appends it to every run
+acks=N               workload: acknowledgments in the measurement window (6,000)
+cycles=N             length of the traffic phases of reset_core, reset_tx, reuse and loss_ready
+drain_cycles_per_us  drain: CYCLES_PER_US of the backlog (128); +packets=N sets packets a connection (8)
+taint_cycles=N       reset_tx: window before the reset in which a send may be lost (60)
+watchdog_us=X        watchdog time
+trace                print every transfer with the model's classification
====================  ===========================================================================================

=========================  ====  ================================================================================
Figure                     Goal  Measured as
=========================  ====  ================================================================================
send_interval_milli        2000  tx cycles with tx_send_valid high per accepted send, x 1000, workload window
ack_interval_milli         2000  2 x offered / (ACK_COUNT after - before), x 1000, workload window
drain_interval_milli       1000  core cycles between loss requests 65 and 1,017 of the drain backlog, x 1000
=========================  ====  ================================================================================

The workload also prints ``measure_start_ns`` and ``measure_end_ns`` for the power window.

What is not checked
-------------------

* Connections at or above NUM_CONN cannot be sent at the default NUM_CONN of 128, because the connection field has
  7 bits, and the bench may not override parameters. Connection 127 is checked as in range.
* The exact rounding of the RTT estimator, the rto_path that a learned connection starts with, and which of two
  collisions happened first inside the core are not observable; the model allows every outcome the specification
  allows.
* The ring's error bit is checked to be clear for valid accesses only. The interface does not say when it is set.
* Scan shift, capture and the OCC pulses are covered by their own simulations, not by this bench.
* The acknowledgment-to-RTT latency (B4) cannot be seen from the ports. Only its outcome is checked, in collisions.
* Sends accepted in the 60 core cycles before a transmit reset, and the connections they belong to, are checked only
  for fields and counter ranges.

Open failures
-------------

These checks fail on the design as it stands and stay in the bench.

* reuse (seeds 1, 2 and 4 to 8) and reset_tx (seeds 4, 5 and 7): a loss request arrives after the window the interface
  gives, or not at all before the packet is acknowledged at the end of the run. The packet's ring entry was still
  linked in the wheel at the deadline of an earlier packet of the same ring slot, sent while rto was backed off. A send
  that finds in_wheel set keeps that link, so the entry is first visited at the old deadline, up to the difference of
  the two timeouts late (seq 102 of conn 18 in reuse seed 1: own deadline 45.7 us, first visit after 59 us). The
  interface promises the end of the slot of the packet's own deadline unless rto fell after the packet was sent.
* reset_tx (seed 3): a packet whose loss request was taken after the tx reset, while the recovery sweep was still
  running, is reported a second time for the same send. The interface allows repeats only for packets that were out
  of the wheel when the tx domain left reset.
* reset_tx (seeds 6 and 8): while the recovery sweep runs, a send that is next in sequence inside the window is
  dropped as stale during a burst to one connection, and every later send of that connection is dropped too.

With ``+test=drain +drain_cycles_per_us=16 +packets=6``, where a backlog spans many slots of about nine entries, the
drain gives 1,071 core cycles a request x 1000 against the specification's one entry per cycle. At the default
CYCLES_PER_US of 128 it gives 997.
