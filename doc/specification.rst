Pompano-RTX specification
=========================

Pompano-RTX tracks every packet that one port of an 800G NIC transmits, from the send event until the packet is
acknowledged or times out. It timestamps send events from the transmit scheduler, keeps 32 outstanding packets for each of
each resident connection in 16 single-port ring banks, retires them from cumulative and selective acknowledgments, keeps a
smoothed round-trip time per connection and path, and times every outstanding packet on a 256-slot timer wheel. A packet
whose retransmit timeout passes is returned to the scheduler as a loss request.

The block is one flat ASAP7 partition named ``pompano_rtx`` with 22 SRAM macros. Its main clock, clk_core, runs at 900 MHz.
The transmit interface runs on clk_tx at 1 GHz and the register ring on clk_ring at 100 MHz. The ports, registers and the
outcome of every collision seen at the ports are given in the interface specification. The clock controllers, clock
multiplexers and reset synchronizers are described in the clocking section, and the review of this plan is kept in the
design review table.

Sizes
-----

===================================  ==============================================  ==========
Item                                 Derivation                                      Value
===================================  ==============================================  ==========
Resident connections (NUM_CONN)      chosen at first synthesis, 96 to 128            96
Ring entries                         128 connection rows x 32 packets (full banks)   4,096
Ring banks                           16 x 256 rows x 64 bits (fakeram_256x64)        16
RTT pairs                            128 connections x 8 paths, 4 x 256 x 32 bits    1,024
Wheel slots                          256 slots of 1 us, 2 x 128 x 64 (two-port)      256
Connection-state flops               96 x (1 + 16 + 16 + 32 + 32 + 11 + 3 + 1)       10,752
Macro area                           16 x 702.2 + 4 x 351.1 + 2 x 280.9 um2          13,202 um2
Send rate                            1 per 2 tx cycles = 0.556 per core cycle
Acknowledgment rate                  1 per 2 core cycles
Drain and insert rate                1 each per core cycle
===================================  ==============================================  ==========

Connection rows at or above NUM_CONN are not built, and their ring rows and RTT pairs stay unused. The macros stay at
full size for any NUM_CONN.

Planned size
------------

The block is planned at about 90,000 standard cells with NUM_CONN at 96. The synthesis of run 08 (``make signoff``
from a clean checkout) gave 89,851 cells and 25,455 um2 with the macros.

The first plan counted about 50,000 cells. The first synthesis, at 128 connections, gave 120,685 (runs, first
synthesis), so NUM_CONN was set to 96, the allowed size nearest the plan, and even then the block stayed near 90,000
cells. The estimate left out how much logic surrounds the connection state. Each of the 10,752 state bits is a flop
(a scan flop once scan is inserted). Every field is read through a multiplexer over all 96 rows at four ports, and
each row merges the writes of the send, acknowledgment, RTT and drain pipelines and of the recovery sweep. The ring
crossbar, with 64-bit paths between three requesters and 16 banks and a queue of two merges at each bank, is as large
as either side of the table.

The table divides the cells of run 08's synthesis. The cell kinds are those of its synthesis report. The split by
function was counted on the synthesized netlist from the connections of its cells: read logic is fed by a
connection-state flop and feeds none, write logic feeds one, and the crossbar's logic feeds only the crossbar's flops
and macros.

======================================  ======  =============================================================
Part                                    Cells   Contents
======================================  ======  =============================================================
Connection-state flops                  10,752  96 x 112 bits
Connection-table read ports             20,190  16,327 in the 96-row AND-OR multiplexers and the logic using
                                                their output in the same cycle, 3,863 in the row selects
                                                (2,906 of them buffers and inverters)
Connection-table writes                 19,393  row write enables and field merges, with 3,628 buffers and
                                                inverters fanning the write data out to 96 rows
Ring crossbar                           20,707  2,517 flops, 18,190 combinational cells
Other flops                              3,662
Clock gates                                604  ICGx1
Other logic, buffers and inverters      14,519
Macros and tie cells                        24
Total                                   89,851
======================================  ======  =============================================================

Buffers (9,282) and inverters (3,861) together make up 13,143 of the cells, and the flops 16,931.

Floorplan
---------

The outline is a rectangle of about 1.5:1 set from 53% utilization of the synthesized cells and the macros. At the RTL
freeze, synthesis gives 12,251 um2 of standard cells (89,937 cells) and the 22 macros take 13,202 um2, so the core
needs (12,251 + 13,202) um2 / 0.53 = 48,025 um2. At 1.5:1 that is 268.4 x 178.9 um, which the row and site grid round
to 269.784 x 179.82 um (1.50:1). The die adds 2.16 um of margin on every side, 274.1 x 184.1 um. The flow keeps this
core from then on (CORE_SIZE_UM), so later changes show up as utilization. The 16 ring banks
(16.7 x 42 um) stand eight a row along the north and south edges of the east part, in facing pairs whose pin edges share
a channel. The four RTT macros stand in two facing pairs in the north-west, near the acknowledgment ports on the north
edge. The two slot-table macros stand one above the other at the
east end of the centre band, flush with the east edge, their pin edges facing west. The drain engine and the
crossbar hub sit between the two rows of banks, because the drain's one-cycle request path and the return
multiplexers span the outline. At the centre of the core the slot-table macros stood across the flow from the
connection table to the crossbar and banks, and global routing overflowed on the horizontal layers west of them. The transmit
ports, rst_tx_n and clk_tx are together at the south end of the west edge, next to the clk_tx domain that placement
draws along the south edge; the register ring, scan ports and resets are on the south edge with clk_core at its
middle. After global placement each OCC is moved beside its clock pin, and the tx port registers, the clock gates that
serve only them and their port buffers beside the tx pins, because the tx budgets leave room for neither a long pin
wire nor a deep clock branch. Macros are never rotated (R0 or MY), so their pins stay on a vertical M4 edge, and each
has a halo of 2.16 um by 1.08 um. Signals use M2 to M7; M8 and M9 carry the power straps. The scripts under flow/scripts place all of it by
query, and the floorplan check holds the placed design to it.

Scan chains are stitched by location within each clock domain: 44 clk_core chains, 3 clk_tx chains and 1 clk_ring
chain, in port order, at most 400 flops each (about 355 at most at NUM_CONN 96). The OCC control flops are not scanned.

Formats
-------

Every word is given most significant field first.

==============  =====  ===========================================================================================
Word            Bits   Fields
==============  =====  ===========================================================================================
Send event      40     connection 7, sequence 16, path 3, length 14
Acknowledgment  64     connection 7, cumulative sequence 16, selective bitmap 32, echoed path 3, reserved 6
Loss request    32     connection 7, sequence 16, path 3, retry count 3, reserved 3 (zero)
Ring entry      64     send time 21, path 3, sequence[15:5] 11, length 14, retry count 3, wheel link 12
Slot record     64     list 0 head 12, list 0 tail 12, list 1 head 12, list 1 tail 12, count 13, next list 1,
                       list 1 valid 1, list 0 valid 1
RTT word        32     smoothed RTT x 8 in ticks 17, RTT variance x 4 in ticks 15
==============  =====  ===========================================================================================

A packet's ring slot is its sequence number modulo 32, so the entry stores only sequence[15:5]. The entry of connection
*c* and sequence *s* lies in bank ``s[3:0] XOR c[3:0]`` at row ``{c, s[4]}``. The XOR spreads connections that are served
in turn and start at the same sequence number over all 16 banks; without it, 128 connections starting at sequence 0 put
128 consecutive events into one bank. A wheel link and a list head or tail hold an entry's location in the same bank and
row form (bank 4 bits, row 8 bits), so the drain needs no translation between a link and a bank address. The location
``{bank, row}`` converts back to the connection (``row[7:1]``) and sequence[4:0] (``{row[0], bank XOR row[4:1]}``).

Time
----

Times are counted in ticks of 1/16 us. A fractional prescaler adds 16 every core cycle and produces a tick whenever the sum
reaches CYCLES_PER_US (900 after reset, so one tick every 56.25 cycles), subtracting CYCLES_PER_US. The 21-bit tick
counter ``now`` wraps after 131 ms. Wheel slot *k* covers ticks 16k to 16k + 15, so the wheel pointer is ``now[11:4]``.

Two times are compared modulo 2^21: *a* has passed at *now* when ``(now - a) mod 2^21 < 2^20``.

Connection state
----------------

Each connection has these flops in conn_table:

=============  ====  ===================================================================================
Field          Bits  Meaning
=============  ====  ===================================================================================
valid          1     the connection has been learned since the last core reset
next_seq       16    the next new sequence number
una            16    the oldest unacknowledged sequence number
acked          32    selective acknowledgment, one bit per ring slot
in_wheel       32    the ring slot's entry is linked in a wheel list
rto            11    retransmit timeout in slots (1 us), 1 to 2,047
rto_path       3     the path whose sample set rto
backoff        1     rto was doubled by a loss and no sample has arrived since
=============  ====  ===================================================================================

A packet of sequence *s* is outstanding when ``(s - una) mod 2^16 < (next_seq - una) mod 2^16``, which is at most 32. An
outstanding packet is live when its acked bit is clear. A core reset clears valid, acked, in_wheel, rto_path and backoff.
The other fields are loaded when the connection is learned. Only the acknowledgment pipeline writes acked, as a whole
word: it sets the bits of newly acknowledged packets and clears the bits of packets retired below the new una, so the
acked bit of a ring slot outside the window is always clear.

Send events
-----------

A send event leaves the send FIFO only while the core is ready. An event with a connection at or above NUM_CONN is dropped
and counted (SEND_DROP_COUNT). Otherwise it is classified against the connection state:

=================================================  =========================================================================
Case                                               Action
=================================================  =========================================================================
connection not valid                               learn: valid set, una = s, next_seq = s + 1, rto = INITIAL_RTO,
                                                   backoff set; a new packet
s = next_seq and next_seq - una < 32               new packet: next_seq = s + 1
s = next_seq and next_seq - una = 32               window full: dropped and counted
s outstanding                                      retransmission
anything else                                      stale: dropped and counted
=================================================  =========================================================================

A new packet or retransmission is timestamped with ``now`` and written to its ring entry by one send merge. If in_wheel[s]
is clear, the entry is inserted into the wheel at the slot of its deadline, ``now + 16 x rto`` ticks (the backed-off
timeout is applied when the drain visits it), and in_wheel[s] is set in the same cycle as the rest of the commit. The send
merge then carries the list link that the insert returned. If in_wheel[s] is set, the entry is already linked (usually from
the previous packet in that ring slot), and the send merge keeps the stored link. The send merge sets the retry count to
the stored count plus one, saturating at 7, for a retransmission, and to 0 for a new packet. SEND_COUNT counts every event
that is not dropped.

Acknowledgments
---------------

An acknowledgment is taken from its port register at most every second core cycle. It is dropped and counted
(ACK_DROP_COUNT) when the core is not ready, when its connection is at or above NUM_CONN or not valid, or when its
cumulative sequence C is not in the range ``una`` to ``next_seq``. Otherwise every outstanding packet below C is
acknowledged cumulatively (una becomes C), and bit *i* of the selective bitmap acknowledges sequence ``C + 1 + i`` if that
packet is outstanding. The acked bits of newly acknowledged packets are set and those of retired packets cleared.
ACK_COUNT counts every acknowledgment that is not dropped.

The newest newly acknowledged packet (the highest sequence among them) gives the RTT sample. Its ring entry is read, and
the sample is ``now - send time`` in ticks, limited to 1 to 16,383, provided that the entry holds that sequence and its
retry count is 0. A packet sent more than once gives no sample, because its send time belongs to the last copy while the
acknowledgment may belong to an earlier one. The sample R updates the pair (connection, echoed path) in the RTT
macros, whose word holds S = srtt x 8 (17 bits) and V = rttvar x 4 (15 bits), in integer arithmetic:

* first sample of the pair (stored S of 0): S = 8R, V = 2R
* otherwise: err = R - (S >> 3), S = S + err, V = V + abs(err) - (V >> 2), saturating at 32,767

The new timeout is ``ceil((S + 8V) / 128)`` slots, which is ``srtt + 4 x rttvar`` ticks rounded up to whole slots,
limited to 1 to 2,047. It replaces the connection's rto when it is at least the stored rto, when it comes from
rto_path, or when backoff is set; rto_path takes the sample's path and backoff is cleared. A learned connection starts
with backoff set, so its first sample replaces INITIAL_RTO whatever its path. The connection's rto is therefore the
largest recent timeout of its paths.

From the acknowledgment port register to the RTT macro write takes 9 core cycles, or 10 when the write waits for a read.
The RTT macro of a pair is read in one cycle, its word is registered in the next and updated in the one after, and the
result is written from a register in the fourth cycle. A read takes the single port first, and because samples are at
least two cycles apart, a waiting write goes in the cycle after. A sample whose pair was updated by the sample before it
takes that update from the write register instead of the macro word, which may not hold it yet.

Timer wheel
-----------

The wheel has 256 slots. Each slot keeps two singly linked lists of ring entries, each with head and tail, and a count.
Slot records are held in two 128 x 64 two-port macros, slot[0] selecting the macro and slot[7:1] the row. An entry whose
deadline is *d* ticks is inserted in the first slot that starts at or after *d*, slot ``ceil(d / 16)``, but never more
than 255 slots after the wheel pointer. An insert puts the entry at the head of the slot's list named by its next-list
bit and toggles that bit, so the lists differ in length by at most one. Only the inserted entry's link changes: the old
head becomes its link, and if the list was empty the entry also becomes the tail.

Inserts come from three sources, one per cycle, in this priority: sends, the drain's re-inserts, and the recovery sweep.
The slot table is read and written every cycle. A record write is forwarded to the insert or drain of the same slot in the
next two cycles, so a burst of inserts to one slot is exact.

The drain pointer follows the wheel pointer. When the wheel pointer has reached a slot that the drain has not taken, the
drain reads the slot's record and writes an empty record in its place. Inserts aimed at that slot afterwards, including an
entry that the drain itself puts back one lap ahead, build the next revolution's list, and the drain never writes the slot
back. The drain knows how many slots it is behind the wheel pointer, up to a full lap. Once it is a lap behind, every
slot is due, and the drain pointer then moves with the wheel pointer, so that the drain takes each slot once and
catches up.

The drain takes a due slot in any cycle that no send insert is waiting, as long as its queue of four taken records has
room, and each record's lists join the queue. Two lanes follow the queued lists, each by a two-cycle pointer chase: the
bank read of an entry, then the returned word's link names the next request. A lane whose list has ended starts the
next queued list, and the lanes alternate, one request per cycle, so a backlog drains one entry per core cycle however
its entries are spread over the slots. A list that is chased with no other list open gives one request every two
cycles. A list ends at its tail.

For each entry the drain decides from the returned word and the connection state read in its decision stage. While
an entry waits in the decision stages, held by a full loss FIFO or a refused re-insert, every acknowledgment processed
for its connection acts on it as on the connection's row: its una and acked word, and the rto that the rtt_unit
writes from its RTT sample. The entry is so judged with every acknowledgment and every rto write of an RTT sample
processed before the cycle in which its deadline is compared with the time. The drain's own doubling of rto at an
expiry does not act on entries already in the stages (the last row below):

============================================================  ====================================================
Case                                                          Action
============================================================  ====================================================
a send to this entry committed after the drain's bank read    re-insert at the next slot; in_wheel stays set
was granted (touched)
the packet in the word is not live (connection not valid,     drop: in_wheel cleared
sequence not outstanding, or acked)
live, and ``send time + 16 x min(rto << retry, 2047)`` has     expire: in_wheel cleared, loss request {connection,
passed                                                        sequence, path, retry count}, rto doubled (at most
                                                              2,047) and backoff set
live and not yet due                                          re-insert at the slot of its deadline; in_wheel
                                                              stays set
live, and an expiry of the same connection was decided in     expire or re-insert as in the two rows above, on
one of the three pipeline steps before (three cycles without  the rto read before that expiry doubled it. Each
a stall)                                                      expiry still doubles rto.
============================================================  ====================================================

A re-insert's new link is written by a link merge to the entry's bank. A timeout beyond the wheel's 255-slot horizon is
inserted 255 slots ahead and inserted again each time it is visited early. LOSS_COUNT counts loss requests.

After a core reset, the wheel writes an empty record to all 256 slots (128 cycles) and raises ``init_done``. The core
is ready (``core_ready``) once the wheel and the rtt_unit have both raised ``init_done``.

Ring banks and merges
---------------------

The 16 ring banks have no write mask, so every entry update is a read-merge-write done at the bank by its merge engine from
one merge request. A send merge writes the send time, path, sequence[15:5] and length, sets the retry count, and writes the
given link unless told to keep the stored one. A link merge writes the link alone. Because a merge reads the word when it
executes, merges from the send path and the wheel compose in either order.

Each bank serves one access per cycle in this priority: an acknowledgment read, a drain read, the merge engine's write, the
merge engine's read of its next queued merge. An acknowledgment read is always served and returns its word two cycles after
the request. A drain read is held back while a merge for the same entry is queued at the bank, under way in its merge engine,
or held in the send path or the wheel's link-merge register. A read issued while the merge engine holds the merged word of
the same row, not yet written, returns that merged word.

Each bank queues up to two merges and accepts one a cycle, link merges ahead of send merges for the same bank. At full rates
a bank is busy about one cycle in four.

Ordering rules
--------------

The in_wheel and acked bits are written by three pipelines, each in one commit stage. These rules make the result
independent of how the pipelines interleave, and the pipeline model checks them.

* A send commits its classification, next_seq, acked and in_wheel bits, and its wheel insert, in one cycle.
* A drain entry is touched when a send to the same entry commits in any cycle from the grant of the drain's bank read up to
  and including the drain's commit. A touched entry is re-inserted and its in_wheel bit kept, whatever the word said.
* A drain read never returns a word with a merge still pending for it, so a drain never follows a stale link.
* If a send sets and the drain clears the same in_wheel bit in one cycle, the bit is set.
* Only an acknowledgment writes acked, and acknowledgments are two cycles apart, so its read and commit never meet
  another acked write.
* If the RTT unit and the drain write one connection's rto in the same cycle, the RTT unit's value is kept.
* An acknowledgment is judged against the connection state of the cycle in which it is classified. A packet sent a few
  cycles earlier may not be outstanding yet, so such an acknowledgment is dropped as out of range. The order of a send and
  an acknowledgment of it within 16 core cycles of the send leaving the send FIFO is free.
* An acknowledgment read is not held back by a queued merge. If the merge of a new packet's send is still queued, the
  word holds another sequence and no sample is taken. If the merge of a retransmission is still queued, the word still
  holds the first send with retry count 0, and a sample is taken from the first send's time. That sample is ambiguous
  in the way Karn's rule avoids, but only for an acknowledgment within a few cycles of the retransmission, and it is
  accepted as a known weakness.
* A loss request issued after the tx domain leaves reset, before the recovery sweep reaches its connection, can be
  followed by a second one for the same send, because the sweep finds the entry out of the wheel. The interface states
  this case.

Recovery after a transmit reset
-------------------------------

A tx reset clears both halves of the loss FIFO, so loss requests queued there are lost. Their entries are no longer in the
wheel, so nothing would visit them again. When the core sees the tx domain leave reset, the recovery sweep visits every
valid connection and inserts each live packet whose in_wheel bit is clear at the slot after the wheel pointer, setting
in_wheel. The drain then reports each of them again as a loss request. A packet whose loss request had already reached the
scheduler before the reset is reported a second time. The sweep reads connections through the acknowledgment read port in
cycles without an acknowledgment, taking each connection still pending when the port's walking address reaches it, and
its inserts take the wheel's insert port in cycles without a send or drain insert.

Core pipeline units
-------------------

The units of the core domain and their connections are listed below. All run on clk_core with the synchronous core reset.
Location means an entry location ``{bank, row}``.

time_base
~~~~~~~~~

============================  ===  ========================================================
Signal                        Dir  Meaning
============================  ===  ========================================================
cfg_cycles_per_us[9:0]        in   prescaler divisor, 16 to 1,023
now_ticks[20:0]               out  tick counter
now_slot[7:0]                 out  wheel pointer, now_ticks[11:4]
============================  ===  ========================================================

conn_table
~~~~~~~~~~

Writes take effect at the end of the cycle. The acknowledgment and RTT read ports are combinational multiplexers from
the flops.

The drain port registers its row select decoded, so drain_rd_conn names the row of the next cycle's read. drain_rd_slot
selects the acked bit in the cycle of the read.

The send port answers a cycle after its address. conn_table keeps the words of the last two send reads and applies
every write to their rows as the rows take it, so both words equal their rows in every cycle. It answers with the older
word when send_rd_conn and send_rd_slot repeat the older read's address, and with the newer word otherwise. The in_wheel
bit of the answer also shows the drain clear and the recovery candidate of the current cycle.

====================================================  ===  ============================================================
Signal                                                Dir  Meaning
====================================================  ===  ============================================================
send_rd_conn[6:0], send_rd_slot[4:0]                  in   send port read address, answered in the next cycle
send_rd_valid, send_rd_next_seq, send_rd_una,         out  connection state, in_wheel bit of the slot
send_rd_in_wheel, send_rd_rto
send_wr_en, send_wr_conn, send_wr_slot, send_wr_seq   in   send commit
send_wr_learn, send_wr_new, send_wr_set_in_wheel      in   learn, new packet, entry inserted
ack_rd_conn                                           in   acknowledgment port read address
ack_rd_valid, ack_rd_una, ack_rd_next_seq,            out
ack_rd_acked[31:0]
ack_wr_en, ack_wr_conn, ack_wr_una, ack_wr_set[31:0]  in   una update and the new acked word
rto_rd_conn                                           in   RTT port read address
rto_rd_rto, rto_rd_path, rto_rd_backoff               out
rto_wr_en, rto_wr_conn, rto_wr_rto, rto_wr_path       in   new rto and path, clears backoff
drain_rd_conn, drain_rd_slot                          in   row of the next cycle's drain read, acked bit of this one
drain_rd_valid, drain_rd_una, drain_rd_next_seq,      out
drain_rd_acked, drain_rd_rto
drain_wr_en, drain_wr_conn, drain_wr_slot,            in   drain commit: clear in_wheel, double rto and set backoff
drain_wr_clear, drain_wr_backoff
tx_ready                                              in   tx domain out of reset (synchronized); a rising edge starts
                                                           the recovery sweep
recover_valid, recover_location[11:0]                 out  recovery insert request
recover_ready                                         in   insert accepted; conn_table sets the in_wheel bit
cfg_initial_rto[10:0]                                 in   rto of a learned connection
====================================================  ===  ============================================================

send_unit
~~~~~~~~~

An event passes three stages. At the head of the input queue its row is read, in the fetch stage it waits for the
answer, and in the classify stage it is judged and committed. The window arithmetic is done on the answer as the event
enters the classify stage, so a stage uses the answer only when its address is the stage's own event. The classify
stage commits only with state taken in the cycle before, which is as current as a read in that cycle.

While the merge buffer is full, the classify stage takes its state again whenever the answer is its own, and the read
address alternates between the classify and the fetch stage. When the buffer frees, both find a current word, so the
classify stage commits in the first free cycle and the fetch stage follows it. After a stall of a single cycle the
next event's row is read one cycle late. An event that enters the classify stage while an event of the same
connection commits takes the committed state from a bypass. Commits of earlier cycles are already in the answer.

====================================================  ===  ============================================================
Signal                                                Dir  Meaning
====================================================  ===  ============================================================
core_ready                                            in   pop nothing before it is set
send_fifo_empty, send_fifo_data[39:0], send_fifo_pop  -    send FIFO read side (show-ahead)
now_ticks, now_slot                                   in   from time_base
send port of conn_table                               -    as above
send_ins_valid, send_ins_slot[7:0],                   out  wheel insert request
send_ins_location[11:0]
send_ins_ready                                        in   insert accepted this cycle
send_ins_link_valid, send_ins_link[11:0]              in   old list head, exactly two cycles after acceptance
send_commit_valid, send_commit_location[11:0]         out  commit broadcast to the wheel for the touched check
send_merge_valid, send_merge_location,                out  head of the send merge buffer
send_merge_time, send_merge_path, send_merge_seq_hi,
send_merge_length, send_merge_retransmit,
send_merge_keep_link, send_merge_link
send_merge_ready                                      in   accepted by the bank queue
send_pending_valid[1:0],                              out  every merge held in the send path from its commit on,
send_pending_location[1:0][11:0]                           head included, for the drain's hold-back check
send_accepted, send_dropped                           out  counter pulses
====================================================  ===  ============================================================

ack_unit
~~~~~~~~

====================================================  ===  ============================================================
Signal                                                Dir  Meaning
====================================================  ===  ============================================================
ack_valid, ack_data[63:0]                             in   from the top-level ports, registered here first
core_ready                                            in   acknowledgments before it are dropped and counted
now_ticks                                             in
acknowledgment port of conn_table                     -    as above
ack_read_valid, ack_read_location[11:0]               out  ring read of the newest newly acknowledged entry
ack_read_data[63:0]                                   in   returned two cycles after the request
sample_valid, sample_conn, sample_path,               out  RTT sample to rtt_unit
sample_ticks[13:0]
ack_processed, ack_dropped                            out  counter pulses
====================================================  ===  ============================================================

rtt_unit
~~~~~~~~

Holds the four rtt_bank macros (``g_bank[i].u_rtt_bank``, i = connection[1:0], row ``{connection[6:2], path}``). Its
input is the sample port of ack_unit and its output the RTT port of conn_table. The macros' contents are undefined at
power-up, so after a core reset the rtt_unit writes zero to all 256 rows of the four macros (256 cycles) and then raises
``init_done``. A connection is learned only once between core resets, so its pairs are clean when its first sample
arrives.

ring_xbar
~~~~~~~~~

====================================================  ===  ============================================================
Signal                                                Dir  Meaning
====================================================  ===  ============================================================
ack_read_valid, ack_read_location                     in   acknowledgment read, always served
ack_read_data[63:0]                                   out  two cycles after the request
drain_read_valid, drain_read_location                 in   drain read request
drain_read_grant                                      out  same cycle
drain_read_data_valid, drain_read_data[63:0]          out  two cycles after a grant, from the return register
send merge port and send_pending_*                    in   from send_unit
link_merge_valid, link_merge_location,                in   from timer_wheel
link_merge_link
link_merge_ready                                      out
====================================================  ===  ============================================================

timer_wheel
~~~~~~~~~~~

Holds the two slot_ram macros, the insert pipeline, the drain engine and its decision pipeline, and the initialization
sweep. Its ports are the send insert port, the recovery insert port, the commit broadcast, the drain port of conn_table, the
drain read and link merge ports of ring_xbar, ``now_ticks`` and ``now_slot``, and:

====================================================  ===  ============================================================
Signal                                                Dir  Meaning
====================================================  ===  ============================================================
init_done                                             out  set once the slot table has been cleared after reset
loss_valid, loss_data[31:0]                           out  loss request to the loss FIFO
loss_ready                                            in   the loss FIFO is not full
loss_issued                                           out  counter pulse
====================================================  ===  ============================================================
