Bokaro-INFL unit interfaces
===========================

This note fixes the signals between the units of ``bokaro``. Port names are
those of ``rtl/bokaro.sv``. Per-context buses are packed, context or slot 0
in the low bits. Context c belongs to pipeline c / 4 as slot c mod 4.
Every internal bus below is single-clock on ``core_clk`` unless stated.
Resets are synchronous and active high (``rst``).

Reset domains
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Asserted by
     - Resets
   * - ``core_rst``
     - ``core_rst_n``
     - ``bk_output_packer``, ``bk_config``
   * - ``core_flush``
     - ``core_rst_n`` or ``fabric_rst_n``
     - ``bk_input_core``, ``bk_table_builder``, ``bk_decode_pipe``,
       ``bk_copy_engine`` (scheduler included), ``rsp_valid`` of ``bk_config``
   * - ``fabric_flush``
     - ``core_rst_n`` or ``fabric_rst_n``
     - ``bk_input_fabric`` (on ``fabric_clk``), except its open-packet flags
   * - ``fabric_rst``
     - ``fabric_rst_n``
     - Open-packet flags of ``bk_input_fabric`` (on ``fabric_clk``)

Each comes from a ``bk_reset_sync``. Two flops with an asynchronous clear
catch the reset pin, and two plain flops after them drive the output, so
the output changes only at clock edges. It rises at the second edge after
the pin falls and falls at the fourth edge after the pin rises, or one edge
later when the pin changes close to an edge. ``test_mode`` bypasses it. The
packer sees ``core_flush`` and queues one abort beat for each context once
it falls.

Staging crossing (``bk_input_fabric`` to ``bk_input_core``)
------------------------------------------------------------

The staging store is 128 entries of 128 bits, entry ``{ctx, index[3:0]}``,
in the two ``bk_stage_ram`` (low and high 64 bits). Written on
``fabric_clk`` (``stage_we``, ``stage_waddr``, ``stage_wdata``), read on
``core_clk`` (``stage_re``, ``stage_raddr``; ``stage_rdata`` is valid the
cycle after ``stage_re``).

- ``entry_last[e]``, ``entry_err[e]``: fabric-side flops written with entry
  e. Read by the core side only for entries between its read pointer and
  the synchronized write pointer.
- ``wr_ptr_gray[5c +: 5]``: context c's write pointer, 5-bit Gray, fabric
  flops. Advances only after the entry and its two flags are written.
- ``rd_ptr_gray[5c +: 5]``: context c's read pointer, 5-bit Gray, core flops.
- Each side synchronizes the other's pointers with ``bk_sync`` (two flops).

Every beat of a packet is staged, the descriptor included. The core side
parses descriptors.

Refill (``bk_input_core`` to ``bk_decode_pipe``)
------------------------------------------------

One registered refill bus per pipeline p.

- ``rf_valid``, ``rf_slot``: a refill word for slot ``rf_slot`` this cycle.
- ``rf_data[63:0]``: the next stream bits, first bit in bit 0.
- ``rf_bits``: valid bits in ``rf_data``, 8 to 64, a multiple of 8.
- ``rf_last``: this word holds the packet's last byte.
- ``rf_err``: this word comes from a beat marked with a framing error.
- ``rf_room[s]`` (from the pipeline): slot s can take one refill word.
  Registered. The input unit sends to slot s only when ``rf_room[s]`` is
  high and it did not send to s in the previous cycle. The pipeline takes
  every word sent.

Block start and end
-------------------

- ``bs_valid``, ``bs_slot``, ``bs_limit``: a block packet starts on that slot,
  with the context's OUT_LIMIT (already clamped to 4096). Sent before the
  first refill word of the packet. The pipeline then requests a header.
- ``blk_end[c]``: one-cycle pulse from the pipeline when context c's end
  record has been pushed. The pipeline then drops the context's window and
  every refill word for it until the next ``bs_valid``. The input unit
  skips the rest of the packet.
- ``blk_tag[32c +: 32]``: the TAG of context c's current block packet, held
  by the input unit until the block's completion has been queued.
- ``cmp_queued[c]``: one-cycle pulse from the packer when context c's
  completion beat enters the output queue, with ``cmp_queued_err`` high if
  its code is not zero. The input unit starts context c's next packet only
  after the previous block's ``cmp_queued``, so packets of a context never
  overlap. A configuration packet's operations run only then too.

Header handoff (``bk_decode_pipe`` and ``bk_table_builder``)
-------------------------------------------------------------

The window of every context lives in its pipeline. The builder serves one
context at a time.

- ``hdr_req[4p + s]``: slot s of pipeline p waits for a header (block start,
  or end of a DEFLATE block without BFINAL). Held until the handoff.
- ``bld_own[p]``, ``bld_slot``: the builder owns that slot. Registered in the
  builder, at most one bit of ``bld_own`` high.
- ``bp_window[64p +: 64]``: the owned slot's next 64 stream bits, first bit
  in bit 0. Bits past ``bp_bits`` read as zero. Registered in the pipeline.
- ``bp_bits``: valid bits in the window, saturating at 255.
- ``bp_last``: the packet's last word has been merged into the window, so
  no more bits will come.
- ``bp_err``: a word with ``rf_err`` has been merged into the window.
- ``bp_consume_valid[p]``, ``bp_consume``: drop that many bits (0 to 64)
  from the owned window at this edge. The window outputs show the result in
  the next cycle. The builder never drops more bits than ``bp_bits``.
- ``pr_valid[p]``, ``pr_slot``, ``pr_*``: load the slot's decode parameters
  at this edge (see Decode parameters).
- ``tw_valid[p]``, ``tw_slot``, ``tw_addr``, ``tw_data``, ``tw_ready[p]``:
  write word ``tw_addr`` (0 to 511) of the slot's quarter of the table RAM.
  Taken at an edge where valid and ready are both high.
- ``hd_valid[p]``, ``hd_slot``, ``hd_kind``, ``hd_count``, ``hd_code``,
  ``hd_final``: hand the slot back. ``HD_HUFFMAN``: parameters and table are
  loaded, decode symbols. ``HD_STORED``: the window is at a byte boundary
  after NLEN, pass ``hd_count`` bytes as literals. ``HD_ERROR``: end the
  block with ``hd_code``. ``hd_final`` is BFINAL. At the end of a block
  that is not final, the pipeline raises ``hdr_req`` again.

Decode parameters
-----------------

Codes are decoded by length. Take the next 15 stream bits, first bit as the
most significant, as v. For each code length L from 1 to 15, ``limit[L]``
is one past the last code of length L, left-aligned to 15 bits (16 bits
wide, so 32768 is possible; 0 where no code of that length or shorter
exists). The code length is the smallest L with v below ``limit[L]``; none
means an undefined code. The symbol's index is
``(v >> (15 - L)) + offset[L]`` modulo 512 (literal/length) or modulo 32
(distance).

- ``pr_lit_limit[16(L-1) +: 16]``, ``pr_lit_offset[9(L-1) +: 9]``: the
  literal/length code. The index addresses the slot's table RAM quarter.
- ``pr_dist_limit[16(L-1) +: 16]``, ``pr_dist_offset[5(L-1) +: 5]``,
  ``pr_dist_sym[5i +: 5]``: the distance code, with the distance symbols in
  index order held in registers.

Table RAM word (``fakeram7_2048x39``, address ``{slot, word[8:0]}``): four
9-bit literal/length symbols, index 4w + k in bits 9k + 8 to 9k, bits 38:36
zero. The builder may start each code length's index range on a multiple
of four, so that each word holds one length.

Symbol records (``bk_decode_pipe`` to ``bk_copy_engine``)
----------------------------------------------------------

- ``sq_valid[p]``, ``sq_slot``, ``sq_rec``: push one record into context
  ``4p + sq_slot``'s symbol queue. At most one push per pipeline per cycle.
- ``sq_free[3c +: 3]``: registered free entries of context c's queue. The
  pipeline pushes only into a queue with room, counting its own pushes not
  yet seen in ``sq_free``.

Record layout (``SYM_W`` = 45 bits, see ``bk_pkg``): kind at [44:43], info
at [42:32], data at [31:0].

.. list-table::
   :header-rows: 1

   * - Kind
     - info
     - data
   * - ``SYM_LITERAL``
     - [1:0] bytes minus one (1 to 4 bytes)
     - bytes, first in [7:0]
   * - ``SYM_MATCH``
     - [8:0] length, 3 to 258
     - [11:0] distance mod 4096, [12] distance at least 4096
   * - ``SYM_END``
     - [7:0] error code
     - zero

Every block ends with exactly one ``SYM_END``. The pipeline has checked the
output limit, so the copy engine never writes past it.

Copy output (``bk_copy_engine`` to ``bk_output_packer``)
---------------------------------------------------------

- ``cp_valid``, ``cp_ready``, ``cp_ctx``: one beat for context ``cp_ctx``.
- ``cp_last`` low: a data row, ``cp_data`` and ``cp_keep`` as the output data
  beat.
- ``cp_last`` high: a completion, ``cp_data[7:0]`` error code,
  ``cp_data[20:8]`` output length, the rest zero. The packer adds the tag
  from ``blk_tag``.

Configuration (``bk_input_core``, ``bk_config``, ``bk_output_packer``)
---------------------------------------------------------------------

- ``cfg_valid``, ``cfg_ready``, ``cfg_ctx``, ``cfg_op``, ``cfg_addr``,
  ``cfg_data``, ``cfg_err``: one operation beat, taken when both are high.
  ``cfg_err`` marks a beat with a framing error.
- ``rsp_valid``, ``rsp_ready``, ``rsp_ctx``, ``rsp_status``, ``rsp_addr``,
  ``rsp_data``: a configuration response for the packer. ``core_flush``
  clears ``rsp_valid``, so a reset drops an answer that has not reached the
  packer. The packer takes a waiting response ahead of a copy beat, because
  ``bk_input_core`` starts a context's next packet once its last operation
  is taken.
- ``out_limit[13c +: 13]``: OUT_LIMIT of context c, clamped to 4096.
- ``cmp_queued``, ``cmp_queued_err``: completion events for BLOCKS and
  ERRORS.
