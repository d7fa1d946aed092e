Pompano-RTX interface
=====================

This page specifies what you see at every port and register of ``pompano_rtx``, fully enough to verify the block from its
ports. Field layouts are given in the Formats section of the specification.

Ports
-----

=================  ===  =====  =========  =====  ==================================================================
Port               Dir  Width  Clock      Edge   Use
=================  ===  =====  =========  =====  ==================================================================
clk_core           in   1      own        south  core clock, 1.111 ns, through OCC A
clk_tx             in   1      own        west   transmit clock, 1.000 ns, through OCC B
clk_ring           in   1      own        south  register ring clock, 10 ns
scan_clk           in   1      own        south  tester clock, 10 ns, shift and capture trigger
rst_core_n         in   1      async      south  core reset, active low
rst_tx_n           in   1      async      west   transmit reset, active low
rst_ring_n         in   1      async      south  register ring reset, active low
scan_mode          in   1      static     south  1 in both test modes
scan_en            in   1      scan_clk   south  1 during shift
scan_in            in   48     scan_clk   south  chain inputs
scan_out           out  48     scan_clk   south  chain outputs
tx_send_valid      in   1      clk_tx     west   send event offered
tx_send_data       in   40     clk_tx     west   send event
tx_send_ready      out  1      clk_tx     west   send event accepted when valid and ready
tx_loss_valid      out  1      clk_tx     west   loss request offered
tx_loss_data       out  32     clk_tx     west   loss request
tx_loss_ready      in   1      clk_tx     west   loss request taken when valid and ready
ack_valid          in   1      clk_core   north  acknowledgment
ack_data           in   64     clk_core   north  acknowledgment word
ring_in_valid      in   1      clk_ring   south  register ring byte in
ring_in_data       in   8      clk_ring   south
ring_out_valid     out  1      clk_ring   south  register ring byte out
ring_out_data      out  8      clk_ring   south
=================  ===  =====  =========  =====  ==================================================================

In functional operation scan_mode and scan_en are 0 and scan_in is ignored. scan_out is 0 in the RTL.

Transmit interface
------------------

Both transmit ports use valid and ready on clk_tx. A transfer happens on a rising edge at which valid and ready are both
high. Once valid is raised it must stay high, with the data unchanged, until the transfer.

tx_send_ready comes from a flop. The block may hold it high on consecutive cycles and sustains one send event per two tx
cycles with acknowledgments at full rate (the figure ``send_interval_milli``, at most 2,000). tx_loss_valid and
tx_loss_data come from flops. tx_loss_ready may change in any cycle and is used in the same cycle, so tx_loss_valid can stay
high on consecutive cycles and the port carries up to one loss request per tx cycle.

tx_send_ready and tx_loss_valid are low while the tx domain or the core domain is in reset, while the core is initializing
its memories, and for a few cycles after each, until the core's ready state has been synchronized into clk_tx.

Acknowledgment interface
------------------------

An acknowledgment is one cycle of ack_valid with its word on ack_data, on clk_core. There is no ready. Two acknowledgments
must be at least two core cycles apart (one idle cycle between them), and the block takes every acknowledgment offered at
that rate (the figure ``ack_interval_milli``, at most 2,000, counted by ACK_COUNT). Acknowledgments that arrive while the
core domain is in reset are ignored and not counted. Those that arrive before the core is ready (STATUS bit 0, set at
most 300 core cycles after the reset ends) are dropped and counted in ACK_DROP_COUNT.

Sequence numbers
----------------

The scheduler sends the packets of a connection in sequence order. A new packet carries the connection's next sequence
number, and at most 32 packets of a connection are outstanding (sent and not acknowledged). A retransmission repeats the
sequence number of an outstanding packet. The first send event to a connection after a core reset starts the connection
at its sequence number. The outcome of every other send event is given in the table of the Send events section of the
specification: an event to a connection at or above NUM_CONN, past a full window, or below the oldest outstanding packet
is accepted at the port, dropped and counted in SEND_DROP_COUNT.

The cumulative sequence of an acknowledgment is the oldest sequence that the receiver has not received. Bit *i* of the
selective bitmap acknowledges sequence ``C + 1 + i``. Acknowledgments outside the window are dropped as given in the
Acknowledgments section of the specification.

Loss requests
-------------

A packet that is still outstanding and not selectively acknowledged when its timeout passes leaves as one loss request
carrying its connection, sequence number, the path of its last send and its retry count (0 for a packet sent once, then
1 to 7 for each retransmission, saturating at 7).

The timeout of a packet is ``16 x min(rto << retry, 2047)`` ticks after the core timestamped its last send, where rto is
the connection's timeout in 1 us slots at the time of the check. A check in the three drain steps after an expiry of
the same connection (three core cycles without a stall) uses the rto from before that expiry doubled it. A connection
starts with rto = INITIAL_RTO, and its rto then follows the RTT samples and loss doubling described in the
Acknowledgments and Timer wheel sections of the specification.

A packet is timed from the wheel slot where its ring entry is linked. A packet whose entry is not in the wheel when it
is sent is linked at the slot in which its timeout under the rto of that moment passes. An entry stays linked until the
drain visits it, even after its packet has been acknowledged, so a packet sent into a ring slot that is still linked keeps
the earlier packet's position. When the drain visits an entry whose timeout has not passed, it links it again at the slot
of its timeout. A loss request is therefore never offered before the packet's timeout passes, and it is offered no later
than the end of the later of two slots, the slot of its own timeout and the slot at which its entry was linked when it
was sent, plus the drain's backlog and about 10 cycles of crossing. A packet is never reported twice for one send, except
as given for a tx reset below.

The core timestamps a send event between 4 and 30 core cycles after it is accepted at tx_send_ready, when the send FIFO is
not backed up. Between the send of a packet and its loss request, an acknowledgment that retires it (cumulatively or
selectively) more than 64 core cycles before the timeout passes always prevents the loss request. One that arrives later
may or may not, and the order is free.

The drain delivers one loss request per core cycle over a backlog of expired entries with tx_loss_ready held high
(the figure ``drain_interval_milli``, at most 1,000).

Resets
------

Each reset pin is asynchronous at the pin and synchronized in its own domain by two flops, so a reset must be held for at
least three cycles of its clock, with the clock running. Each reset affects only its own domain, except where given below.

=============  ==========================================================================================================
Reset          Effect
=============  ==========================================================================================================
rst_core_n     Clears every connection, the wheel, the RTT state, the registers and counters. Both halves of both
               FIFOs are cleared, so send events not yet timestamped and loss requests not yet offered are lost.
               tx_send_ready and tx_loss_valid stay low until the core is ready again. After it, each connection is
               learned again from its first send event. Acknowledgments of packets sent before the reset are dropped
               (connection not valid) until the connection's next send.
rst_tx_n       Clears the tx port stages and both halves of both FIFOs, so send events not yet timestamped and loss
               requests not yet taken are lost. Connection state is kept. When the tx domain leaves reset, every
               outstanding packet that is not acknowledged and not in the wheel, including each packet whose loss request
               was lost, is timed again from the slot after the wheel pointer and reported again as a loss request. A
               packet whose loss request was taken before the reset and not yet retransmitted is reported again too, and
               so is a packet whose loss request is issued after the reset ends but before the recovery sweep has
               visited its connection. The sweep takes each connection when the acknowledgment port's idle address,
               which walks over every connection, reaches it, and inserts one packet in each cycle in which the
               wheel takes no other insert. On an idle block it therefore ends within one walk of NUM_CONN cycles
               for each connection that has packets to insert, plus one more walk.
rst_ring_n     Clears the ring node only. A response frame being sent is cut off, and an access already passed to the
               core domain may still be carried out there without a response. The registers keep their values.
=============  ==========================================================================================================

No port accepts or offers a transfer while the logic behind it is in reset. In the first cycle after a reset ends, the
ports of that domain still refuse transfers (ready and valid low) until the synchronized state allows them.

Collisions
----------

=====================================================  ===============================================================
Requests that meet                                     Outcome
=====================================================  ===============================================================
Send and acknowledgment to one connection in one       The acknowledgment is judged against the state before the send.
cycle                                                  An acknowledgment of that very send is dropped as out of range.
Send at tx_send_ready and acknowledgment on ack_data   An acknowledgment 30 or more core cycles after the send's
to one connection                                      acceptance is judged against the state after the send (send
                                                       FIFO not backed up). A send accepted in or after the core cycle
                                                       of the acknowledgment is classified against the state after
                                                       it. Between the two the order is free.
Merges and reads queued for one ring word              Merges compose in either order. A drain read waits for them. An
                                                       acknowledgment read does not wait, and takes no RTT sample if
                                                       the word does not yet hold the acknowledged packet.
Insert and drain on one slot                           An insert into the slot that the drain holds goes to the next
                                                       revolution, 256 us later, and is not lost.
Drain and a send to one entry                          The entry is kept in the wheel and visited again at the next
                                                       slot, so neither the new packet nor a retransmission is lost.
RTT read and write on one macro                        The read goes first and the write follows in the next cycle. A
                                                       pair read before its last update is written takes that update,
                                                       so samples to one pair apply in order.
Timeout beyond 255 us                                  Inserted 255 slots ahead and again at each visit, then reported
                                                       at its timeout, at most 2,047 us.
Retry count at 7                                       Stays 7, and the backed-off timeout stays at most 2,047 us.
Out-of-range connection                                Send events and acknowledgments are taken, dropped and counted.
=====================================================  ===============================================================

Registers
---------

The registers are reached through the register ring. The frame format is given in the register ring section below.

====  ================  ======  ==========  =========================================================================
No.   Name              Access  Reset       Meaning
====  ================  ======  ==========  =========================================================================
0     ID                RO      0x50525458  block identifier
1     STATUS            RO      0           bit 0: core ready
2     CYCLES_PER_US     RW      900         core cycles per microsecond, 10 bits; writes below 16 store 16
3     INITIAL_RTO       RW      100         rto of a newly learned connection, in 1 us slots, 11 bits; 0 stores 1
4     ACK_COUNT         RO      0           acknowledgments processed, 32 bits, wrapping
5     ACK_DROP_COUNT    RO      0           acknowledgments dropped
6     SEND_COUNT        RO      0           send events written to the ring
7     SEND_DROP_COUNT   RO      0           send events dropped
8     LOSS_COUNT        RO      0           loss requests issued by the drain
====  ================  ======  ==========  =========================================================================

The registers are in the core domain and are cleared by rst_core_n only.

.. include:: interface_ring.rst
