Register ring
-------------

The register ring is a byte-wide link on clk_ring. The block's ring node takes every request frame that reaches it on
ring_in, carries out the access in the core domain and sends a response frame on ring_out. Response frames of nodes
upstream pass through the node unchanged. A byte is transferred in every clk_ring cycle in which its valid is high.

Frames
~~~~~~

Every frame is six bytes long. Bit 7 of the first byte tells a request (0) from a response (1), and the node counts bytes
from the end of a ring reset to find the first byte of each frame. The ring master must therefore never send a partial
frame. The bytes of a frame that you send may be separated by any number of idle cycles.

.. table:: Request frame

   =====  ===========================================================================================================
   Byte   Content
   =====  ===========================================================================================================
   0      command: bit 7 = 0, bits 6:2 = 0, bits 1:0 = operation (01 write, 10 read)
   1      register number
   2..5   write data, least significant byte first. A read ignores it. A write uses data bits 9:0 for CYCLES_PER_US
          and bits 10:0 for INITIAL_RTO, and the other bits are ignored.
   =====  ===========================================================================================================

.. table:: Response frame

   =====  ===========================================================================================================
   Byte   Content
   =====  ===========================================================================================================
   0      bit 7 = 1, bit 6 = error, bits 5:2 = 0, bits 1:0 = operation bits of the request
   1      register number of the request
   2..5   value of the register after the access, least significant byte first, or 0 for an unknown register
   =====  ===========================================================================================================

The node sends the six bytes of its own response on consecutive cycles. With clk_core at 900 MHz and no forwarded frame
in progress, the first byte of the response is taken by the next node at the seventh clk_ring rising edge after the
edge that takes the last byte of the request.

Errors
~~~~~~

A request with an error changes no register. The response still carries the register's value, as a read would.

====================================================  =====  ===============================================
Request                                               Error  Bytes 2..5 of the response
====================================================  =====  ===============================================
read of registers 0 to 8, write of register 2 or 3    0      value after the access
write of a read-only register (0, 1, 4 to 8)          1      current value
register number 9 or above                            1      0
operation 00 or 11, or any of command bits 6:2 set    1      current value, or 0 for an unknown register
====================================================  =====  ===============================================

Forwarding and the master's rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame whose first byte has bit 7 set is forwarded unchanged, byte by byte, in order. Each forwarded byte is taken by
the next node at the third clk_ring rising edge after the edge that takes it, unless it has to wait for the node's own
response.

The node starts its response only between forwarded frames, never inside one. At a boundary between forwarded frames,
a ready response goes before the forwarded bytes that wait. Forwarded bytes that arrive while the response is being
sent wait in an 8-byte buffer and follow it. The buffer cannot overflow: a response is sent only after a request of six
bytes has been taken off the ring, and during those six cycles the buffer drains, so at most 7 bytes ever wait. The
unit test measures this peak.

The ring master keeps at most one request outstanding and sends the next request only after the last byte of the
previous response has arrived. The node is busy from the first byte of a request that it accepts until the last byte of
its response has left. A request whose first byte arrives while the node is busy is dropped as a whole and gets no
response. The node answers every request frame that reaches it and forwards none, so a request meant for another node
must be answered upstream of this block.

Crossing into the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers sit in the core domain. The ring side holds the command, the register number and data bits 10:0 stable and
raises a request, which is synchronized into clk_core. The core side captures the held request, performs the access in
the next cycle, loads the response in the cycle after and raises an acknowledge, which is synchronized back into
clk_ring. The ring side then takes the response, drops the request and sends the response frame. The core side drops the
acknowledge when it sees the request low, and the ring side raises its next request only once it has seen the
acknowledge low.

Resets
~~~~~~

A ring reset (rst_ring_n) returns the node to idle, empties the forwarding buffer and cuts any frame that is being taken
or sent, so the master must treat the ring as reset too. An access in progress is abandoned without a response, but the
core side may still carry it out, so a write may or may not take effect. The node takes request bytes from the third
clk_ring rising edge after rst_ring_n rises. Send nothing before it. Because the synchronized acknowledge is held at 1
by the ring reset, the node raises its first request only after the core side has dropped the acknowledge of the
abandoned access.

A core reset (rst_core_n) returns every register and counter to its reset value. An access that the reset interrupts is
repeated from the held request once the core domain leaves reset, and its response reflects the registers after the
reset and the repeated access. After the core reset ends, the core side waits 32 core cycles before it takes a request,
so that a repeated access cannot change the response while the ring side is still taking the response of the access
that the reset interrupted. A core reset that arrives after the core side has answered does not repeat the access. The
response then carries the value from before the reset, and the register returns to its reset value.
