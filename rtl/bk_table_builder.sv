// Table builder: reads block headers and loads each context's decode parameters and table.
module bk_table_builder
  import bk_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst,

  // HEADER REQUESTS AND BIT PORT
  input  logic [7:0]   hdr_req,
  output logic [1:0]   bld_own,
  output logic [1:0]   bld_slot,
  input  logic [127:0] bp_window,
  input  logic [15:0]  bp_bits,
  input  logic [1:0]   bp_last,
  input  logic [1:0]   bp_err,
  output logic [1:0]   bp_consume_valid,
  output logic [6:0]   bp_consume,

  // DECODE PARAMETERS
  output logic [1:0]   pr_valid,
  output logic [1:0]   pr_slot,
  output logic [LIT_LIMIT_W-1:0]   pr_lit_limit,
  output logic [LIT_OFFSET_W-1:0]  pr_lit_offset,
  output logic [DIST_LIMIT_W-1:0]  pr_dist_limit,
  output logic [DIST_OFFSET_W-1:0] pr_dist_offset,
  output logic [DIST_SYM_W-1:0]    pr_dist_sym,

  // TABLE WRITES
  output logic [1:0]   tw_valid,
  output logic [1:0]   tw_slot,
  output logic [8:0]   tw_addr,
  output logic [38:0]  tw_data,
  input  logic [1:0]   tw_ready,

  // HANDOFF
  output logic [1:0]   hd_valid,
  output logic [1:0]   hd_slot,
  output logic [1:0]   hd_kind,
  output logic [15:0]  hd_count,
  output logic [7:0]   hd_code,
  output logic         hd_final
);

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_OWN,          // the new slot's window arrives next cycle
    ST_TYPE,
    ST_INIT,
    ST_STORED,
    ST_HEADER,
    ST_CL_LENGTHS,
    ST_CL_COUNT,
    ST_CL_CODES,
    ST_SYMBOL,
    ST_REPEAT,
    ST_SHORT,        // fewer than 28 bits left in the packet
    ST_SYMBOL_END,
    ST_EOB_CHECK,
    ST_LIMITS,
    ST_CODE_CHECK,
    ST_WALK,
    ST_FLUSH,
    ST_PARAMS,
    ST_HANDOFF,
    ST_RELEASE,
    ST_GUARD
  } state_t;

  localparam int LIT_SYMS = 288;
  localparam int LIT_ROWS = 36;
  localparam int DIST_SYMS = 30;
  localparam int CL_SYMS = 19;

  localparam logic [4:0] CL_ORDER [CL_SYMS] = '{
    5'd16, 5'd17, 5'd18, 5'd0, 5'd8, 5'd7, 5'd9, 5'd6, 5'd10, 5'd5,
    5'd11, 5'd4, 5'd12, 5'd3, 5'd13, 5'd2, 5'd14, 5'd1, 5'd15
  };

  function automatic logic [3:0] fixed_lit_length(input int symbol);
    if (symbol < 144) begin
      return 4'd8;
    end else if (symbol < 256) begin
      return 4'd9;
    end else if (symbol < 280) begin
      return 4'd7;
    end
    return 4'd8;
  endfunction

  function automatic logic [8:0] fixed_lit_count(input int length);
    case (length)
      7: return 9'd24;
      8: return 9'd152;
      9: return 9'd112;
      default: return 9'd0;
    endcase
  endfunction

  // Canonical codes go first bit first, so a stored code is bit-reversed
  function automatic logic [6:0] reverse_code(input logic [6:0] code, input logic [2:0] length);
    logic [6:0] result;
    result = '0;
    for (int i = 0; i < 7; i++) begin
      if (i < int'(length)) begin
        result[i] = code[int'(length) - 1 - i];
      end
    end
    return result;
  endfunction

  state_t state;
  state_t state_next;

  // OWNED SLOT
  // The window still shows the bits being dropped at this edge (lag). The
  // code-length decode reads past them, and the other header steps wait
  // until the lag is zero.
  logic        own_pipe;
  logic [1:0]  own_mask;
  logic [63:0] window;
  logic [7:0]  window_bits;
  logic        window_last;
  logic        window_err;
  logic [6:0]  lag;
  logic        at_rest;
  logic        owned;

  assign own_mask = own_pipe ? 2'b10 : 2'b01;
  assign window = own_pipe ? bp_window[127:64] : bp_window[63:0];
  assign window_bits = own_pipe ? bp_bits[15:8] : bp_bits[7:0];
  assign window_last = bp_last[own_pipe];
  assign window_err = bp_err[own_pipe];
  assign lag = bp_consume;
  assign at_rest = (lag == 7'd0);
  assign owned = (state != ST_IDLE) && (state != ST_OWN) && (state != ST_RELEASE) && (state != ST_GUARD);

  // REQUEST PICK
  logic [7:0] pick_grant;
  logic [2:0] pick_ctx;
  logic       pick;

  assign pick = (state == ST_IDLE) && (hdr_req != 8'd0);

  bk_rr_arbiter #(.N(8)) u_pick_arb (
    .clk   (core_clk),
    .rst   (rst),
    .req   (hdr_req),
    .take  (pick),
    .grant (pick_grant),
    .index (pick_ctx)
  );

  // HEADER FIELDS
  logic        final_block;
  logic [1:0]  block_type;
  logic        fixed_code;
  logic [8:0]  lit_total;       // HLIT + 257
  logic [4:0]  dist_total;      // HDIST + 1
  logic [4:0]  cl_fields;       // HCLEN + 4
  logic [5:0]  cl_field_bits;
  logic        framing;
  logic [1:0]  kind_q;
  logic [7:0]  code_q;
  logic [15:0] count_q;

  // Stored block, LEN and NLEN after the byte boundary. Refill words are
  // whole bytes, so the bits to the boundary are the window count mod 8.
  logic [2:0]  stored_skip;
  logic [31:0] stored_view;
  logic [15:0] stored_length;
  logic [15:0] stored_nlength;
  logic [5:0]  stored_need;

  assign stored_skip = window_bits[2:0];
  assign stored_view = 32'(window >> stored_skip);
  assign stored_length = stored_view[15:0];
  assign stored_nlength = stored_view[31:16];
  assign stored_need = {3'd0, stored_skip} + 6'd32;

  // CODE-LENGTH CODE
  logic [2:0]  cl_len [CL_SYMS];
  logic [6:0]  cl_code [CL_SYMS];   // bit-reversed
  logic [6:0]  cl_next [1:7];
  logic [11:0] cl_acc;
  logic [2:0]  cl_step;
  logic [4:0]  cl_sym;
  logic [4:0]  cl_count;
  logic [11:0] cl_kraft;

  always_comb begin
    cl_count = '0;
    for (int s = 0; s < CL_SYMS; s++) begin
      cl_count = cl_count + {4'd0, (cl_len[s] == cl_step)};
    end
  end

  assign cl_kraft = cl_acc + {7'd0, cl_count};

  // CODE-LENGTH SYMBOL DECODE
  // Every code is compared at once against the next seven bits. The code is
  // complete, so exactly one of them matches.
  logic [13:0]        cl_view;
  logic [6:0]         cl_mask [CL_SYMS];
  logic [CL_SYMS-1:0] hit;
  logic               hit_repeat;
  logic [3:0]         hit_value;
  logic [3:0]         hit_bits;      // code plus extra bits

  assign cl_view = 14'(window[27:0] >> lag[3:0]);

  always_comb begin
    for (int s = 0; s < CL_SYMS; s++) begin
      cl_mask[s] = 7'((8'd1 << cl_len[s]) - 8'd1);
      hit[s] = (cl_len[s] != 3'd0) && (((cl_view[6:0] ^ cl_code[s]) & cl_mask[s]) == 7'd0);
    end
  end

  always_comb begin
    hit_value = '0;
    hit_bits = '0;
    for (int s = 0; s < 16; s++) begin
      if (hit[s]) begin
        hit_value = hit_value | 4'(s);
        hit_bits = hit_bits | {1'b0, cl_len[s]};
      end
    end
    if (hit[16]) begin
      hit_bits = hit_bits | ({1'b0, cl_len[16]} + 4'd2);
    end
    if (hit[17]) begin
      hit_bits = hit_bits | ({1'b0, cl_len[17]} + 4'd3);
    end
    if (hit[18]) begin
      hit_bits = hit_bits | ({1'b0, cl_len[18]} + 4'd7);
    end
  end

  assign hit_repeat = |hit[18:16];

  // SYMBOL LOOP
  logic [8:0]  remaining;     // lengths still to read
  logic [8:0]  position;      // next length index, literal/length first
  logic [3:0]  prev;
  logic        repeat_16;
  logic        repeat_17;
  logic [13:0] repeat_view;
  logic [3:0]  short_bits;
  logic [2:0]  repeat_len;
  logic [6:0]  repeat_extra;
  logic [7:0]  run;
  logic [3:0]  repeat_value;
  logic        repeat_ok;

  always_comb begin
    if (repeat_16) begin
      repeat_len = cl_len[16];
    end else if (repeat_17) begin
      repeat_len = cl_len[17];
    end else begin
      repeat_len = cl_len[18];
    end
  end

  assign repeat_extra = 7'(repeat_view >> repeat_len);

  always_comb begin
    if (repeat_16) begin
      run = 8'd3 + {6'd0, repeat_extra[1:0]};
    end else if (repeat_17) begin
      run = 8'd3 + {5'd0, repeat_extra[2:0]};
    end else begin
      run = 8'd11 + {1'b0, repeat_extra[6:0]};
    end
  end

  assign repeat_value = repeat_16 ? prev : 4'd0;
  assign repeat_ok = !(repeat_16 && position == 9'd0) && ({1'b0, run} <= remaining);

  // LENGTH WRITES
  logic        wr_valid;
  logic [8:0]  wr_pos;
  logic [2:0]  wr_count;
  logic [3:0]  wr_value;

  // LENGTH STORE
  logic [3:0]  lit_len [LIT_SYMS];
  logic [3:0]  dist_len [32];
  logic [LIT_ROWS-1:0] row_used;   // rows with a length not yet walked

  // CODE SIZES
  // Counts per length until the limits are formed, then the next sorted
  // index of each length.
  logic [8:0]  lit_cnt [1:15];
  logic [4:0]  dist_cnt [1:15];

  // LIMITS AND OFFSETS
  logic [3:0]  limit_step;
  logic [8:0]  lit_code;
  logic [8:0]  lit_base;
  logic [23:0] lit_acc;
  logic        lit_single;
  logic [4:0]  dist_code;
  logic [4:0]  dist_base;
  logic [23:0] dist_acc;
  logic        dist_single;
  logic [15:0] lit_limit [1:15];
  logic [8:0]  lit_offset [1:15];
  logic [15:0] dist_limit [1:15];
  logic [4:0]  dist_offset [1:15];
  logic        code_bad;

  always_comb begin
    logic lit_over;
    logic lit_short;
    logic dist_over;
    logic dist_short;
    lit_over = lit_acc > 24'd32768;
    lit_short = (lit_acc < 24'd32768) && !((lit_acc == 24'd16384) && lit_single);
    dist_over = dist_acc > 24'd32768;
    dist_short = (dist_acc < 24'd32768) && (dist_acc != 24'd0) && !((dist_acc == 24'd16384) && dist_single);
    code_bad = lit_over || lit_short || dist_over || dist_short;
  end

  // TABLE WALK
  logic [5:0]  walk_row;
  logic [31:0] row_lengths;
  logic [7:0]  row_left;       // entries of the row not yet placed
  logic        lit_done;
  logic [4:0]  dist_index;
  logic        dist_done;
  logic [26:0] partial [1:15]; // first three symbols of each length's open word
  logic [4:0]  dist_sym [DIST_SYMS];
  logic [15:1] flushed;
  logic        tw_free;

  assign tw_free = (tw_valid == 2'b00) || ((tw_valid & tw_ready) != 2'b00);

  logic [2:0]  walk_col;
  logic        row_has;
  logic [3:0]  walk_len;
  logic [8:0]  walk_index;
  logic [8:0]  walk_symbol;
  logic        word_full;
  logic        lit_step;
  logic [7:0]  row_rest;
  logic        row_load;
  logic [5:0]  next_row;
  logic        rows_any;
  logic [31:0] next_lengths;
  logic [7:0]  next_used;

  always_comb begin
    walk_col = '0;
    for (int i = 7; i >= 0; i--) begin
      if (row_left[i]) begin
        walk_col = 3'(i);
      end
    end
  end

  always_comb begin
    next_row = '0;
    for (int r = LIT_ROWS - 1; r >= 0; r--) begin
      if (row_used[r]) begin
        next_row = 6'(r);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      next_lengths[4 * k +: 4] = lit_len[8 * int'(next_row) + k];
      next_used[k] = (next_lengths[4 * k +: 4] != 4'd0);
    end
  end

  assign row_has = (row_left != 8'd0);
  assign rows_any = (row_used != '0);
  assign walk_len = row_lengths[4 * walk_col +: 4];
  assign walk_index = lit_cnt[walk_len];
  assign walk_symbol = {walk_row, walk_col};
  assign word_full = (walk_index[1:0] == 2'd3);
  assign lit_step = (state == ST_WALK) && row_has && (!word_full || tw_free);
  assign row_rest = row_left & ~(8'd1 << walk_col);
  assign row_load = (state == ST_WALK) && !lit_done && (!row_has || (lit_step && row_rest == 8'd0));

  logic       dist_step;
  logic [3:0] dist_walk_len;

  assign dist_step = (state == ST_WALK) && !dist_done;
  assign dist_walk_len = dist_len[dist_index];

  // Partial words left open at the end of the walk
  logic [15:1] flush_want;
  logic [3:0]  flush_len;
  logic        flush_step;

  always_comb begin
    flush_len = '0;
    for (int l = 15; l >= 1; l--) begin
      flush_want[l] = (lit_cnt[l][1:0] != 2'd0) && !flushed[l];
      if (flush_want[l]) begin
        flush_len = 4'(l);
      end
    end
  end

  assign flush_step = (state == ST_FLUSH) && (flush_want != '0) && tw_free;

  // CONTROL
  logic       fail;
  logic [7:0] fail_code;
  logic       symbol_take;
  logic [6:0] bp_consume_next;

  always_comb begin
    state_next = state;
    fail = 1'b0;
    fail_code = ERR_NONE;
    symbol_take = 1'b0;
    bp_consume_next = 7'd0;

    case (state)
      ST_IDLE: begin
        if (pick) begin
          state_next = ST_OWN;
        end
      end

      ST_OWN: begin
        state_next = ST_TYPE;
      end

      ST_TYPE: begin
        if (window_bits >= 8'd3) begin
          bp_consume_next = 7'd3;
          state_next = ST_INIT;
        end else if (window_last) begin
          fail = 1'b1;
          fail_code = ERR_INPUT_END;
        end
      end

      ST_INIT: begin
        case (block_type)
          2'd0: state_next = ST_STORED;
          2'd1: state_next = ST_LIMITS;
          2'd2: state_next = ST_HEADER;
          default: begin
            fail = 1'b1;
            fail_code = ERR_BTYPE;
          end
        endcase
      end

      ST_STORED: begin
        if (at_rest) begin
          if (window_bits >= {2'd0, stored_need}) begin
            if (stored_length != ~stored_nlength) begin
              fail = 1'b1;
              fail_code = ERR_STORED_LEN;
            end else begin
              bp_consume_next = {1'b0, stored_need};
              state_next = ST_HANDOFF;
            end
          end else if (window_last) begin
            fail = 1'b1;
            fail_code = ERR_INPUT_END;
          end
        end
      end

      ST_HEADER: begin
        if (at_rest) begin
          if (window_bits >= 8'd14) begin
            if (window[4:0] > 5'd29 || window[9:5] > 5'd29) begin
              fail = 1'b1;
              fail_code = ERR_BAD_CODE;
            end else begin
              bp_consume_next = 7'd14;
              state_next = ST_CL_LENGTHS;
            end
          end else if (window_last) begin
            fail = 1'b1;
            fail_code = ERR_INPUT_END;
          end
        end
      end

      ST_CL_LENGTHS: begin
        if (at_rest) begin
          if (window_bits >= {2'd0, cl_field_bits}) begin
            bp_consume_next = {1'b0, cl_field_bits};
            state_next = ST_CL_COUNT;
          end else if (window_last) begin
            fail = 1'b1;
            fail_code = ERR_INPUT_END;
          end
        end
      end

      ST_CL_COUNT: begin
        if (cl_step == 3'd7) begin
          if (cl_kraft == 12'd128) begin
            state_next = ST_CL_CODES;
          end else begin
            fail = 1'b1;
            fail_code = ERR_BAD_CODE;
          end
        end
      end

      ST_CL_CODES: begin
        if (cl_sym == 5'd18) begin
          state_next = ST_SYMBOL;
        end
      end

      // A symbol with its extra bits takes at most 14 bits, and so does the
      // lag. Asking for 28 bits keeps a subtraction out of the decode loop.
      ST_SYMBOL, ST_SHORT: begin
        if (state == ST_SYMBOL && window_bits < 8'd28) begin
          if (window_last) begin
            state_next = ST_SHORT;
          end
        end else if (state == ST_SHORT && {4'd0, short_bits} > window_bits) begin
          fail = 1'b1;
          fail_code = ERR_INPUT_END;
        end else begin
          symbol_take = 1'b1;
          bp_consume_next = {3'd0, hit_bits};
          if (hit_repeat) begin
            state_next = ST_REPEAT;
          end else if (remaining == 9'd1) begin
            state_next = ST_SYMBOL_END;
          end else begin
            state_next = ST_SYMBOL;
          end
        end
      end

      ST_REPEAT: begin
        if (!repeat_ok) begin
          fail = 1'b1;
          fail_code = ERR_BAD_CODE;
        end else if ({1'b0, run} == remaining) begin
          state_next = ST_SYMBOL_END;
        end else begin
          state_next = ST_SYMBOL;
        end
      end

      ST_SYMBOL_END: begin
        state_next = ST_EOB_CHECK;
      end

      ST_EOB_CHECK: begin
        if (lit_len[256] == 4'd0) begin
          fail = 1'b1;
          fail_code = ERR_BAD_CODE;
        end else begin
          state_next = ST_LIMITS;
        end
      end

      ST_LIMITS: begin
        if (limit_step == 4'd15) begin
          state_next = ST_CODE_CHECK;
        end
      end

      ST_CODE_CHECK: begin
        if (!fixed_code && code_bad) begin
          fail = 1'b1;
          fail_code = ERR_BAD_CODE;
        end else begin
          state_next = ST_WALK;
        end
      end

      ST_WALK: begin
        if (lit_done && dist_done) begin
          state_next = ST_FLUSH;
        end
      end

      ST_FLUSH: begin
        if (flush_want == '0) begin
          state_next = ST_PARAMS;
        end
      end

      ST_PARAMS: begin
        state_next = ST_HANDOFF;
      end

      ST_HANDOFF: begin
        if (at_rest && tw_free) begin
          state_next = ST_RELEASE;
        end
      end

      ST_RELEASE: begin
        state_next = ST_GUARD;
      end

      ST_GUARD: begin
        state_next = ST_IDLE;
      end

      default: begin
        state_next = ST_IDLE;
      end
    endcase

    // A marked word in the window ends the header at once
    if (fail || (owned && state != ST_HANDOFF && window_err)) begin
      state_next = ST_HANDOFF;
    end
  end

  // OWNERSHIP AND HANDOFF
  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= ST_IDLE;
      bld_own <= 2'b00;
      bp_consume <= 7'd0;
      bp_consume_valid <= 2'b00;
      pr_valid <= 2'b00;
      hd_valid <= 2'b00;
    end else begin
      state <= state_next;
      bp_consume <= bp_consume_next;
      bp_consume_valid <= (bp_consume_next != 7'd0) ? own_mask : 2'b00;
      if (pick) begin
        bld_own <= {|pick_grant[7:4], |pick_grant[3:0]};
      end else if (state == ST_RELEASE) begin
        bld_own <= 2'b00;
      end
      pr_valid <= (state == ST_PARAMS) ? own_mask : 2'b00;
      hd_valid <= (state == ST_HANDOFF && state_next == ST_RELEASE) ? own_mask : 2'b00;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      own_pipe <= 1'b0;
      bld_slot <= 2'd0;
    end else if (pick) begin
      own_pipe <= pick_ctx[2];
      bld_slot <= pick_ctx[1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == ST_HANDOFF) begin
      hd_final <= final_block;
      hd_count <= count_q;
      if (framing || window_err) begin
        hd_kind <= HD_ERROR;
        hd_code <= ERR_FRAMING;
      end else begin
        hd_kind <= kind_q;
        hd_code <= code_q;
      end
    end
  end

  assign pr_slot = bld_slot;
  assign tw_slot = bld_slot;
  assign hd_slot = bld_slot;

  // HEADER REGISTERS
  always_ff @(posedge core_clk) begin
    if (pick) begin
      framing <= 1'b0;
      kind_q <= HD_HUFFMAN;
      code_q <= ERR_NONE;
      count_q <= 16'd0;
    end else begin
      if (owned && window_err) begin
        framing <= 1'b1;
      end
      if (fail) begin
        kind_q <= HD_ERROR;
        code_q <= fail_code;
      end else if (state == ST_STORED && state_next == ST_HANDOFF) begin
        kind_q <= HD_STORED;
        count_q <= stored_length;
      end
    end

    if (state == ST_TYPE) begin
      final_block <= window[0];
      block_type <= window[2:1];
    end

    if (state == ST_INIT) begin
      fixed_code <= (block_type == 2'd1);
      lit_total <= 9'd288;
      dist_total <= 5'd30;
    end else if (state == ST_HEADER) begin
      lit_total <= 9'd257 + {4'd0, window[4:0]};
      dist_total <= 5'd1 + window[9:5];
      cl_fields <= {1'b0, window[13:10]} + 5'd4;
      cl_field_bits <= 6'd3 * ({2'd0, window[13:10]} + 6'd4);
    end
  end

  // CODE-LENGTH CODE BUILD
  always_ff @(posedge core_clk) begin
    if (state == ST_CL_LENGTHS) begin
      for (int i = 0; i < CL_SYMS; i++) begin
        cl_len[CL_ORDER[i]] <= (5'(i) < cl_fields) ? window[3 * i +: 3] : 3'd0;
      end
      cl_acc <= '0;
      cl_step <= 3'd1;
      cl_sym <= '0;
    end

    if (state == ST_CL_COUNT) begin
      cl_next[cl_step] <= cl_acc[6:0];
      cl_acc <= cl_kraft << 1;
      cl_step <= cl_step + 3'd1;
    end

    if (state == ST_CL_CODES) begin
      if (cl_len[cl_sym] != 3'd0) begin
        cl_code[cl_sym] <= reverse_code(cl_next[cl_len[cl_sym]], cl_len[cl_sym]);
        cl_next[cl_len[cl_sym]] <= cl_next[cl_len[cl_sym]] + 7'd1;
      end
      cl_sym <= cl_sym + 5'd1;
    end
  end

  // LENGTH SYMBOLS
  always_ff @(posedge core_clk) begin
    if (state == ST_HEADER) begin
      remaining <= 9'd258 + {4'd0, window[4:0]} + {4'd0, window[9:5]};
      position <= '0;
      prev <= '0;
    end else if (symbol_take && !hit_repeat) begin
      remaining <= remaining - 9'd1;
      position <= position + 9'd1;
      prev <= hit_value;
    end else if (state == ST_REPEAT && repeat_ok) begin
      remaining <= remaining - {1'b0, run};
      position <= position + {1'b0, run};
      prev <= repeat_value;
    end

    if (symbol_take) begin
      repeat_16 <= hit[16];
      repeat_17 <= hit[17];
      repeat_view <= cl_view;
    end
    if (state == ST_SYMBOL) begin
      short_bits <= hit_bits;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= (symbol_take && !hit_repeat && hit_value != 4'd0)
                  || (state == ST_REPEAT && repeat_ok && repeat_value != 4'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    wr_pos <= position;
    if (state == ST_REPEAT) begin
      wr_count <= run[2:0];
      wr_value <= repeat_value;
    end else begin
      wr_count <= 3'd1;
      wr_value <= hit_value;
    end
  end

  // A run of one length can cross from the literal/length lengths into the
  // distance lengths, so each store takes its own part of it.
  logic [9:0]  lit_room;
  logic        in_lit;
  logic [2:0]  lit_part;
  logic [2:0]  dist_part;
  logic [4:0]  dist_pos;
  logic [15:0] lit_mask;
  logic [15:0] dist_mask;
  logic [5:0]  lit_row;
  logic [1:0]  dist_row;

  assign lit_room = {1'b0, lit_total} - {1'b0, wr_pos};
  assign in_lit = wr_pos < lit_total;
  assign lit_part = !in_lit ? 3'd0 : (lit_room >= {7'd0, wr_count}) ? wr_count : lit_room[2:0];
  assign dist_part = wr_count - lit_part;
  assign dist_pos = in_lit ? 5'd0 : 5'(wr_pos - lit_total);
  assign lit_mask = ((16'd1 << lit_part) - 16'd1) << wr_pos[2:0];
  assign dist_mask = ((16'd1 << dist_part) - 16'd1) << dist_pos[2:0];
  assign lit_row = wr_pos[8:3];
  assign dist_row = dist_pos[4:3];

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < LIT_SYMS; e++) begin
      if (state == ST_INIT) begin
        lit_len[e] <= (block_type == 2'd1) ? fixed_lit_length(e) : 4'd0;
      end else if (wr_valid && ((int'(lit_row) == e / 8 && lit_mask[e % 8])
                                || (int'(lit_row) + 1 == e / 8 && lit_mask[8 + e % 8]))) begin
        lit_len[e] <= wr_value;
      end
    end

    for (int e = 0; e < 32; e++) begin
      if (state == ST_INIT) begin
        dist_len[e] <= (block_type == 2'd1 && e < DIST_SYMS) ? 4'd5 : 4'd0;
      end else if (wr_valid && ((int'(dist_row) == e / 8 && dist_mask[e % 8])
                                || (int'(dist_row) + 1 == e / 8 && dist_mask[8 + e % 8]))) begin
        dist_len[e] <= wr_value;
      end
    end

    for (int r = 0; r < LIT_ROWS; r++) begin
      if (state == ST_INIT) begin
        row_used[r] <= (block_type == 2'd1);
      end else if (row_load && rows_any && next_row == 6'(r)) begin
        row_used[r] <= 1'b0;
      end else if (wr_valid && ((int'(lit_row) == r && lit_mask[7:0] != 8'd0)
                                || (int'(lit_row) + 1 == r && lit_mask[15:8] != 8'd0))) begin
        row_used[r] <= 1'b1;
      end
    end
  end

  // COUNTS AND SORTED INDICES
  logic [8:0] lit_sum_term;
  logic [4:0] dist_sum_term;

  assign lit_sum_term = lit_cnt[wr_value] + {6'd0, lit_part};
  assign dist_sum_term = dist_cnt[wr_value] + {2'd0, dist_part};

  always_ff @(posedge core_clk) begin
    if (state == ST_INIT) begin
      for (int l = 1; l <= 15; l++) begin
        lit_cnt[l] <= (block_type == 2'd1) ? fixed_lit_count(l) : 9'd0;
        dist_cnt[l] <= (block_type == 2'd1 && l == 5) ? 5'd30 : 5'd0;
      end
    end else if (state == ST_LIMITS) begin
      lit_cnt[limit_step] <= lit_base;
      dist_cnt[limit_step] <= dist_base;
    end else if (state == ST_WALK) begin
      if (lit_step) begin
        lit_cnt[walk_len] <= walk_index + 9'd1;
      end
      if (dist_step && dist_walk_len != 4'd0) begin
        dist_cnt[dist_walk_len] <= dist_cnt[dist_walk_len] + 5'd1;
      end
    end else if (wr_valid) begin
      lit_cnt[wr_value] <= lit_sum_term;
      dist_cnt[wr_value] <= dist_sum_term;
    end
  end

  // LIMIT LOOP
  // One code length a cycle. The accumulators are left-aligned to 15 bits
  // and wide enough to show an over-subscribed code.
  logic [8:0]  step_lit;
  logic [4:0]  step_dist;
  logic [23:0] lit_sum;
  logic [23:0] dist_sum;

  assign step_lit = lit_cnt[limit_step];
  assign step_dist = dist_cnt[limit_step];
  assign lit_sum = lit_acc + ({15'd0, step_lit} << (4'd15 - limit_step));
  assign dist_sum = dist_acc + ({19'd0, step_dist} << (4'd15 - limit_step));

  always_ff @(posedge core_clk) begin
    if (state == ST_INIT) begin
      limit_step <= 4'd1;
      lit_code <= '0;
      lit_base <= '0;
      lit_acc <= '0;
      dist_code <= '0;
      dist_base <= '0;
      dist_acc <= '0;
    end else if (state == ST_LIMITS) begin
      lit_limit[limit_step] <= lit_sum[15:0];
      lit_offset[limit_step] <= lit_base - lit_code;
      dist_limit[limit_step] <= dist_sum[15:0];
      dist_offset[limit_step] <= dist_base - dist_code;
      lit_acc <= lit_sum;
      dist_acc <= dist_sum;
      lit_code <= (lit_code + step_lit) << 1;
      dist_code <= (dist_code + step_dist) << 1;
      lit_base <= lit_base + ((step_lit + 9'd3) & 9'h1fc);
      dist_base <= dist_base + step_dist;
      limit_step <= limit_step + 4'd1;
      if (limit_step == 4'd1) begin
        lit_single <= (step_lit == 9'd1);
        dist_single <= (step_dist == 5'd1);
      end
    end
  end

  // WALK
  always_ff @(posedge core_clk) begin
    if (state == ST_CODE_CHECK) begin
      row_left <= '0;
      lit_done <= 1'b0;
      dist_index <= '0;
      dist_done <= 1'b0;
      flushed <= '0;
    end else begin
      if (row_load) begin
        if (rows_any) begin
          walk_row <= next_row;
          row_lengths <= next_lengths;
          row_left <= next_used;
        end else begin
          lit_done <= 1'b1;
          row_left <= '0;
        end
      end else if (lit_step) begin
        row_left <= row_rest;
      end

      if (dist_step) begin
        dist_index <= dist_index + 5'd1;
        if (dist_index == dist_total - 5'd1) begin
          dist_done <= 1'b1;
        end
      end

      if (flush_step) begin
        flushed[flush_len] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (lit_step) begin
      case (walk_index[1:0])
        2'd0: partial[walk_len] <= {18'd0, walk_symbol};
        2'd1: partial[walk_len][17:9] <= walk_symbol;
        2'd2: partial[walk_len][26:18] <= walk_symbol;
        default: ;
      endcase
    end
    if (dist_step && dist_walk_len != 4'd0) begin
      dist_sym[dist_cnt[dist_walk_len]] <= dist_index;
    end
  end

  // TABLE WRITE PORT
  always_ff @(posedge core_clk) begin
    if (rst) begin
      tw_valid <= 2'b00;
    end else if ((lit_step && word_full) || flush_step) begin
      tw_valid <= own_mask;
    end else if ((tw_valid & tw_ready) != 2'b00) begin
      tw_valid <= 2'b00;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lit_step && word_full) begin
      tw_addr <= {2'd0, walk_index[8:2]};
      tw_data <= {3'd0, walk_symbol, partial[walk_len]};
    end else if (flush_step) begin
      tw_addr <= {2'd0, lit_cnt[flush_len][8:2]};
      tw_data <= {12'd0, partial[flush_len]};
    end
  end

  // PARAMETER OUTPUTS
  for (genvar l = 1; l <= 15; l++) begin : g_params
    assign pr_lit_limit[16 * (l - 1) +: 16] = lit_limit[l];
    assign pr_lit_offset[9 * (l - 1) +: 9] = lit_offset[l];
    assign pr_dist_limit[16 * (l - 1) +: 16] = dist_limit[l];
    assign pr_dist_offset[5 * (l - 1) +: 5] = dist_offset[l];
  end

  for (genvar i = 0; i < DIST_SYMS; i++) begin : g_dist_sym
    assign pr_dist_sym[5 * i +: 5] = dist_sym[i];
  end

  // CHECKS
  a_one_owner: assert property (@(posedge core_clk) disable iff (rst) bld_own != 2'b11);
  a_consume_in_window: assert property (@(posedge core_clk) disable iff (rst)
    bp_consume_valid == 2'b00 || {1'b0, bp_consume} <= window_bits);

endmodule
