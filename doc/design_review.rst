Pompano-RTX design review
=========================

Before the RTL was written, the plan was reviewed against the requirements by working concrete cases through it: rates and
request counts per cycle, timing budgets across the port boundaries and corners, the clock and reset plans, and the hazards
of ring entry reuse. A second review of the plan added the cases S1 to S6. Each row gives the failing case, its severity,
the fix that the specification now carries (or the reason for none), and the test or run that covers it. Bench runs are
named by their plusargs (``+test=NAME``) and are described in the verification plan.

Ordinary operation
------------------

====  ====================================================  ========  ==========================================  ==========================
No.   Failing case                                          Severity  Fix                                         Covered by
====  ====================================================  ========  ==========================================  ==========================
O1    A send read its entry and then wrote it, because the  serious   One merge request per send, executed as     bench workload
      banks have no write mask. At one send per two tx                read-merge-write by the bank's merge        (send_interval_milli)
      cycles that is 1.11 requests per core cycle on the              engine, keeping the link while the entry
      send requester, so send_interval_milli is at least              is linked
      2,222.
O2    With RTT 5 us, RTO 10 us and a ring slot reused       serious   Re-insert links are posted link merges,     bench reuse, bench drain
      every 8.2 us, every drain visit re-inserts, so the              executed by the merge engine in cycles      (drain_interval_milli)
      drain needs a read and a write per visit and falls              that no read needs
      behind without bound.
O3    An insert into the slot being drained is either       serious   The drain writes an empty record when it    bench long_timeout,
      overwritten by the drain's write-back or linked to              takes a slot and never writes it back, so   pipeline model
      stale heads.                                                    inserts to that slot build the next lap
O4    The drain reads entry E, a send of the packet 32      serious   Every update is a merge that reads the      pipeline model,
      later reads E and writes it back with the old link,             word when it executes; a drain read waits   bench reuse
      so lists cross or the new packet is never timed.                for a pending merge of its entry; a drain
                                                                      entry touched by a send is re-inserted
O5    With path 0 at 6 us and path 1 at 30 us, the          moderate  The rto register keeps the largest recent   bench two_path
      connection's RTO alternates between 8 and 38 us and             timeout of the connection's paths, with
      half of path 1's packets time out early.                        the path that set it
====  ====================================================  ========  ==========================================  ==========================

Limits, errors and mode changes
-------------------------------

====  ====================================================  ========  ==========================================  ==========================
No.   Failing case                                          Severity  Fix                                         Covered by
====  ====================================================  ========  ==========================================  ==========================
L1    A core reset alone zeroes the loss FIFO's write       serious   Either reset clears both FIFO halves;       bench reset_core,
      pointer while the tx read pointer is 9, so the tx               tx_send_ready and tx_loss_valid wait for    reset_tx, reset_ring
      side reads 23 stale requests; tx_send_ready stays               a synchronized core ready; connections
      high during the reset; sequence state no longer                 are learned again from their first send;
      matches the scheduler.                                          the interface states what each reset loses
L2    Constants on the OCC gate enable and on scan_en       serious   OCC gate enables come from PLL-domain       signoff constrained and
      stop the timer's clock through the ICGs, so                     flops; scan_en is free in shift; all four   slack in all modes,
      registers go untimed; case analysis stops at the                clocks are defined in every mode, with      signoff --early in CI
      synchronizer flops in capture.                                  case analysis on the OCC gate pins
L3    A synchronizing mux switched on every pattern         serious   The synchronizing mux switches on           OCC pulse simulation,
      gives slow pulses before the fast ones in capture               scan_mode only; an AND-OR on scan_en        scan shift simulation
      and swallows the first two shift pulses.                        selects within a pattern; the trigger arms  (after stitching) 
                                                                      once per scan_en low
L4    With 16-bit send times, RTO 200 us at retry 4 wraps   serious   21-bit send time, backed-off timeout        bench long_timeout
      and is taken as passed at 129 us; a retry count of              clamped at 2,047 us, timeouts beyond 255
      7 wraps to 0.                                                   us inserted again each lap, retry count
                                                                      saturating at 7
L5    With NUM_CONN = 96, a send to connection 100          moderate  Connections at or above NUM_CONN are        bench range
      writes an entry and a wheel list with no conn_table             checked at the send FIFO read and the
      row and cuts other connections' lists.                          acknowledgment port register, taken,
                                                                      dropped and counted
====  ====================================================  ========  ==========================================  ==========================

Budgets
-------

====  ====================================================  ========  ==========================================  ==========================
No.   Failing case                                          Severity  Fix                                         Covered by
====  ====================================================  ========  ==========================================  ==========================
B1    1,000 - 650 - 30 ps leaves 320 ps for launch clock,   serious   A clk_tx latency window of about 180 ps at  signoff slack on tx ports,
      clock-to-output and output buffer; with 350 ps of               SS to the port flops: clk_tx pin, OCC B,    insertion-delay script
      clock latency the outputs miss by about 180 ps.                 port flops and output buffers in SLVT at    (after the clock tree)
                                                                      the west edge
B2    The requesters need more than one request per cycle   serious   As O1 and O2                                bench workload, drain
      (same cause as O1 and O2).
B3    A registered tx_loss_ready halves the loss rate to    serious   tx_loss_ready drives the load select of a   bench drain, loss_ready
      one per two tx cycles, so drain_interval_milli                  two-entry output stage in the same cycle
      settles near 1,800.
B4    Two acknowledgments to one RTT macro two cycles       moderate  A read takes the macro first and a held     acknowledgment-to-RTT
      apart put the second read on the first write.                   write follows in the next cycle. A sample   latency test (unit bench
                                                                      to a pair whose update is still held uses   tb_send_ack: 9 cycles
                                                                      the held value. Latency is 9 core cycles,   alone, 10 back to back)
                                                                      10 when the write waits, limit 11
B5    OCC A in LVT (147 ps) and a stock tree (300 ps)       moderate  At most 100 ps through OCC A (SLVT, burst   insertion-delay and skew
      exceed 350 ps of clk_core insertion delay.                      gate merged into the functional ICG) and    script (after the clock
                                                                      250 ps of trunk and tree                    tree)
====  ====================================================  ========  ==========================================  ==========================

Second review
-------------

====  ====================================================  ========  ==========================================  ==========================
No.   Failing case                                          Severity  Fix                                         Covered by
====  ====================================================  ========  ==========================================  ==========================
S1    At power-up with scan_mode = 0 and the scan-side      serious   The scan-side enable is ANDed with          OCC pulse simulation
      enable flop at 1, no scan_clk edge ever clears it               scan_mode before it drives the scan gate    (start-up case with
      in the field, so the PLL side never opens.                      and the PLL side's interlock                scan_clk idle)
S2    A packet sent at tick 24 with RTO 20 slots has its    serious   An entry's slot is the first slot that      bench long_timeout
      deadline at tick 344 in slot 21; visited at tick                starts at or after its deadline, limited    (deadline inside a slot)
      336 it is not due, is put back in slot 21 and                   to 255 slots ahead, so a visit always
      expires a lap late.                                             finds it due unless rto rose
S3    Banks chosen by sequence[3:0] alone put 128           serious   Bank = sequence[3:0] XOR connection[3:0],   bench workload (round
      round-robin events from sequence 0 into one bank,               links kept in bank and row form             robin from sequence 0)
      so the send rate falls to about 0.25 per cycle.
S4    A tx reset discards loss requests whose entries are   serious   When the tx domain leaves reset, the        bench reset_tx
      in no wheel slot, so their connections stall                    recovery sweep re-inserts every live
      until a core reset.                                             packet whose in_wheel bit is clear
S5    An acknowledgment read that waits for a queued        moderate  Acknowledgment reads are served at once     bench collisions,
      merge reaches the single-port RTT macro together                with fixed latency; a word that does not    unit bench of ring_xbar
      with the next acknowledgment's read.                            yet hold the packet gives no sample
S6    Samples from retransmitted packets hold the timeout   serious   No sample from an entry with a non-zero     bench two_path
      below a risen round trip, so every packet is sent               retry count; a loss doubles the
      twice.                                                          connection's rto (clamped) until a sample
                                                                      from a packet sent once arrives
====  ====================================================  ========  ==========================================  ==========================
