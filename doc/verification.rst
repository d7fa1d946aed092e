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
run repeats exactly for a given seed. scan_in is 0 in every run. Every run starts the functional clocks through both
OCCs with scan_clk idle and scan_mode and scan_en at 0, and every run but occ_capture keeps them so.

The bench's localparam ``NUM_CONN`` is 96, the specification's number of resident connections at the top's default.
Connection numbers 96 to 127 still fit the 7-bit field, so the bench can send and acknowledge them, and every
per-connection table of the bench and the model has 128 rows.

The transmit step plays the scheduler. It offers directed send events first, then retransmissions that the run asked
for, then new packets in round robin over the active connections. A connection gets a new packet only while fewer than
30 of its packets are outstanding against acknowledgments that are at least 40 core cycles old. The interface gives no
latency from an acknowledgment to its effect on the classification of a later send, and sends offered 12 core cycles
after the acknowledgment they depend on have been seen dropped, so the bench keeps this margin. The step samples
tx_send_ready and tx_loss_valid on the falling edge, so a transfer is counted exactly when valid and ready were both high
before a rising edge.

The core step plays the network and the receiver. Each packet is delivered after its path's round trip, with jitter
or a second round trip chosen at random, or dropped. The receiver keeps the cumulative sequence and a 64-bit window
per connection and answers with the cumulative sequence, the 32-bit selective bitmap and the path of the newest
delivered packet. Acknowledgments leave the port at most every second core cycle, or every third where a run asks
for it. The register ring is driven by
tasks that send a 6-byte request and wait for the 6-byte response, one access at a time.

Reference model
---------------

The model keeps the state of the specification's Connection state section (valid, next_seq, una, acked bits, rto,
rto_path, backoff) for every connection, and for every ring entry the sequence, path, retry count and send time of its
last send. It classifies each send event and acknowledgment as the Send events and Acknowledgments sections do, and
counts ACK_COUNT, ACK_DROP_COUNT, SEND_COUNT, SEND_DROP_COUNT and LOSS_COUNT. Events to connections 96 to 127 are
dropped and counted. A learned connection starts with backoff set, so its first RTT sample replaces INITIAL_RTO
whatever its path.

Times the ports cannot show are kept as ranges:

* A send is timestamped between 4 and 30 core cycles after it is accepted, plus two cycles for every send accepted in
  the 40 cycles before it.
* An RTT sample is taken between 1 and 12 core cycles after the acknowledgment is presented, and is a range of ticks
  from the two time ranges, one tick wider on each side. An acknowledgment within 64 cycles of the send's timestamp may
  or may not give a sample. One within 64 cycles of a first retransmission may give a sample from the first send's
  time, the known weakness of the Ordering rules.
* The smoothed RTT and variance of each pair are intervals, updated with the specification's gains and widened by 0.2
  and 0.6 ticks a sample for the fixed-point rounding. The connection's rto is the interval of ``srtt + 4 x rttvar``
  rounded up to slots. Where the rules for replacing rto cannot decide, the model keeps the union of both outcomes.
* A loss request doubles the connection's rto and sets backoff when the bench sees it. The drain made that decision
  up to the loss port's crossing (and any stall) earlier, so an RTT sample presented in that interval may have come
  after the doubling and replaced it, and the model then keeps both outcomes.
* An acknowledgment that retires a retransmission within 16 cycles of its timestamp may be judged before it, which
  makes the retransmission stale. The send counters then become ranges.

For every ring slot the model tracks the wheel slot where its entry is linked, as the range of times at which the
wheel pointer reaches that slot. A send into an entry that is not linked links it at the slot of its own timeout. A
send into a linked entry keeps that slot. A drain visit, taken once its latest time has passed, unlinks the entry
(drop or expiry) or links it again at the slot of its timeout, and where the acknowledgment or timeout times leave
both open, the model keeps both. A loss request unlinks its entry. A send that falls inside the window of a visit
keeps the old slot, the next slot or the slot of the visit's re-insert, whichever is latest.

For each packet the model allows a loss request in the window

* earliest: send time (low) + ``16 x min(rto_min << retry, 2047)`` ticks - 1 tick
* latest: the end of its own timeout's slot, send time (high) + ``16 x min(rto_max << retry, 2047)`` ticks + 17
  ticks, or the end of the slot that it kept at its send if that is later, plus 40 core cycles of crossing, the run's
  drain backlog allowance and twice the time the loss port was stalled since

where rto_min and rto_max are the lowest and highest rto the connection had between the send and the report. An
acknowledgment that retires the packet more than 76 core cycles before the earliest time forbids the report. One that
arrives later makes it optional, unless the latest time had already passed, in which case the report stays required.
A packet that is not acknowledged in time must be reported exactly once for each send, and with the path and retry
count of that send. A report of the previous copy may still arrive after a retransmission, but no later than the
retransmission's latest timestamp plus the crossing.

A transmit reset is modelled as the Resets table states. The recovery sweep is taken to end within 2 x NUM_CONN
cycles plus one cycle per packet it may insert, plus 40 cycles for the synchronizers, on an idle block. Under traffic,
acknowledgments take up to every second cycle from its reads and sends about half the cycles from its inserts, so the
model allows four times that figure. Then:

* every live packet whose report was taken before the reset must be reported exactly once more,
* every live packet that expired before the reset with its request lost must be reported once,
* a packet whose report is taken between the reset's end and the sweep's end may be reported once more,
* each of these repeats is due by the end of the slot after the sweep's end, plus the backlog and crossing, or by its
  own latest time under the doubled rto if that is later.

Connections that had a send accepted in the 60 core cycles before the reset are no longer predicted, because that send
may have been lost in the send FIFO. Their counters become ranges and their reports are only checked for fields. A send
accepted while rst_core_n is low is lost with the send FIFO.

Checks
------

=====================================  ==========================================================================
Check                                  Rule
=====================================  ==========================================================================
Loss request fields                    connection, sequence, path and retry count of the packet's last send;
                                       reserved bits zero
Loss request time                      inside the model's window; never twice for one send, except after a tx
                                       reset as the model allows
Missing loss request                   at the end of every run, after every connection is acknowledged in full,
                                       each required report has arrived
Counters                               all five counters read over the ring at the end of every run, and after
                                       the directed steps of range, reset_core and collisions, inside the
                                       model's range
Out-of-range connections               SEND_DROP_COUNT and ACK_DROP_COUNT rise by exactly the number of events to
                                       connections 96 to 127, and no resident connection changes
Deadline inside a slot                 a packet whose deadline falls inside a slot is reported by the end of the
                                       slot after its deadline (review case S2)
Recovery sweep on an idle block        every repeat after the tx reset by 12 tx cycles + (20 + 2 x NUM_CONN +
                                       2 x packets + 40) core cycles + one slot after the reset ends
Loss port protocol                     tx_loss_valid and tx_loss_data held until taken
Reset rules                            tx_send_ready and tx_loss_valid low while either reset has been asserted
                                       for more than five tx cycles, in the first two tx cycles after the tx
                                       reset ends, and for 250 core cycles after the core reset ends;
                                       ring_out_valid low while rst_ring_n has been low for four ring cycles
Reset edges                            tx_send_ready and tx_loss_valid low from E4, the fourth clk_tx rise
                                       after rst_tx_n or rst_core_n falls (two rises through the synchronizer,
                                       one through the reset of the port flops), up to R3, the third rise after
                                       the pin rises
Drain behind by a lap                  drain_lap: after a stall of 325 slots, every report within 2 core cycles
                                       for each entry and each stalled slot, plus 100, of the stall's end;
                                       without a stall, every report within 3,072 + 200 core cycles of the
                                       latest due time
Sparse drain interval                  drain: over the middle 80% of each sparse burst, at most 1,000 core
                                       cycles a request x 1000
Register ring                          response header with bit 7, the request's op and register; no byte
                                       without a request; a forwarded upstream response leaves unchanged and
                                       whole, before or after the node's own response, never inside it
Capture pulses                         over each test session of occ_capture, ACK_DROP_COUNT rises by exactly
                                       1, and SEND_DROP_COUNT by exactly 2 more than the held send's transfers
                                       at scan_clk edges
=====================================  ==========================================================================

Runs
----

Each run is named by its plusargs (``+test=NAME``). The twelve runs of design.json form the bench that the sign-off
command runs on the RTL and on both netlists. occ_capture is a run of the same testbench that the sign-off
configuration lists as an extra bench, so it counts for coverage and mutants but is not simulated on the netlists
(see Limits) and does not count at a release. It also could not join design.json, whose bench holds at most twelve
runs. The twelve runs take 9.9 s of Verilator wall time together on the full design (seed 1), the longest being
long_timeout (2.1 s), reuse (1.2 s) and drain (1.1 s).

=============  =============================================================================  ======================
Run            What it does and checks                                                        Review cases
=============  =============================================================================  ======================
workload       96 connections in round robin from sequence 0, tx_send_valid held high,        O1, B2, S3
               round trip 2 us at CYCLES_PER_US 900. Over a window of 6,000
               acknowledgments offered every second core cycle it measures
               send_interval_milli and ack_interval_milli (ACK_COUNT read before and
               after). Gives the activity for power.
drain          CYCLES_PER_US 128, INITIAL_RTO 1, 8 packets on every connection, none          O2, B2, B3
               acknowledged. The loss port is held off until every entry is due (each
               loss doubles rto), then drained with tx_loss_ready high;
               drain_interval_milli is taken over requests 65 to 761 of 768. Every
               row is then left at rto 256 with backoff set by the drain. A sample on
               path 5 (about 11 slots) must replace that rto, a smaller one on path 6
               (about 2.5 slots) must leave it, and a probe on each row must be
               reported once at the path 5 timeout (about 34 slots). Then, after a core
               reset, at CYCLES_PER_US 16 and INITIAL_RTO 2047 (no loss doubles it),
               40 packets to fill the loss FIFO and bursts of 1, 2, 3, 5 and 9 packets
               a slot in connection order and 9 a slot in random order, over 48, 32,
               32, 32, 24 and 24 consecutive slots. tx_loss_ready is low from 2,040
               slots after the first send until 4 slots after the last timeout (about
               220 slots), then high. Each burst's drain interval is printed.
drain_lap      CYCLES_PER_US 16. 40 packets with rto 2 stall the drain behind              none
               tx_loss_ready low, 24 with rto 10, sent 9 slots apart, fall due across
               the stalled slots, and the loss port opens 325 slots after the first
               send, more than a lap. Then, after a core reset, 32 packets on each
               connection sent at CYCLES_PER_US 1023 with rto 2047 are linked 255
               slots ahead; at CYCLES_PER_US 16 the drain links them 255 slots ahead
               lap by lap, spread over the slots it takes, until all fall due within a
               few slots and the drain ends up more than a lap behind without a stall.
reset_core     rst_core_n asserted in mid-traffic with one send held offered and no           L1
               other; an acknowledgment while in reset (ignored), one in the first
               cycle after (either way), three during initialization (dropped and
               counted); a ring request in the first ring cycle after, reading STATUS
               (not ready), CYCLES_PER_US 900 and INITIAL_RTO 100; the held send learns
               its connection; acknowledgments of older packets are dropped; counters
               read. After the traffic, eight rst_core_n pulses alone of 3 to 12 core
               cycles, 0.05 to 0.95 ns after a clk_tx rise, with sends to conn 127
               offered in every cycle and, in every second one, loss requests waiting
               behind tx_loss_ready low.
reset_tx       rst_tx_n asserted in mid-traffic with a send offered, 12 loss requests         L1, S4
               taken before the reset (batch A) and 24 held in the loss FIFO by
               tx_loss_ready low (batch B). Each batch A packet is reported again, each
               batch B packet at least once, and traffic goes on. Then, with every
               packet acknowledged and no traffic, 12 packets reported once (batch C)
               and a second tx reset: each is reported once more within the sweep's
               idle bound. Last, with batch C acknowledged, twelve rst_tx_n pulses of 3
               to 12 cycles, 0.05 to 0.95 ns after a clk_tx rise, with sends to conn
               127 offered in every cycle.
reset_ring     rst_ring_n asserted in the middle of a request and again while the node        L1
               waits for the core's answer: no response follows. A request starting in
               the first ring cycle after the reset is answered with the kept
               CYCLES_PER_US; core and tx traffic run throughout. Then nine upstream
               response frames (bit 7 of byte 0 set, a different value in each byte) are
               sent between reads, two alone and seven behind a read of our own, placed
               0 to 5 cycles after it with 0 to 2 idle cycles between bytes so that the
               answer becomes ready inside the frame; every byte on ring_out is compared.
reuse          96 connections at full send rate, round trip 3 or 6 us, INITIAL_RTO 8,         O2, O4
               so rto (about 10 us) exceeds the ring reuse interval (about 6 us) and
               entries are reused while linked; 1 % of packets dropped and
               retransmitted on loss. Reports that keep an earlier packet's slot are
               checked against that slot.
long_timeout   CYCLES_PER_US 16 (one tick per core cycle). Conn 0 is backed off to retry      O3, L4, S2
               7 at the 2,047 us clamp and retransmitted once more at retry 7; conns 1
               and 2 time out at 400 us and double to the clamp; 32 connections with rto
               20 sent 17 cycles apart, so their deadlines fall at every tick of a slot,
               each reported by the end of the slot after its deadline and not a lap
               later; 20 entries at 240 us and 8 at 400 us whose first visit falls while
               the drain is held behind by a stalled loss port, so their re-inserts land
               in the slot being drained.
two_path       Conn 5 on path 1 (40 us) first, then alternating with path 0 (4 us): no        O5, S6
               spurious report of a slow-path packet after its first sample. Conn 6 on
               path 0 with its round trip raised from 4 to 30 us: retransmissions give no
               sample, rto doubles until a packet sent once is acknowledged, and no
               losses remain at the end. Then three rounds on idle connections: 24
               entries in ring bank 11 wait, due, behind a full loss FIFO and are
               retransmitted in send order, and the loss port opens 0, 10 or 20 core
               cycles later. The drain's reads then meet merges still waiting for the
               bank, and every retransmission is reported once with retry 1.
range          CYCLES_PER_US and INITIAL_RTO limits, a write to a read-only register, an      L5
               unknown register; a full window, sends below una and beyond next_seq, a
               retransmission; acknowledgments below una, beyond next_seq and to an
               unlearned connection; a selective bit beyond next_seq that must not mark
               the ring slot of an outstanding packet; sequence wrap; connection 95.
               Every other resident connection then holds packets 700 and 701 in the
               wheel while each of connections 96 to 127 gets a retransmission, a new
               packet and a learning send of those numbers and two acknowledgments of
               both packets. The drop counters rise by exactly 96 and 64. Every witness
               then gets an acknowledgment of 710, beyond next_seq, which is dropped and
               must leave its row alone, and one of 700 whose bitmap names only unsent
               packets, which is taken and acknowledges nothing (seq 700 lies in ring
               slot 28). Every witness packet (and seq 702 after it) is reported once
               with retry 0, and conn 50 stays unlearned.
loss_ready     First, at CYCLES_PER_US 900 and rto 4 with tx_loss_ready low, 88 connections   B3, Loss requests
               send once; 22 are left to expire and 66 are sent again two slots later and
               cumulatively acknowledged five slots after that, about 2,600 core cycles
               before their timeouts, while the 22 hold the drain behind a full loss FIFO.
               The port opens 16 slots after the first send: exactly the 22 are reported.
               Then, on the 66 with no RTT sample yet, the same stall with sequence 1: 22
               are left to expire; the other 44 send sequence 1 again and then sequence 2,
               and five slots later sequence 2 alone is acknowledged selectively, whose
               first sample sets rto to 15 while two of them wait in the held decision
               stages. The port opens 16 slots after the first send: exactly the 22 are
               reported, since the 44 time out 30 slots after their second send.
               Then 64 connections, 20 % drops, tx_loss_ready random (50 %), alternating,
               150 cycles low and 30 high, random (25 %), and 3,000 cycles low and 200
               high.
collisions     Collisions of the interface's table reachable from the ports: a                S5, collisions table
               retransmission at each offset around its entry's drain visit; a send and an
               acknowledgment of that send in the same cycle; for 12 connections on RTT
               macro 0, two acknowledgments two cycles apart right after the drain
               re-inserts their entries (255-slot horizon), followed by a probe whose
               timeout shows that both samples were applied (2.5 round trips, not 3); an
               acknowledgment of older packets at 14 offsets inside a burst of sends to
               the same connection; an acknowledgment 4 to 40 cycles after a first
               retransmission (the pipeline model's second counterexample). Then conns
               92 to 95 with 32 packets outstanding each get one acknowledgment around
               ring slot 28 (seq 28 or 60 selectively acknowledged while 27 or 29 is not,
               seq 28 retired cumulatively, seq 28 left out between selective bits); the
               packets left out must be reported and the acknowledged ones never. Slots
               holding 1, 3, 5 and 7 entries of conns 14 to 18 fall due while
               tx_loss_ready is low for about 20 slots and are drained once it rises.
               Then conn 74, whose seq 0 is outstanding, sends seq 1 to 32 and is
               acknowledged to 5 and then to 20, with sends up to one past each limit.
               Exactly seq 32, 37 and 52 are past a full window. Last, eight unlearned
               connections are acknowledged three cycles apart after 60 slots, so that
               each RTT write but the last waits behind the next sample's read, and
               again on the same pairs after 6 slots. Each probe must fall due at about
               197 slots, the timeout of both samples together.
occ_capture    16 acknowledgments and 16 sends to conn 127 with scan_clk running in func      none
               mode, counters read. Then four test sessions, each as Clocking and resets
               (Test entry and exit, Shift and capture) describes them: three scan_clk
               pulses at scan_mode 0, scan_en and scan_mode raised while scan_clk and
               clk_ring are low, four pulses to settle, six shift pulses, a capture
               window of two pulses 10 ns apart with scan_en low, shift until a held
               send is taken and two pulses more, then test exit with scan_clk low. No
               port shows the domain clocks, so the run counts their pulses by the
               transfers that they clock. In the window an acknowledgment to conn 127
               is offered on every second clk_core rise from the trigger (odd rises in
               sessions 0 and 2, even ones in 1 and 3), so exactly two consecutive
               pulses take exactly one, and a send to conn 127 is held valid with
               tx_send_ready high, so two clk_tx pulses take it twice. In shift the
               acknowledgments are offered only between scan_clk edges and the send is
               counted at every scan_clk edge that finds tx_send_ready high, so a PLL
               pulse outside the window raises a drop counter. ACK_DROP_COUNT and
               SEND_DROP_COUNT are read in func mode after each session. The same
               traffic with scan_clk idle ends the run.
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
+lap_stall=N          drain_lap: slots from the first send to the end of the stall (325)
+watchdog_us=X        watchdog time
+trace                print every transfer with the model's classification
====================  ===========================================================================================

=========================  ====  ================================================================================
Figure                     Goal  Measured as
=========================  ====  ================================================================================
send_interval_milli        2000  tx cycles with tx_send_valid high per accepted send, x 1000, workload window
ack_interval_milli         2000  2 x offered / (ACK_COUNT after - before), x 1000, workload window
drain_interval_milli       1000  core cycles between loss requests 65 and 761 of the drain backlog, x 1000
=========================  ====  ================================================================================

The workload also prints ``measure_start_ns`` and ``measure_end_ns`` for the power window. The drain intervals of
the sparse bursts are printed on the run's progress lines and checked there, not given as figures.

What is not checked
-------------------

* The exact rounding of the RTT estimator, which of two collisions happened first inside the core, and whether an
  acknowledgment just after a retransmission took a sample are not observable. The model allows every outcome the
  specification allows.
* The pace of the recovery sweep under traffic is not given by the interface. The model's allowance of four times the
  idle figure is the bench's own, and only the idle case is held to the interface's bound.
* A send that depends on an acknowledgment less than 40 core cycles old is never offered, because the interface does
  not say when an acknowledgment takes effect for send classification.
* The ring's error bit is checked to be clear for valid accesses only. The interface does not say when it is set.
* Scan shift is covered by its own simulation. occ_capture sees the capture pulses of clk_core and clk_tx only
  through the transfers that they clock, so pulse widths, glitches and the clk_ring domain are left to the OCC pulse
  simulation. A single PLL pulse of clk_core in shift shows only if it meets an acknowledgment offer, and these cover
  about four of the nine clk_core cycles of each tester cycle.
* In the RTL and the synthesized netlist a shift pulse clocks the logic as a functional cycle. On the final netlist
  it moves the scan chains instead, through the drop counters among other flops, so occ_capture cannot pass
  gate-level simulation there. It is therefore an extra bench, which the gate-level runs leave out.
* The acknowledgment-to-RTT latency (B4) cannot be seen from the ports. Only its outcome is checked, in collisions.
* Sends accepted in the 60 core cycles before a transmit reset, and the connections they belong to, are checked only
  for fields and counter ranges.
* The edge at which the core halves of the FIFOs take a reset cannot be seen at the ports, so only the tx port's
  edges are checked.
* The pipeline model's first counterexample (a second loss request after a tx reset) is allowed by the model in every
  run, but no run steps the reset time across a slot to force it.

Open failures
-------------

No run fails on the design as it stands, on seeds 1 to 8 (each run with ``+seed=N``).

On the design as it stands the sparse bursts give 992 (1 a slot), 988 (2), 982 (3), 992 (5), 994 (9) and 994 (9,
random order). The burst intervals are timed at the tx port, whose transfers fall on clk_tx edges, so one clk_tx
period is taken off each span. A single lost core cycle in a span still reads above 1,000.

Coverage
--------

You measure line and branch coverage of the RTL over all runs of the bench with
``signoff run signoff/pompano_rtx.toml --only lock,design,bench,coverage``. The bar is 90% of lines and 90% of
branches, counting each module once however many instances it has. The last run (``make function`` on the RTL of
commit 775e48b) gave these figures, with no exclusion in signoff/pompano_rtx.toml:

========  ===============  =======  ==================================================================================
Measure   Covered          Result   Not covered
========  ===============  =======  ==================================================================================
Lines     1,143 of 1,143   100%     none, with occ_capture; by the bench alone 99.7%, without the two scan_clk
                                    processes of occ (``scan_select_q`` and ``arm_q``)
Branches  521 of 522       99.8%    reg_ring (rtl/reg_ring.sv, line 160), the ring side waiting in NODE_PENDING while
                                    the synchronized acknowledge is still high; 99.8% by the bench alone
========  ===============  =======  ==================================================================================

The occ lines run only on scan_clk edges, which no run of the bench gives. occ_capture, the extra bench, gives them;
the bench alone, which is what binds at a release, reaches 99.7% of lines and 99.8% of branches (the check's notes).
The reg_ring branch needs a request frame that ends while the ring still sees the acknowledge of an abandoned access.
After a ring reset the core side drops that acknowledge within a few core cycles and the ring sees it low about three
ring cycles after the reset, while a request frame takes six, so no port sequence was found that reaches it. Neither
is excluded, because the bar holds without them.

Mutants
-------

You run the mutant check with ``signoff run signoff/pompano_rtx.toml --only lock,design,bench,mutants``. It draws 30
mutants over all modules, of which 26 must be caught, and 20 in control logic, of which 14 must be caught. The last two
runs took 19 and 48 minutes at four jobs, most of it in equivalence proofs of the survivors that did not finish.

With the bench as it stood before the checks below, it caught 25 of the 30 and passed the control draw. Each of the
five survivors got a directed check. Run again with them, it caught 28 of 30 and 16 of 20:

==============================================  ===============================================  ===========
Survivor                                        Check added                                      Result
==============================================  ===============================================  ===========
conn_table: bit 28 of row 40's acked word       range: on every witness connection, an           caught by
inverted on the acknowledgment read port        acknowledgment of 700 that acknowledges          range
                                                nothing, so seq 700 in ring slot 28 must still
                                                be reported
bank_merge_engine: the drain hold-back of bank  two_path: three rounds of 24 due entries in      caught by
11 stuck open                                   bank 11, retransmitted while the drain reads     two_path
                                                them
conn_table: row 74's acknowledgment write       range: on every witness connection, an           caught by
enable inverted                                 acknowledgment beyond next_seq, followed by a    range
                                                new packet that needs an unchanged una
occ: the arming flop's input stuck at 1 in      none in that run. occ_capture was added          survives
OCC A                                           later, and its patch fails it (see below)
drain_engine: list 0's candidate stuck at 1 in  none. The list select was replaced with the     gone with
the list select                                 list queue (specification, Timer wheel)          the code
==============================================  ===============================================  ===========

The slot-28 check of collisions (conns 92 to 95) had not caught the first survivor, because the mutant inverts the bit
of row 40 alone. The checks in range reach every resident row instead. The drain hold-back shows only when the drain
reads an entry whose merge is still held in the send path, which needs the bank queue full. In two_path the drain's
own reads keep bank 11 busy, so the merges of the retransmissions wait. Two of the three rounds (loss port opened 0
and 10 cycles after the retransmissions are queued) catch it. Tried alone, the first round caught it with the loss
port opened at any of 0, 5, 15, 25, 30 and 40 cycles.

The OCC survivor changes the clock only after scan_clk has toggled, and every run held scan_clk low. With the arming
flop stuck at 1, OCC A fires one burst at the first scan_clk edge and never again, so no capture window of clk_core
gets a pulse. The OCC pulse simulation catches it: run once with ``arm_q <= 1'b1`` applied as a
patch, it reported ``OCC PULSE FAIL``, because no capture window of clk_core or clk_tx got its two PLL pulses. Because
that simulation is not one of the benches, the survivor got the occ_capture run, which drives test entry, shift,
capture and exit through the ports and counts the capture pulses by the transfers that they clock (see Runs). In every
capture window exactly one acknowledgment to conn 127 must be taken, so ACK_DROP_COUNT rises by 1. The bench may not
reach inside the design, so the OCC outputs are not probed directly.

The drain list survivor lay in a list select that took list 0 and list 1 of one record. The drain now queues the
lists of up to four records and starts them on either of two lanes, so that select and its survivor are gone. The
mutant check has not yet been run on the new drain engine.

The last run of the check left seven survivors. The two in the main draw are the OCC and drain list survivors above.
Each of the five in the control draw got a directed check or the reason why none can see it:

==============================================  ===============================================  =================
Survivor                                        Check added                                      Result
==============================================  ===============================================  =================
conn_table: one row's backoff bit stuck at 1    drain: on every row, a path 6 sample smaller     caught by drain
on the RTT read port (96)                       than the path 5 rto must leave it, so the probe
                                                falls due at about 34 slots
conn_table: one row's backoff term stuck at 0   drain: on every row, a path 5 sample smaller     caught by drain
on the RTT read port (101 and 109)              than the backed-off rto of 256 slots must
                                                replace it
rtt_unit: write_pending cleared when the write  collisions: samples three cycles apart on        caught by
gives way to a read (100)                       eight pairs, then a second sample on each pair,  collisions
                                                so the probe falls due at about 197 slots
send_unit: state_at_next cleared while the      none                                             survives
classify stage holds (103)
==============================================  ===============================================  =================

Run again with these checks (the CI on a clean clone), the mutant check passed with three survivors: the occ, drain
list and classify-stage mutants. Its equivalence proofs of the survivors were killed for memory beside the flow's
placement there. Each mutant was also written by hand as a patch in
tests/cases/mutants, applied to a scratch checkout and run with ``signoff run signoff/pompano_rtx.toml --only
design,bench``. The OCC survivor's patch was added with occ_capture, applied to a copy of the tree and run with
``signoff run signoff/pompano_rtx.toml --only design,bench --out build/signoff/bench -j 4``, with occ_capture added
to design.json's runs for that copy, since the bench item does not run an extra bench. The mutant check has not been
run with occ_capture. With occ_capture as a bench run, the same command passed all 18 items on the unchanged RTL
(design 14 of 14 in 6 s, bench 18 of 18 in 44 s), and with it as the extra bench 17 of 17.

=============================  ========================================================================================
Patch                          What the bench reported
=============================  ========================================================================================
rto_backoff_stuck_1            drain failed with one mismatch: the probe of conn 57 came 8.2 slots after its send,
                               ``before its timeout, earliest 30011.6 ns (sent 25466.5 ns, rto 32..35)``
rto_backoff_stuck_0            drain failed with two mismatches: ``conn 57 probe seq 10 reported 0 times within 60
                               slots, expected once at rto 32..35``, and the same packet missing at the end
rtt_write_pending_lost         collisions failed with seven mismatches: seven probes came 20.9 to 22.2 slots after
                               their sends, ``before its timeout`` against a model rto of 191 to 207 slots. The eighth,
                               whose write had no read behind it, came at 202.7 slots
state_at_next_hold_0           all 17 items passed
occ_arm_stuck_1                occ_capture failed with five mismatches, the other 11 runs passed. ACK_DROP_COUNT rose by
                               0 in each of the four sessions, ``clk_core capture window 0: ACK_DROP_COUNT rose by 0,
                               expected 1 from two consecutive pulses``, and read 32 at the end against the model's 36.
                               SEND_DROP_COUNT rose by the expected 9 in each session
=============================  ========================================================================================

The OCC patch gives occ a parameter that holds the arming flop's input at 1 and sets it on ``u_occ_core`` alone, so
OCC B stays as designed, as in the mutant. The OCC pulse simulation's three-pulse patch
(tests/cases/occ_three_pulses.patch) was run through the bench the same way. occ_capture failed with eight mismatches.
ACK_DROP_COUNT rose by 2 in the two sessions with acknowledgments on odd rises and by 1 in the other two, and
SEND_DROP_COUNT rose by 10 against 9 in all four.

The backoff mutants sit in one row's term of the read multiplexer, and the log does not say which row, so the check
runs on all 96 rows. The two patches take row 57, and you can change the row in the patch. A scratch copy whose row
was chosen by a plusarg was run with drain for every row: each of the 96 rows failed, for stuck at 1 and for stuck at
0. In drain every row reaches the check with backoff set by its losses and rto_path still 0 from the reset, so the
path 5 sample is judged on the backoff bit alone. Each row's backlog is acknowledged first, while its newest packet is
a retransmission, so that acknowledgment gives no sample.

The write-pending mutant loses a macro write only when the next sample arrives exactly three cycles later, because
that sample's read takes the single port in the cycle the write needs. The rto of the lost sample is still right,
because the timeout stage reads the write register. The loss shows at the next sample of the same pair, once another
pair's update has replaced the write register. That sample then finds an empty pair and restarts from itself. In
collisions it gives about 18 slots instead of 197.

The state_at_next mutant changes the flop only in cycles where the classify stage neither takes an event nor
refreshes its state. class_fresh is set in exactly the cycles after a take or a refresh, and every use of
state_at_next (the new-packet and retransmission cases, and through them accept, drop, the commit, the bypass and
the merge's retransmit flag) is qualified by class_fresh. send_wr_new also carries it when nothing commits, but
conn_table reads it only together with send_wr_en. The cleared value is therefore never read, and no port sequence was
found that shows it. A Yosys SAT comparison of send_unit with and without the mutant, with send_wr_new masked by the
commit, found no difference within 9 cycles of an all-zero start, and its induction did not close. The miter below
closes it with the two copies' flops as invariants.

Survivor proofs
~~~~~~~~~~~~~~~

The classify-stage survivor is answered by a proof on the unit alone. You run it, with a broken input, by
``make mutant-proofs`` (tests/formal/run_proofs.sh). The script copies the RTL and tests/formal to build/formal, builds
the mutant there from its patch, and runs SymbiYosys with the smtbmc engine and Yices. Every run has 900 s and 8 GB.
The script fails on any proof that ends other than PASS, timed-out or undecided proofs included, and on a broken input
that gives no counterexample. The mutant check itself was not run again, so it still lists the survivor.

The send_unit proof (tests/formal/send_state_miter.sv) is a miter of send_unit and the mutant, which is built from
state_at_next_hold_0.patch. Both copies power up in the same state and are reset in the first cycle. Every input is
free, and every output is compared in every cycle, except that send_wr_new is compared only while send_wr_en is high,
because conn_table reads it only then. send_unit holds no SRAM either. Its invariants (send_state_invariants.sv) are that
every flop of the two copies except state_at_next is equal, and that state_at_next is equal whenever class_fresh is
set.

The broken input is run as a bounded check without the invariants, and must fail. state_at_next_refresh_0.patch is a
second send_unit mutant, which clears
state_at_next on a refresh, so that the held event is judged against a cleared value. The last run of
``make mutant-proofs`` gave these results, in 61 s in all:

==================  ======  =====  ===================================================================  ======
Run                 Mode    Depth  Result                                                               Time
==================  ======  =====  ===================================================================  ======
send_state          prove   4      PASS, by k-induction that closed over one step                       12 s
send_state_bad      bmc     16     FAIL at step 5: after a refresh the design takes the held event as   48 s
                                   a new packet and the mutant drops it
==================  ======  =====  ===================================================================  ======

The OCC survivor has no unit proof. The OCC pulse simulation catches it.

Window limits on conn 74
~~~~~~~~~~~~~~~~~~~~~~~~

A window probe on conn 74 was taken out of collisions after it disagreed with the model: SEND_DROP_COUNT read 1
against 3 to 13 and SEND_COUNT 1,079 against 1,067 to 1,077, and seq 32 to 51 were never reported. The bench was at
fault, not the design. Rebuilt with each acknowledgment given as soon as the port has taken the last send of its
group, the probe fails the same way, with SEND_DROP_COUNT 2 and SEND_COUNT 1,078 against the same ranges. That last
send is past the full window when the port takes it, but the core classifies it 4 to 30 core cycles later, after the
acknowledgment has moved una, and takes it as a new packet. The interface leaves that order free. The model
classifies a send when the port takes it and counts the send as dropped. The missing reports follow from the Timer
wheel section: every loss request of conn 74 doubles its rto, which reached its clamp of 2,047 slots after seven of
them, so the other packets fell due after the end of the run and were acknowledged by its final step.

The check now in collisions waits 100 core cycles after each group before the acknowledgment and 40 cycles after it
before the next group. Block and model agree on it: exactly seq 32, 37 and 52 are dropped.

Netlist and layout checks
-------------------------

What the bench cannot see is checked on a layout database by the project's own scripts. Each has a broken-input twin
in tests/cases that must fail, and each fails on a missing tool or file, an unparsed line or a time-out. You run them
all with ``make own-checks ODB=<database>``; ``make signoff`` runs them on the final database.

==============================  ===========================================================  ========================
Check                           What it holds                                                Make targets
==============================  ===========================================================  ========================
Scan shift simulation           a pattern shifted through each of the 48 chains appears at   scan-shift, -bad
                                its scan_out after exactly the chain's length
Reset check                     no control output is unknown after each reset (Icarus,       reset-xcheck-netlist,
                                four-state)                                                  reset-xcheck-bad
OCC pulse simulation            two full-period pulses per capture window in each domain,    occ-pulse-netlist,
                                none outside, across both scan_en changes                    occ-pulse-bad
SLVT share                      at most 28% of standard cells                                check-slvt, -bad
Scan chains                     at most 400 flops, one domain a chain, no chain ending on a  check-scan-chains, -bad
                                synchronizer's first stage, the plan's chain counts
Clock tree                      insertion delay (OCC included) at most 350 ps and skew at    check-clock-tree, -bad
                                most 80 ps in each domain, at the slow corner, in func,
                                shift and capture
Floorplan                       utilization, keep-outs, pin sides, macro orientation,        check-floorplan, -bad
                                routing layers
Acknowledgment to RTT write     at most 11 core cycles, alone and back to back               unit-benches
==============================  ===========================================================  ========================

The scan shift, reset and OCC simulations have no delays, so shift hold timing and capture data are left to the
timing checks, and the SRAMs are behavioural models.
