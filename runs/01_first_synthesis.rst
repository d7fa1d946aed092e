First synthesis and the choice of NUM_CONN
==========================================

The full RTL was synthesized once at NUM_CONN = 128 with the project's flow (``make synth``: Yosys with the slang
front end, clock gates inserted by ``clockgate`` ahead of flop mapping, ABC mapping for a 1,111 ps clock, LVT and SLVT
libraries at the slow corner). The run took 22 minutes on 4 threads.

======================================  ============  =========================================================
Figure                                  NUM_CONN 128  Source
======================================  ============  =========================================================
Cells                                   120,685       synth_stat.txt, all cells including 13,188 ABC buffers
Cells without buffers                   107,497
Flip-flops                              22,605        DFFHQNx1 (22,603) and the OCC's two falling-edge flops
Clock gates                             794           ICGx1, 2 of them the OCCs' own
Cell area                               16,405 um2    29,607 um2 with 13,202 um2 of macros
======================================  ============  =========================================================

The plan's estimate of about 50,000 cells assumed 16,400 flops and light read logic. The connection table alone has
14,336 flops at 128 connections, and its four read ports (send, acknowledgment, RTT and drain) are 128-to-1
multiplexers over 264 bits, about 34,000 multiplexer inputs. The other 8,300 flops are the bank merge queues
(16 x 4 entries), the two FIFOs and the pipelines. The count is over the estimate at every allowed size, so NUM_CONN
is set to 96, the size nearest 50,000 cells, which the requirements allow after trial synthesis. The connection
table, its multiplexers and the recovery sweep scale with NUM_CONN; the macros, the banks and the per-cycle rates do
not change. The bank merge queues were cut from four entries to two in the same step, because the core's flops
would not otherwise fit 46 scan chains of 400.

======================================  ============  ===========  ========================================
Figure                                  NUM_CONN 128  NUM_CONN 96  Change
======================================  ============  ===========  ========================================
Cells                                   120,685       88,038       queues at two entries in the second run
Flip-flops                              22,605        16,652
Clock gates                             794           601
Cell area (um2)                         16,405        11,982
Synthesis time (4 threads)              22 min        15 min
======================================  ============  ===========  ========================================

