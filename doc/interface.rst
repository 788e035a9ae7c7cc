Bokaro-INFL interface
=====================

Bokaro-INFL inflates DEFLATE streams (RFC 1951) for eight independent
contexts. Each input block packet carries one 4 KB block of host data,
compressed on its own, so no match ever needs history from an earlier
block. This note gives what is seen at the ports, the packet formats, the
registers, the error codes and the reset sequence. It is the reference for
the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 875 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - Input fabric clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - fabric_clk
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - fabric_clk
     - Input beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 128
     - fabric_clk
     - Input beat, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 16
     - fabric_clk
     - Byte enables
   * - ``s_axis_tid``
     - in
     - 3
     - fabric_clk
     - Context of the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - fabric_clk
     - Last beat of a packet
   * - ``s_axis_room``
     - out
     - 8
     - fabric_clk
     - Bit c high while context c can take at least four more beats
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - Output beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - core_clk
     - Output beat, byte 0 in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 16
     - core_clk
     - Byte enables
   * - ``m_axis_tid``
     - out
     - 3
     - core_clk
     - Context of the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - Set on record beats (completion, configuration response, abort)
   * - ``test_mode``
     - in
     - 1
     - static
     - Held low in functional use; bypasses the reset synchronizers for scan
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, low in functional use
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs (chain 0 on ``fabric_clk``, 1 to 7 on ``core_clk``)
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs

Both streams follow AXI4-Stream. A beat is transferred on a rising clock
edge at which TVALID and TREADY are both high. Once asserted, TVALID and
the beat stay unchanged until the transfer.

Input packets
-------------

Every input packet begins with a descriptor beat, followed by its payload
beats. The context is ``s_axis_tid`` and must be the same on every beat of
a packet. Beats of packets for different contexts may interleave beat by
beat. Beats of one context are taken in order.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - TYPE
     - 0 block packet, 1 configuration packet
   * - 15:1
     - reserved
     - Ignored
   * - 31:16
     - LENGTH
     - Payload bytes that follow the descriptor
   * - 63:32
     - TAG
     - Returned in the block's completion beat
   * - 127:64
     - reserved
     - Ignored

The payload has ceil(LENGTH / 16) beats. Payload byte i lies in beat i / 16,
bits 8 * (i mod 16) + 7 down to 8 * (i mod 16). TKEEP is all ones on the
descriptor and every payload beat except the last, whose TKEEP has its low
LENGTH - 16 * (beats - 1) bits set. TLAST is set on the last payload beat
only, or on the descriptor when LENGTH is 0.

A block packet carries the compressed bytes of one 4 KB block, as one or
more DEFLATE blocks, the last with BFINAL set. The DEFLATE bits are read
from bit 0 of payload byte 0 onwards, as RFC 1951 section 3.1.1 orders them.
Bytes after the end of the final DEFLATE block are discarded without error.
Bits past the end of the payload read as zero, and an iteration that needs
them ends the block with code 5. An undefined code counts as one bit, so it
ends the block with code 4 while at least one bit of the payload is left and
with code 5 when none is.

A configuration packet carries one register operation in each payload beat,
so its LENGTH is a multiple of 16. Operations run in order, after every
earlier block packet of the same context has completed (its completion beat
has entered the output queue), and before any later packet of that context
starts.

.. list-table:: Configuration operation beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - OP
     - 1 write, 2 read, 0 and 3 no operation
   * - 15:8
     - ADDRESS
     - Register address
   * - 63:32
     - DATA
     - Write data
   * - 127:64, 7:2, 31:16
     - reserved
     - Ignored

A write has no response. A read returns one configuration response beat on
the same context.

Framing
-------

The input unit compares TLAST and TKEEP with LENGTH.

- TLAST on a beat before LENGTH is reached: that beat is the packet's last,
  and it is marked with a framing error.
- No TLAST on the beat that reaches LENGTH: the beat is marked with a
  framing error, and the following beats up to and including the one with
  TLAST are dropped. The marked beat is passed on only when that TLAST
  arrives.
- TKEEP not all ones on a beat that is not the packet's last, or a last beat
  whose TKEEP does not match LENGTH: that beat is marked with a framing
  error. Its bytes are taken as if TKEEP were correct.

A block packet with a marked beat ends with error code 7. The data beats and
the output length of such a block are not specified, and the host discards
them. The error is taken when the marked beat enters the context's bit
window, which holds up to 128 bits that have not yet been decoded. Symbols
and header fields that end more than 128 bits before the marked beat are
therefore decoded as usual, and an error or the end of the final DEFLATE
block among them ends the block as it would without the marked beat. The
outcome is free for the symbols after them, up to the first one that takes
bits of the marked beat. The block can then end with code 7, with the code
of an error among them, or with its decoded result if the final DEFLATE
block ends among them. A block packet whose descriptor is marked ends with
code 7. In every case the next packet of the context starts at the next
descriptor and decodes exactly.

A marked beat of a configuration packet is not executed and returns a
configuration response with status 3. A wrong TKEEP on the descriptor marks
every operation beat of the packet, so each of them answers with status 3
and none is executed. A marked descriptor with no operation beat after it
(TLAST on the descriptor, or LENGTH 0 without TLAST) gets no answer.

Flow control
------------

``s_axis_room[c]`` is registered and is high while context c has room for
at least four more beats, counting beats in flight in the input unit. A
source interleaves packets when it sends a beat of one context while a
packet of another context is open, that is, after its descriptor and before
its TLAST beat. Such a source must follow ``s_axis_room``. It sends a beat
of context c only while bit c is high, and at most four beats of c after
the bit falls. ``s_axis_tready`` is registered from a skid buffer and stays
high outside reset for such a source.

Only a source that sends every packet whole, with no beat of another
context between its descriptor and its TLAST beat, may ignore
``s_axis_room``. A beat for a full context then waits in the skid buffer
and holds ``s_axis_tready`` low until its context has room. An interleaving
source must not do this, because one table builder serves every context.
If context 0 fills its staging and the skid buffer while it waits for the
builder, and the builder waits for the rest of context 1's dynamic header,
that rest sits behind context 0's beats and the block hangs for good.

Output beats
------------

Every output beat carries a context on ``m_axis_tid``. Beats of one context
appear in order. Beats of different contexts interleave in no fixed order.

Data beats have TLAST low. A block's output of n bytes is sent as
ceil(n / 16) data beats in position order. Beat k carries output bytes 16k to
16k + 15, byte 16k in bits 7:0. TKEEP is all ones except on the block's last
data beat, which has its low n - 16k bits set. A block with no output sends
no data beat.

Record beats have TLAST high and TKEEP all ones. Unused bits are zero.

.. list-table:: Record beat fields
   :header-rows: 1

   * - Bits
     - Completion (TYPE 1)
     - Configuration response (TYPE 2)
     - Abort (TYPE 3)
   * - 3:0
     - TYPE = 1
     - TYPE = 2
     - TYPE = 3
   * - 15:8
     - error code
     - status
     - zero
   * - 28:16
     - output length in bytes, 0 to 4096
     - bits 23:16 register address
     - zero
   * - 63:32
     - TAG of the block packet
     - read data
     - zero

Every block packet ends with exactly one completion beat on its context,
after all of its data beats. The output length counts the bytes sent in the
block's data beats. A block counts as delivered only when its completion
beat has been transferred.

Configuration response status: 0 done, 1 unknown register address, 3
framing error on the operation beat. Read data is zero unless the status is
0.

Error codes
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     - The final DEFLATE block ended normally
   * - 1
     - BTYPE
     - Block type 3
   * - 2
     - STORED_LEN
     - Stored block with LEN not the complement of NLEN
   * - 3
     - BAD_CODE
     - HLIT above 286 or HDIST above 30 (as counts), a code-length repeat
       with no previous length or past HLIT + HDIST, an over-subscribed code,
       an incomplete code-length code, an incomplete literal/length or
       distance code other than those allowed below, or a literal/length
       code without symbol 256
   * - 4
     - BAD_SYMBOL
     - A code that the block's code does not define, literal/length symbol
       286 or 287, or distance symbol 30 or 31
   * - 5
     - INPUT_END
     - An iteration needs bits past the end of the packet
   * - 6
     - OUTPUT_OVERFLOW
     - A literal or match would take the output past OUT_LIMIT
   * - 7
     - FRAMING
     - A framing error was marked on a beat of the packet
   * - 8
     - DISTANCE
     - Reserved. Not produced by the base revision
   * - 9 to 255
     - reserved
     - Not produced

The first error in stream order ends the block. When one iteration has two
errors, code 5 for bits past the end of the payload goes first, code 4 for
a bad distance symbol goes ahead of an overflow of the same match, and the
output limit is checked last. Except for code 7, the data beats carry
exactly the bytes produced by the symbols before the failing one, and the
output length counts them. A literal or match that would overflow is not
output at all. Each stored byte counts as a symbol of its own, so a stored
block cut short by the end of the payload or by OUT_LIMIT outputs its bytes
up to the cut.

The code checks follow zlib. A literal/length code or a distance code that
has a single code of length one is allowed incomplete, and so is a
distance code with no codes at all. A symbol that such a code leaves
undefined is an error (code 4) only when it appears. The code-length code
must always be complete.

History
-------

Each context keeps the last 4096 bytes that it wrote in a ring. Output byte
p of a block is written to ring address p (p is below 4096). A match of
distance d at position p copies its bytes one at a time, byte p + i taking
the ring's byte at address (p + i - d) mod 4096, as it stands at that moment.
A match that reaches before the start of its block therefore copies the
older bytes that the ring holds there (the base revision reports no error).
When a block ends, the bytes of its last 16-byte row past its end are
written as zero. Bytes not written since the last core or fabric reset are
undefined.

Distances up to 32768 are accepted. Length and distance codes follow RFC
1951 section 3.2.5. Length symbol 284 with extra bits 31 gives length 258,
as in zlib.

Registers
---------

Each context has its own copy of these registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x424B0100
     - Identification
   * - 0x01
     - OUT_LIMIT
     - RW
     - 4096
     - Bits 12:0. Most output bytes of one block. Values above 4096 act as
       4096. Takes effect from the next block packet of the context
   * - 0x02
     - BLOCKS
     - RO
     - 0
     - Bits 15:0. Completion beats queued on this context, wrapping
   * - 0x03
     - ERRORS
     - RO
     - 0
     - Bits 15:0. Completion beats with a non-zero error code, wrapping

Reads of reserved bits return zero. A write to a read-only or unknown
address is ignored. BLOCKS and ERRORS are cleared by a core reset only.
OUT_LIMIT is reset by a core reset only.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` may fall at any time. A synchronizer in
each clock that a reset reaches catches the fall at once, and the reset
then acts on the logic at clock edges only, both when it falls and when it
rises. Both clocks must run while a reset is low. ``core_rst_n`` must be
held low for at least two cycles of each clock. ``fabric_rst_n`` must be
held low for at least two ``core_clk`` cycles and three ``fabric_clk``
cycles, so that the input unit is reset before the source, which shares
that reset, can send again.

The ports follow a reset at these edges, counted from the first edge of the
named clock after the reset pin changes. A synchronizer can take a change
that comes close to an edge one edge later, so each figure may be one edge
later in the design.

.. list-table::
   :header-rows: 1

   * - Reset pin change
     - Port
     - Edge
   * - Either reset falls
     - ``s_axis_tready`` and ``s_axis_room`` fall
     - Third ``fabric_clk`` edge
   * - ``core_rst_n`` falls
     - ``m_axis_tvalid`` falls
     - Third ``core_clk`` edge
   * - The later of the two rises
     - ``s_axis_tready`` and ``s_axis_room`` rise
     - Sixth ``fabric_clk`` edge

Beats taken at the edges before ``s_axis_tready`` falls are discarded with
the staged input. Beats transferred on ``m_axis`` before ``m_axis_tvalid``
falls are delivered. Once they have fallen, ``s_axis_tready`` and
``s_axis_room`` stay low until the edge at which they rise, and
``m_axis_tvalid`` stays low until the core has left reset.

Core reset. Every core unit, the output queue and the registers are
cleared. The staged input and the fabric side of the input unit are
cleared too, except for one flag per context described below. Every open
block of every context is lost.

Fabric reset alone. The fabric side of the input unit and the staged input
are cleared, and every context's decode state is cleared. Beats already in
the output queue, completions among them, are still delivered, and the
registers keep their values.

A reset loses every configuration packet that it catches, and none of the
packet's answers enters the output queue after the reset. After a fabric
reset alone, its answers already in the queue are still sent, and the
operations that ran before the reset keep their effect.

The source shares ``fabric_rst_n`` and is not reset by ``core_rst_n``.

- While ``fabric_rst_n`` is low the source is in reset and keeps
  ``s_axis_tvalid`` low, as AXI4-Stream requires. It abandons every packet
  that it has open, and its first beat of each context after the reset is
  a descriptor.
- During a core reset alone the source holds a beat that it has offered,
  as AXI4-Stream requires, and afterwards sends the rest of every packet
  that it has open, as ``s_axis_tready`` and ``s_axis_room`` allow.

The input unit keeps a flag per context that is set by every beat taken
with TLAST low and cleared by every beat taken with TLAST high. Only
``fabric_rst_n`` clears the flags. When a reset ends, each context whose
flag is set drops its beats up to and including the next one with TLAST,
and its following beat is taken as a descriptor. These beats belong to a
packet that was accepted before the reset, so the packet is lost.

After either reset ends, and before any other beat of that context that
follows the reset, one abort beat is sent on each of the eight contexts,
context 0 first. Resets that come close together get one abort beat on
every context after the last of them ends, but an abort beat that a fabric
reset finds in the output queue is still sent, so a context can get two. An
abort beat on context c means that every block packet of c accepted before
the reset that has not had its completion beat is lost. Input is accepted
again only when both resets have ended, at the edge given above. History
contents are undefined after either reset.

Ordering
--------

- Packets of one context are processed in order, blocks and configuration
  packets alike.
- The order of beats of different contexts on ``m_axis`` is free.
- Contexts 0 to 3 share one decode pipeline and contexts 4 to 7 the other.
  All eight share the copy engine, and each of the two groups shares one
  path for rows of literals and block ends. The order in which waiting
  contexts are served at each of these is free, also in the first cycles
  after a reset, and shows at the ports only as the order of beats of
  different contexts.
- A configuration read of BLOCKS or ERRORS counts every completion of the
  context that precedes it in that context's packet order.
- When ``m_axis_tready`` is held low, no beat is lost and no context
  overtakes its own order.
- Throughput: with the sustained workload of log-like 4 KB blocks at about
  2.5:1, all eight contexts busy and the source following ``s_axis_room``,
  the block delivers at least four output bytes per ``core_clk`` cycle.

Copy rate
---------

Matches are copied W bytes at a time, where W is the copy width of the
design. This revision has W = 16, and W = 8 is allowed. A match of distance
d at output position p has an aligned source when d is at least 16 and
p - d is a multiple of 16, so that its source starts on a history row.

An aligned match copies at a fixed rate when its block packet runs alone,
that is, when every packet sent before it has completed, no other packet is
sent until it completes, and ``m_axis_tready`` stays high. Each data beat
that the match writes whole then follows the previous one of them by at
most 32 / W ``core_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - W
     - Cycles per 16-byte beat
     - Bytes per cycle
   * - 16
     - 2
     - 8
   * - 8
     - 4
     - 4

No rate is specified for other matches, or while other packets are in
the design.
