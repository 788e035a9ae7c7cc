// Decode pipeline: four interleaved contexts resolve symbols through one table RAM.
module bk_decode_pipe
  import bk_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic                      core_clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // REFILL
  input  logic                      rf_valid,
  input  logic [1:0]                rf_slot,
  input  logic [63:0]               rf_data,
  input  logic [6:0]                rf_bits,
  input  logic                      rf_last,
  input  logic                      rf_err,
  output logic [3:0]                rf_room,

  // BLOCK START AND END
  input  logic                      bs_valid,
  input  logic [1:0]                bs_slot,
  input  logic [12:0]               bs_limit,
  output logic [3:0]                blk_end,

  // HEADER HANDOFF
  output logic [3:0]                hdr_req,
  input  logic                      bld_own,
  input  logic [1:0]                bld_slot,
  output logic [63:0]               bp_window,
  output logic [7:0]                bp_bits,
  output logic                      bp_last,
  output logic                      bp_err,
  input  logic                      bp_consume_valid,
  input  logic [6:0]                bp_consume,
  input  logic                      pr_valid,
  input  logic [1:0]                pr_slot,
  input  logic [LIT_LIMIT_W-1:0]    pr_lit_limit,
  input  logic [LIT_OFFSET_W-1:0]   pr_lit_offset,
  input  logic [DIST_LIMIT_W-1:0]   pr_dist_limit,
  input  logic [DIST_OFFSET_W-1:0]  pr_dist_offset,
  input  logic [DIST_SYM_W-1:0]     pr_dist_sym,
  input  logic                      tw_valid,
  input  logic [1:0]                tw_slot,
  input  logic [8:0]                tw_addr,
  input  logic [38:0]               tw_data,
  output logic                      tw_ready,
  input  logic                      hd_valid,
  input  logic [1:0]                hd_slot,
  input  logic [1:0]                hd_kind,
  input  logic [15:0]               hd_count,
  input  logic [7:0]                hd_code,
  input  logic                      hd_final,

  // SYMBOL RECORDS
  output logic                      sq_valid,
  output logic [1:0]                sq_slot,
  output logic [SYM_W-1:0]          sq_rec,
  input  logic [11:0]               sq_free
);

  // ITERATION KINDS
  localparam logic [1:0] OP_HUFFMAN = 2'd0;
  localparam logic [1:0] OP_STORED = 2'd1;
  localparam logic [1:0] OP_PRIME = 2'd2;     // first look-ahead of a Huffman block, no table read
  localparam logic [1:0] OP_END = 2'd3;       // end record only, no table read

  // SLOT STATES
  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_HEADER = 3'd1;
  localparam logic [2:0] ST_HUFFMAN = 3'd2;
  localparam logic [2:0] ST_STORED = 3'd3;
  localparam logic [2:0] ST_END = 3'd4;

  // SYMBOL CLASSES
  localparam logic [1:0] CLS_LITERAL = 2'd0;
  localparam logic [1:0] CLS_END = 2'd1;
  localparam logic [1:0] CLS_LENGTH = 2'd2;
  localparam logic [1:0] CLS_BAD = 2'd3;      // undefined code, symbol 286 or 287

  // Bits that one iteration may need at its start: 48 to consume, 15 to look ahead
  localparam logic [8:0] WINDOW_NEED = 9'd63;

  // FIXED TABLES
  // {extra bits, base} of length symbols 257 to 285, by the symbol's low five bits
  function automatic logic [11:0] length_code(input logic [4:0] low);
    case (low)
      5'd1:    length_code = {3'd0, 9'd3};
      5'd2:    length_code = {3'd0, 9'd4};
      5'd3:    length_code = {3'd0, 9'd5};
      5'd4:    length_code = {3'd0, 9'd6};
      5'd5:    length_code = {3'd0, 9'd7};
      5'd6:    length_code = {3'd0, 9'd8};
      5'd7:    length_code = {3'd0, 9'd9};
      5'd8:    length_code = {3'd0, 9'd10};
      5'd9:    length_code = {3'd1, 9'd11};
      5'd10:   length_code = {3'd1, 9'd13};
      5'd11:   length_code = {3'd1, 9'd15};
      5'd12:   length_code = {3'd1, 9'd17};
      5'd13:   length_code = {3'd2, 9'd19};
      5'd14:   length_code = {3'd2, 9'd23};
      5'd15:   length_code = {3'd2, 9'd27};
      5'd16:   length_code = {3'd2, 9'd31};
      5'd17:   length_code = {3'd3, 9'd35};
      5'd18:   length_code = {3'd3, 9'd43};
      5'd19:   length_code = {3'd3, 9'd51};
      5'd20:   length_code = {3'd3, 9'd59};
      5'd21:   length_code = {3'd4, 9'd67};
      5'd22:   length_code = {3'd4, 9'd83};
      5'd23:   length_code = {3'd4, 9'd99};
      5'd24:   length_code = {3'd4, 9'd115};
      5'd25:   length_code = {3'd5, 9'd131};
      5'd26:   length_code = {3'd5, 9'd163};
      5'd27:   length_code = {3'd5, 9'd195};
      5'd28:   length_code = {3'd5, 9'd227};
      5'd29:   length_code = {3'd0, 9'd258};
      default: length_code = {3'd0, 9'd0};
    endcase
  endfunction

  // {extra bits, base} of distance symbols 0 to 29
  function automatic logic [18:0] distance_code(input logic [4:0] symbol);
    case (symbol)
      5'd0:    distance_code = {4'd0, 15'd1};
      5'd1:    distance_code = {4'd0, 15'd2};
      5'd2:    distance_code = {4'd0, 15'd3};
      5'd3:    distance_code = {4'd0, 15'd4};
      5'd4:    distance_code = {4'd1, 15'd5};
      5'd5:    distance_code = {4'd1, 15'd7};
      5'd6:    distance_code = {4'd2, 15'd9};
      5'd7:    distance_code = {4'd2, 15'd13};
      5'd8:    distance_code = {4'd3, 15'd17};
      5'd9:    distance_code = {4'd3, 15'd25};
      5'd10:   distance_code = {4'd4, 15'd33};
      5'd11:   distance_code = {4'd4, 15'd49};
      5'd12:   distance_code = {4'd5, 15'd65};
      5'd13:   distance_code = {4'd5, 15'd97};
      5'd14:   distance_code = {4'd6, 15'd129};
      5'd15:   distance_code = {4'd6, 15'd193};
      5'd16:   distance_code = {4'd7, 15'd257};
      5'd17:   distance_code = {4'd7, 15'd385};
      5'd18:   distance_code = {4'd8, 15'd513};
      5'd19:   distance_code = {4'd8, 15'd769};
      5'd20:   distance_code = {4'd9, 15'd1025};
      5'd21:   distance_code = {4'd9, 15'd1537};
      5'd22:   distance_code = {4'd10, 15'd2049};
      5'd23:   distance_code = {4'd10, 15'd3073};
      5'd24:   distance_code = {4'd11, 15'd4097};
      5'd25:   distance_code = {4'd11, 15'd6145};
      5'd26:   distance_code = {4'd12, 15'd8193};
      5'd27:   distance_code = {4'd12, 15'd12289};
      5'd28:   distance_code = {4'd13, 15'd16385};
      5'd29:   distance_code = {4'd13, 15'd24577};
      default: distance_code = {4'd0, 15'd0};
    endcase
  endfunction

  // Limits are kept in the 135-bit form of bk_code_match
  function automatic logic [134:0] compact_limits(input logic [LIT_LIMIT_W-1:0] full);
    compact_limits = '0;
    for (int l = 0; l < 15; l++) begin
      for (int b = 0; b < l + 2; b++) begin
        compact_limits[l * (l + 3) / 2 + b] = full[16 * l + 14 - l + b];
      end
    end
  endfunction

  // DECODE PARAMETERS
  // Loaded only at pr_valid, so each slot's set sits behind its own clock gate
  // and needs no reset.
  logic [3:0]                     param_clk;
  logic [3:0][134:0]              lit_limit;
  logic [3:0][LIT_OFFSET_W-1:0]   lit_offset;
  logic [3:0][134:0]              dist_limit;
  logic [3:0][DIST_OFFSET_W-1:0]  dist_offset;
  logic [3:0][DIST_SYM_W-1:0]     dist_sym;

  bk_clock_gate u_param_gate_0 (
    .clk     (core_clk),
    .en      (pr_valid & (pr_slot == 2'd0)),
    .scan_en (scan_en),
    .gclk    (param_clk[0])
  );

  bk_clock_gate u_param_gate_1 (
    .clk     (core_clk),
    .en      (pr_valid & (pr_slot == 2'd1)),
    .scan_en (scan_en),
    .gclk    (param_clk[1])
  );

  bk_clock_gate u_param_gate_2 (
    .clk     (core_clk),
    .en      (pr_valid & (pr_slot == 2'd2)),
    .scan_en (scan_en),
    .gclk    (param_clk[2])
  );

  bk_clock_gate u_param_gate_3 (
    .clk     (core_clk),
    .en      (pr_valid & (pr_slot == 2'd3)),
    .scan_en (scan_en),
    .gclk    (param_clk[3])
  );

  for (genvar s = 0; s < 4; s++) begin : g_param
    logic [134:0]             slot_lit_limit;
    logic [LIT_OFFSET_W-1:0]  slot_lit_offset;
    logic [134:0]             slot_dist_limit;
    logic [DIST_OFFSET_W-1:0] slot_dist_offset;
    logic [DIST_SYM_W-1:0]    slot_dist_sym;

    always_ff @(posedge param_clk[s]) begin
      slot_lit_limit <= compact_limits(pr_lit_limit);
      slot_lit_offset <= pr_lit_offset;
      slot_dist_limit <= compact_limits(pr_dist_limit);
      slot_dist_offset <= pr_dist_offset;
      slot_dist_sym <= pr_dist_sym;
    end

    assign lit_limit[s] = slot_lit_limit;
    assign lit_offset[s] = slot_lit_offset;
    assign dist_limit[s] = slot_dist_limit;
    assign dist_offset[s] = slot_dist_offset;
    assign dist_sym[s] = slot_dist_sym;
  end

  // SLOT STATE
  logic [3:0][2:0]   state;
  logic [3:0]        busy;           // an iteration is issued or in flight
  logic [3:0]        primed;         // the parked table address is valid
  logic [3:0]        final_block;    // BFINAL of the current DEFLATE block
  logic [3:0]        framing;        // a refill word with rf_err has arrived
  logic [3:0][7:0]   end_code;
  logic [3:0][15:0]  remaining;      // stored bytes still to pass
  logic [3:0][12:0]  room;           // output bytes left under OUT_LIMIT
  logic [3:0][8:0]   parked_index;
  logic [3:0][3:0]   parked_length;
  logic [3:0]        parked_undefined;

  // BIT WINDOWS
  // Bits past count in window, and past hold_bits in hold, are kept zero.
  logic [3:0][127:0] window;
  logic [3:0][7:0]   count;
  logic [3:0]        window_last;
  logic [3:0][63:0]  hold;
  logic [3:0][6:0]   hold_bits;
  logic [3:0]        hold_last;

  // STAGE REGISTERS
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [1:0]  read_op;
  logic [3:0]  read_length;          // lit/len code length, 1 for an undefined code
  logic [1:0]  read_select;          // symbol within the table word
  logic        read_undefined;

  logic        symbol_valid;
  logic [1:0]  symbol_slot;
  logic [1:0]  symbol_op;
  logic [1:0]  symbol_class;
  logic [7:0]  symbol_literal;
  logic [8:0]  symbol_length_base;
  logic [2:0]  symbol_length_extra;
  logic [3:0]  symbol_length;
  logic [47:0] symbol_stream;        // bits after the lit/len code
  logic [7:0]  symbol_avail;
  logic [2:0]  symbol_chunk;
  logic        symbol_chunk_short;
  logic        symbol_stored_more;

  logic        distance_valid;
  logic [1:0]  distance_slot;
  logic [1:0]  distance_op;
  logic [1:0]  distance_class;
  logic [7:0]  distance_literal;
  logic [8:0]  distance_match_length;
  logic [3:0]  distance_length;      // lit/len code length
  logic [4:0]  distance_lead;        // lit/len code and length extra bits
  logic        distance_found;
  logic [3:0]  distance_code_length;
  logic [4:0]  distance_index;
  logic [42:0] distance_stream;      // bits from the distance code on
  logic [14:0] distance_look;        // bits after the lit/len code
  logic [7:0]  distance_avail;
  logic [2:0]  distance_chunk;
  logic        distance_chunk_short;
  logic        distance_stored_more;

  logic        next_valid;
  logic [1:0]  next_slot;
  logic [1:0]  next_op;
  logic        next_push;
  logic        next_ends;            // the 4 KB block ends with this record
  logic        next_header;          // a DEFLATE block ends, another header follows
  logic        next_finish;          // the final stored block is done
  logic        next_continues;
  logic [1:0]  next_kind;
  logic [10:0] next_info;
  logic [31:0] next_data;
  logic [14:0] next_distance_base;
  logic [12:0] next_distance_extra;
  logic [6:0]  next_total;
  logic [14:0] next_look;
  logic [8:0]  next_bytes;
  logic [2:0]  next_chunk;
  logic [134:0] next_lit_limit;      // the slot's lit/len code, selected a stage early
  logic [LIT_OFFSET_W-1:0] next_lit_offset;

  // REFILL
  logic [63:0] refill_mask;
  logic [3:0]  land;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      refill_mask[8*b +: 8] = {8{rf_bits > 7'(8 * b)}};
    end
    for (int s = 0; s < 4; s++) begin
      land[s] = rf_valid & (rf_slot == 2'(s)) & (state[s] != ST_IDLE);
    end
  end

  // READINESS
  logic [3:0][8:0] have;             // window and the held or arriving word
  logic [3:0]      last_seen;
  logic [3:0]      bits_ok;
  logic [3:0][2:0] in_flight;        // records not yet counted in sq_free
  logic [3:0]      room_ok;
  logic            sq_prev_valid;
  logic [1:0]      sq_prev_slot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      have[s] = {1'b0, count[s]} + {2'b00, land[s] ? rf_bits : hold_bits[s]};
      last_seen[s] = window_last[s] | hold_last[s] | (land[s] & rf_last);
      bits_ok[s] = (have[s] >= WINDOW_NEED) | last_seen[s];
      in_flight[s] = {2'b00, distance_valid & (distance_slot == 2'(s)) & (distance_op != OP_PRIME)}
                   + {2'b00, next_valid & (next_slot == 2'(s)) & next_push}
                   + {2'b00, sq_valid & (sq_slot == 2'(s))}
                   + {2'b00, sq_prev_valid & (sq_prev_slot == 2'(s))};
      room_ok[s] = sq_free[3*s +: 3] > in_flight[s];
    end
  end

  // PICK
  logic       grant_valid;
  logic [1:0] grant_slot;
  logic       grant_cont;
  logic [3:0] busy_now;
  logic [3:0] park_req;
  logic [1:0] park_op [4];
  logic       cont_req;
  logic       distance_more;
  logic [6:0] distance_need;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      busy_now[s] = busy[s] | (grant_valid & (grant_slot == 2'(s)));
      case (state[s])
        ST_HUFFMAN: park_op[s] = primed[s] ? OP_HUFFMAN : OP_PRIME;
        ST_STORED:  park_op[s] = OP_STORED;
        default:    park_op[s] = OP_END;
      endcase
      case (state[s])
        ST_HUFFMAN, ST_STORED: park_req[s] = ~busy_now[s] & ~framing[s] & bits_ok[s] & room_ok[s];
        ST_END:                park_req[s] = ~busy_now[s] & room_ok[s];
        default:               park_req[s] = 1'b0;
      endcase
    end
  end

  // The stage 3 context goes on if the bits left after this iteration cover
  // a whole next one. Late faults of this iteration cancel the grant in
  // stage 4 instead of delaying the pick.
  always_comb begin
    distance_more = 1'b0;
    distance_need = 7'd0;
    case (distance_op)
      OP_HUFFMAN: begin
        distance_more = (distance_class == CLS_LITERAL) | (distance_class == CLS_LENGTH);
        if (distance_class == CLS_LENGTH) begin
          distance_need = {2'b00, distance_lead} + {3'b000, distance_code_length} + 7'd13;
        end else begin
          distance_need = {3'b000, distance_length};
        end
      end
      OP_STORED: begin
        distance_more = distance_stored_more & (distance_chunk != 3'd0);
        distance_need = {1'b0, distance_chunk, 3'b000};
      end
      OP_PRIME: begin
        distance_more = 1'b1;
      end
      default: begin
        distance_more = 1'b0;
      end
    endcase
  end

  assign cont_req = distance_valid & distance_more & ~framing[distance_slot] & room_ok[distance_slot]
                  & ((have[distance_slot] >= WINDOW_NEED + {2'b00, distance_need}) | last_seen[distance_slot]);

  bk_pipe_pick u_pick (
    .clk         (core_clk),
    .rst         (rst),
    .cont_req    (cont_req),
    .cont_slot   (distance_slot),
    .park_req    (park_req),
    .grant_valid (grant_valid),
    .grant_slot  (grant_slot),
    .grant_cont  (grant_cont)
  );

  // TABLE RAM PORT
  // The grant steers the address in the cycle of stage 4. The RAM's own
  // input latch is the loop register, so nothing may be placed between the
  // next-code match and the address pins but this selection.
  logic        look_found;
  logic [3:0]  look_length;
  logic [8:0]  look_index;
  logic        issue;
  logic [1:0]  issue_op;
  logic        ram_read;
  logic [6:0]  read_word;
  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] table_word;

  assign issue = grant_valid & ~(grant_cont & ~next_continues);
  assign issue_op = grant_cont ? ((next_op == OP_STORED) ? OP_STORED : OP_HUFFMAN) : park_op[grant_slot];
  assign ram_read = issue & (issue_op == OP_HUFFMAN);
  assign read_word = grant_cont ? look_index[8:2] : parked_index[grant_slot][8:2];

  assign tw_ready = ~ram_read & ~rst;
  assign ram_ce = ram_read | (tw_valid & tw_ready);
  assign ram_we = tw_valid & tw_ready;
  assign ram_addr = ram_read ? {grant_slot, 2'b00, read_word} : {tw_slot, tw_addr};

  bk_table_ram u_table (
    .clk   (core_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (tw_data),
    .rdata (table_word)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_slot <= 2'd0;
      read_op <= OP_END;
    end else begin
      read_valid <= issue;
      read_slot <= grant_slot;
      read_op <= issue_op;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_op != OP_HUFFMAN) begin
      read_length <= 4'd0;
      read_select <= 2'd0;
      read_undefined <= 1'b0;
    end else if (grant_cont) begin
      read_length <= look_found ? look_length : 4'd1;
      read_select <= look_index[1:0];
      read_undefined <= ~look_found;
    end else begin
      read_length <= parked_length[grant_slot];
      read_select <= parked_index[grant_slot][1:0];
      read_undefined <= parked_undefined[grant_slot];
    end
  end

  // STAGE 1 READ
  // The held word is merged on the fly when the window is short, so that a
  // context that parked for bits needs no extra window update.
  logic [63:0] read_window;
  logic [7:0]  read_count;
  logic        read_short;
  logic [63:0] read_stream;
  logic [7:0]  read_avail;
  logic        read_last;
  logic [8:0]  read_symbol;
  logic [1:0]  read_class;
  logic [11:0] read_length_code;
  logic [47:0] read_after_code;
  logic [12:0] read_room;
  logic [15:0] read_remaining;
  logic [2:0]  chunk_by_count;
  logic [2:0]  chunk_by_room;
  logic [2:0]  chunk_by_bits;
  logic [2:0]  read_chunk;

  assign read_window = window[read_slot][63:0];
  assign read_count = count[read_slot];
  assign read_short = read_count < 8'd64;
  assign read_stream = read_window | ({64{read_short}} & (hold[read_slot] << read_count[5:0]));
  assign read_avail = read_short ? read_count + {1'b0, hold_bits[read_slot]} : read_count;
  assign read_last = window_last[read_slot] | hold_last[read_slot];

  assign read_symbol = table_word[9*read_select +: 9];
  assign read_length_code = length_code(read_symbol[4:0]);

  // Ops without a table read see a stale word, so they class as a literal
  always_comb begin
    if (read_op != OP_HUFFMAN) begin
      read_class = CLS_LITERAL;
    end else if (read_undefined) begin
      read_class = CLS_BAD;
    end else if (!read_symbol[8]) begin
      read_class = CLS_LITERAL;
    end else if (read_symbol[7:0] == 8'd0) begin
      read_class = CLS_END;
    end else if (read_symbol[7:5] == 3'd0 && read_symbol[4:0] <= 5'd29) begin
      read_class = CLS_LENGTH;
    end else begin
      read_class = CLS_BAD;
    end
  end

  assign read_after_code = 48'(read_stream >> read_length);

  // Stored chunk: up to four bytes, never past the block, OUT_LIMIT or the
  // packet's last byte
  assign read_room = room[read_slot];
  assign read_remaining = remaining[read_slot];
  assign chunk_by_count = (read_remaining >= 16'd4) ? 3'd4 : read_remaining[2:0];
  assign chunk_by_room = (read_room >= 13'd4) ? 3'd4 : read_room[2:0];
  assign chunk_by_bits = (!read_last || read_avail >= 8'd32) ? 3'd4 : {1'b0, read_avail[4:3]};

  always_comb begin
    read_chunk = chunk_by_count;
    if (chunk_by_room < read_chunk) begin
      read_chunk = chunk_by_room;
    end
    if (chunk_by_bits < read_chunk) begin
      read_chunk = chunk_by_bits;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
      symbol_slot <= 2'd0;
      symbol_op <= OP_END;
    end else begin
      symbol_valid <= read_valid;
      symbol_slot <= read_slot;
      symbol_op <= read_op;
    end
  end

  always_ff @(posedge core_clk) begin
    symbol_class <= read_class;
    symbol_literal <= read_symbol[7:0];
    symbol_length_base <= read_length_code[8:0];
    symbol_length_extra <= (read_class == CLS_LENGTH) ? read_length_code[11:9] : 3'd0;
    symbol_length <= read_length;
    symbol_stream <= read_after_code;
    symbol_avail <= read_avail;
    symbol_chunk <= read_chunk;
    symbol_chunk_short <= read_last & (chunk_by_bits == 3'd0);
    symbol_stored_more <= (read_remaining > 16'd4) | (read_remaining[2:0] > read_chunk);
  end

  // STAGE 2 SYMBOL
  logic [4:0]  length_extra_value;
  logic [8:0]  match_length;
  logic [42:0] after_length;
  logic        dist_found;
  logic [3:0]  dist_length;
  logic [4:0]  dist_index;

  assign length_extra_value = symbol_stream[4:0] & ~(5'h1f << symbol_length_extra);
  assign match_length = symbol_length_base + {4'd0, length_extra_value};
  assign after_length = 43'(symbol_stream >> symbol_length_extra);

  bk_code_match #(
    .INDEX_W (5)
  ) u_distance_match (
    .bits   (after_length[14:0]),
    .limit  (dist_limit[symbol_slot]),
    .offset (dist_offset[symbol_slot]),
    .found  (dist_found),
    .length (dist_length),
    .index  (dist_index)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      distance_valid <= 1'b0;
      distance_slot <= 2'd0;
      distance_op <= OP_END;
    end else begin
      distance_valid <= symbol_valid;
      distance_slot <= symbol_slot;
      distance_op <= symbol_op;
    end
  end

  // An undefined distance code counts as one bit, the least it can need
  always_ff @(posedge core_clk) begin
    distance_class <= symbol_class;
    distance_literal <= symbol_literal;
    distance_match_length <= match_length;
    distance_length <= symbol_length;
    distance_lead <= {1'b0, symbol_length} + {2'b00, symbol_length_extra};
    distance_found <= dist_found;
    distance_code_length <= dist_found ? dist_length : 4'd1;
    distance_index <= dist_index;
    distance_stream <= after_length;
    distance_look <= symbol_stream[14:0];
    distance_avail <= symbol_avail;
    distance_chunk <= symbol_chunk;
    distance_chunk_short <= symbol_chunk_short;
    distance_stored_more <= symbol_stored_more;
  end

  // STAGE 3 DISTANCE
  logic [159:0] dist_list;
  logic [4:0]  dist_symbol;
  logic        dist_bad;
  logic [18:0] dist_code;
  logic [3:0]  dist_extra_count;
  logic [27:0] after_distance;
  logic [12:0] dist_extra_value;
  logic [14:0] look_match;
  logic [5:0]  code_end;
  logic [6:0]  match_total;
  logic        code_past;
  logic [8:0]  after_code_bits;     // valid bits after the distance code
  logic        distance_past;
  logic        total_past;
  logic [31:0] chunk_mask;

  // Indices 30 and 31 read symbol 31, which is rejected below
  assign dist_list = {10'h3ff, dist_sym[distance_slot]};
  assign dist_symbol = distance_found ? dist_list[5*distance_index +: 5] : 5'd31;

  assign dist_bad = (dist_symbol >= 5'd30);
  assign dist_code = distance_code(dist_symbol);
  assign dist_extra_count = dist_code[18:15];
  assign after_distance = 28'(distance_stream >> distance_code_length);
  assign dist_extra_value = after_distance[12:0] & ~(13'h1fff << dist_extra_count);
  assign look_match = 15'(after_distance >> dist_extra_count);
  assign code_end = {1'b0, distance_lead} + {2'b00, distance_code_length};
  assign match_total = {1'b0, code_end} + {3'b000, dist_extra_count};

  // The extra-bit count is compared with the bits left after the distance
  // code, which is ready before the distance symbol is known.
  assign code_past = {4'd0, distance_length} > distance_avail;
  assign after_code_bits = {1'b0, distance_avail} - {3'b000, code_end};
  assign distance_past = after_code_bits[8];
  assign total_past = distance_past | ({4'd0, dist_extra_count} > after_code_bits[7:0]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      chunk_mask[8*b +: 8] = {8{distance_chunk > 3'(b)}};
    end
  end

  // RESULT
  logic        result_push;
  logic        result_ends;
  logic        result_header;
  logic        result_finish;
  logic [1:0]  result_kind;
  logic [10:0] result_info;
  logic [31:0] result_data;
  logic [8:0]  result_bytes;
  logic [6:0]  result_total;
  logic [7:0]  fault;

  // Faults follow stream order: bits past the end before a bad symbol
  // read from valid bits, and both before the output limit.
  always_comb begin
    fault = ERR_NONE;
    result_push = 1'b0;
    result_ends = 1'b0;
    result_header = 1'b0;
    result_finish = 1'b0;
    result_kind = SYM_LITERAL;
    result_info = 11'd0;
    result_data = 32'd0;
    result_bytes = 9'd0;
    result_total = {3'b000, distance_length};

    case (distance_op)
      OP_HUFFMAN: begin
        case (distance_class)
          CLS_LITERAL: begin
            if (code_past) begin
              fault = ERR_INPUT_END;
            end else if (room[distance_slot] == 13'd0) begin
              fault = ERR_OUTPUT_OVERFLOW;
            end else begin
              result_push = 1'b1;
              result_data = {24'd0, distance_literal};
              result_bytes = 9'd1;
            end
          end
          CLS_LENGTH: begin
            result_total = match_total;
            if (distance_past) begin
              fault = ERR_INPUT_END;
            end else if (dist_bad) begin
              fault = ERR_BAD_SYMBOL;
            end else if (total_past) begin
              fault = ERR_INPUT_END;
            end else if ({4'd0, distance_match_length} > room[distance_slot]) begin
              fault = ERR_OUTPUT_OVERFLOW;
            end else begin
              result_push = 1'b1;
              result_kind = SYM_MATCH;
              result_info = {2'b00, distance_match_length};
              result_bytes = distance_match_length;
            end
          end
          CLS_END: begin
            if (code_past) begin
              fault = ERR_INPUT_END;
            end else if (final_block[distance_slot]) begin
              result_push = 1'b1;
              result_ends = 1'b1;
              result_kind = SYM_END;
            end else begin
              result_header = 1'b1;
            end
          end
          default: begin
            fault = code_past ? ERR_INPUT_END : ERR_BAD_SYMBOL;
          end
        endcase
      end
      OP_STORED: begin
        result_total = {1'b0, distance_chunk, 3'b000};
        if (distance_chunk == 3'd0) begin
          fault = distance_chunk_short ? ERR_INPUT_END : ERR_OUTPUT_OVERFLOW;
        end else begin
          result_push = 1'b1;
          result_info = {9'd0, 2'(distance_chunk - 3'd1)};
          result_data = distance_stream[31:0] & chunk_mask;
          result_bytes = {6'd0, distance_chunk};
          result_header = ~distance_stored_more & ~final_block[distance_slot];
          result_finish = ~distance_stored_more & final_block[distance_slot];
        end
      end
      OP_PRIME: begin
        result_total = 7'd0;
      end
      default: begin
        result_total = 7'd0;
        result_push = 1'b1;
        result_ends = 1'b1;
        result_kind = SYM_END;
        result_info = {3'd0, end_code[distance_slot]};
      end
    endcase

    if (fault != ERR_NONE) begin
      result_push = 1'b1;
      result_ends = 1'b1;
      result_kind = SYM_END;
      result_info = {3'd0, fault};
      result_data = 32'd0;
      result_bytes = 9'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_slot <= 2'd0;
      next_op <= OP_END;
      next_push <= 1'b0;
      next_ends <= 1'b0;
      next_header <= 1'b0;
      next_finish <= 1'b0;
      next_continues <= 1'b0;
    end else begin
      next_valid <= distance_valid;
      next_slot <= distance_slot;
      next_op <= distance_op;
      next_push <= distance_valid & result_push;
      next_ends <= result_ends;
      next_header <= result_header;
      next_finish <= result_finish;
      next_continues <= distance_more & ~result_ends;
    end
  end

  always_ff @(posedge core_clk) begin
    next_kind <= result_kind;
    next_info <= result_info;
    next_data <= result_data;
    next_distance_base <= dist_code[14:0];
    next_distance_extra <= dist_extra_value;
    next_total <= result_total;
    next_look <= (distance_class == CLS_LENGTH) ? look_match : distance_look;
    next_bytes <= result_bytes;
    next_chunk <= distance_chunk;
    next_lit_limit <= lit_limit[distance_slot];
    next_lit_offset <= lit_offset[distance_slot];
  end

  // STAGE 4 NEXT
  bk_code_match #(
    .INDEX_W (9)
  ) u_next_match (
    .bits   (next_look),
    .limit  (next_lit_limit),
    .offset (next_lit_offset),
    .found  (look_found),
    .length (look_length),
    .index  (look_index)
  );

  always_ff @(posedge core_clk) begin
    if (next_valid && next_continues && !(grant_valid && grant_cont)
        && (next_op == OP_HUFFMAN || next_op == OP_PRIME)) begin
      parked_index[next_slot] <= look_index;
      parked_length[next_slot] <= look_found ? look_length : 4'd1;
      parked_undefined[next_slot] <= ~look_found;
    end
  end

  // RECORDS
  logic [15:0] distance_value;
  logic [31:0] record_data;

  assign distance_value = {1'b0, next_distance_base} + {3'b000, next_distance_extra};
  assign record_data = (next_kind == SYM_MATCH) ? {19'd0, |distance_value[15:12], distance_value[11:0]} : next_data;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sq_valid <= 1'b0;
      sq_slot <= 2'd0;
      sq_prev_valid <= 1'b0;
      sq_prev_slot <= 2'd0;
      blk_end <= 4'd0;
    end else begin
      sq_valid <= next_push;
      sq_slot <= next_slot;
      sq_prev_valid <= sq_valid;
      sq_prev_slot <= sq_slot;
      blk_end <= {4{next_valid & next_ends}} & (4'd1 << next_slot);
    end
  end

  always_ff @(posedge core_clk) begin
    sq_rec <= {next_kind, next_info, record_data};
  end

  // WINDOW UPDATES
  // Stage 4 drops the bits of its iteration, and the builder drops the bits
  // it consumed. Each also merges the slot's held refill word when it fits.
  logic [127:0] decode_window;
  logic [7:0]   decode_count;
  logic         decode_merged;
  logic [127:0] build_window;
  logic [7:0]   build_count;
  logic         build_merged;
  logic [3:0]   decode_here;
  logic [3:0]   build_here;

  bk_window_step u_decode_step (
    .window      (window[next_slot]),
    .count       (count[next_slot]),
    .hold        (hold[next_slot]),
    .hold_bits   (hold_bits[next_slot]),
    .drop        (next_total),
    .window_next (decode_window),
    .count_next  (decode_count),
    .merged      (decode_merged)
  );

  bk_window_step u_build_step (
    .window      (window[bld_slot]),
    .count       (count[bld_slot]),
    .hold        (hold[bld_slot]),
    .hold_bits   (hold_bits[bld_slot]),
    .drop        (bp_consume_valid ? bp_consume : 7'd0),
    .window_next (build_window),
    .count_next  (build_count),
    .merged      (build_merged)
  );

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      decode_here[s] = next_valid & (next_slot == 2'(s));
      build_here[s] = bld_own & (bld_slot == 2'(s)) & (state[s] == ST_HEADER) & ~decode_here[s];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (bs_valid && bs_slot == 2'(s)) begin
        window[s] <= 128'd0;
      end else if (decode_here[s]) begin
        window[s] <= decode_window;
      end else if (build_here[s]) begin
        window[s] <= build_window;
      end
      if (land[s]) begin
        hold[s] <= rf_data & refill_mask;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      count <= '0;
      window_last <= '0;
      hold_bits <= '0;
      hold_last <= '0;
      rf_room <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (bs_valid && bs_slot == 2'(s)) begin
          count[s] <= 8'd0;
          window_last[s] <= 1'b0;
          hold_bits[s] <= 7'd0;
          hold_last[s] <= 1'b0;
        end else begin
          if (decode_here[s]) begin
            count[s] <= decode_count;
          end else if (build_here[s]) begin
            count[s] <= build_count;
          end
          if ((decode_here[s] && decode_merged) || (build_here[s] && build_merged)) begin
            window_last[s] <= window_last[s] | hold_last[s];
            hold_bits[s] <= 7'd0;
            hold_last[s] <= 1'b0;
          end
          if (land[s]) begin
            hold_bits[s] <= rf_bits;
            hold_last[s] <= rf_last;
          end
        end
        rf_room[s] <= ~land[s] & ((hold_bits[s] == 7'd0)
                    | (decode_here[s] & decode_merged) | (build_here[s] & build_merged));
      end
    end
  end

  // SLOT UPDATES
  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= {4{ST_IDLE}};
      busy <= '0;
      primed <= '0;
      final_block <= '0;
      framing <= '0;
      end_code <= '0;
      remaining <= '0;
      room <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        // Issue and retire
        if (issue && grant_slot == 2'(s)) begin
          busy[s] <= 1'b1;
        end else if (decode_here[s]) begin
          busy[s] <= 1'b0;
        end

        // Output room and stored bytes
        if (decode_here[s] && next_push) begin
          room[s] <= room[s] - {4'd0, next_bytes};
        end
        if (decode_here[s] && next_op == OP_STORED) begin
          remaining[s] <= remaining[s] - {13'd0, next_chunk};
        end

        if (land[s] && rf_err) begin
          framing[s] <= 1'b1;
        end

        // Block and DEFLATE block boundaries
        if (bs_valid && bs_slot == 2'(s)) begin
          state[s] <= ST_HEADER;
          primed[s] <= 1'b0;
          framing[s] <= 1'b0;
          room[s] <= bs_limit;
        end else if (hd_valid && hd_slot == 2'(s) && state[s] == ST_HEADER) begin
          final_block[s] <= hd_final;
          primed[s] <= 1'b0;
          remaining[s] <= hd_count;
          end_code[s] <= ERR_NONE;
          case (hd_kind)
            HD_HUFFMAN: begin
              state[s] <= ST_HUFFMAN;
            end
            HD_STORED: begin
              if (hd_count != 16'd0) begin
                state[s] <= ST_STORED;
              end else if (hd_final) begin
                state[s] <= ST_END;
              end
            end
            default: begin
              state[s] <= ST_END;
              end_code[s] <= hd_code;
            end
          endcase
        end else if (decode_here[s]) begin
          if (next_op == OP_PRIME) begin
            primed[s] <= 1'b1;
          end
          if (next_ends) begin
            state[s] <= ST_IDLE;
          end else if (next_header && framing[s]) begin
            state[s] <= ST_END;
            end_code[s] <= ERR_FRAMING;
          end else if (next_header) begin
            state[s] <= ST_HEADER;
          end else if (next_finish) begin
            state[s] <= ST_END;
            end_code[s] <= ERR_NONE;
          end
        end else if (!busy_now[s] && framing[s] && (state[s] == ST_HUFFMAN || state[s] == ST_STORED)) begin
          state[s] <= ST_END;
          end_code[s] <= ERR_FRAMING;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hdr_req[s] = (state[s] == ST_HEADER);
    end
  end

  // BUILDER PORT
  assign bp_window = window[bld_slot][63:0];
  assign bp_bits = count[bld_slot];
  assign bp_last = window_last[bld_slot];
  assign bp_err = framing[bld_slot];

  // ASSERTIONS
  logic stays_ready;

  assign stays_ready = cont_req & (distance_op == OP_HUFFMAN) & ~result_ends;

  // A context that stays ready reads its table exactly four cycles after its last read
  assert property (@(posedge core_clk) disable iff (rst)
    !$past(stays_ready)
    || (ram_read && grant_slot == $past(distance_slot)
        && $past(ram_read, 4) && $past(grant_slot, 4) == $past(distance_slot)))
    else $error("pipeline %0d: slot %0d missed its table read", PIPE, $past(distance_slot));

  assert property (@(posedge core_clk) disable iff (rst)
    !(read_valid && read_op != OP_END && !read_last) || read_avail >= 8'd63)
    else $error("pipeline %0d: slot %0d issued with a short window", PIPE, read_slot);

  assert property (@(posedge core_clk) disable iff (rst)
    !rf_valid || hold_bits[rf_slot] == 7'd0 || state[rf_slot] == ST_IDLE)
    else $error("pipeline %0d: refill word for slot %0d without room", PIPE, rf_slot);

  assert property (@(posedge core_clk) disable iff (rst)
    !(bld_own && bp_consume_valid) || {1'b0, bp_consume} <= count[bld_slot])
    else $error("pipeline %0d: builder dropped more bits than the window holds", PIPE);

endmodule
