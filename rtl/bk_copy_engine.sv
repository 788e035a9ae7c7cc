// Copy engine: symbol queues, match copy, write combining and the eight history banks.
module bk_copy_engine
  import bk_pkg::*;
#(
  parameter int COPY_WIDTH = 16, // bytes a chunk can copy, 8 or 16
  parameter int SQ_DEPTH = 4,    // symbol queue entries per context, 4 to 7
  parameter int OUT_DEPTH = 4    // completed rows waiting for the packer
) (
  input  logic               core_clk,
  input  logic               rst,
  input  logic               scan_en,

  // SYMBOL RECORDS
  input  logic [1:0]         sq_valid,
  input  logic [3:0]         sq_slot,
  input  logic [2*SYM_W-1:0] sq_rec,
  output logic [23:0]        sq_free,

  // COPY OUTPUT
  output logic               cp_valid,
  input  logic               cp_ready,
  output logic [2:0]         cp_ctx,
  output logic               cp_last,
  output logic [127:0]       cp_data,
  output logic [15:0]        cp_keep
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREPARE = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  localparam int OUT_AW = $clog2(OUT_DEPTH);
  localparam int LANE_W = $clog2(COPY_WIDTH);    // slot index within a chunk
  localparam int COUNT_W = LANE_W + 1;
  localparam int PARTS = 16 / COPY_WIDTH;        // source segments in a row
  localparam logic [3:0] SLOT_MASK = 4'(COPY_WIDTH - 1);

  typedef logic [15:0][7:0] row_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] ctx;
    logic [COUNT_W-1:0] count;        // bytes in the chunk, 1 to COPY_WIDTH
    logic [3:0]         fill;         // combiner bytes before the chunk
    logic [7:0]         row;          // destination row
    logic [7:0]         source_row;
    logic               use_row;      // the source row is needed at all
    logic               read;         // the source row is not in the kept register
    logic               full;         // the chunk completes the destination row
    logic               replicate;    // distance below 16, the source lies in the 16 bytes before the chunk
    logic [3:0]         distance;
    logic [3:0]         rotation;     // destination lane minus source lane
  } chunk_t;

  typedef struct packed {
    logic [2:0] ctx;
    logic [7:0] row;
    row_t       data;
  } write_t;

  // Smallest multiple of a distance below 16 that is at least 16. Once a
  // short-distance match has produced that many bytes less the distance, it
  // copies from that far back, so no chunk reads bytes that it writes itself.
  function automatic logic [4:0] repeat_step(input logic [3:0] distance);
    logic [4:0] step;
    step = 5'd16;
    for (int e = 1; e < 16; e++) begin
      if (distance == 4'(e)) begin
        step = 5'(((16 + e - 1) / e) * e);
      end
    end
    return step;
  endfunction

  // A short-distance match leaves the 16-byte window after its first chunk
  // when that chunk covers the step less the distance. Otherwise every chunk
  // of the match is taken from the window.
  function automatic logic window_done(input logic [3:0] distance);
    logic done;
    done = 1'b1;
    for (int e = 1; e < 16; e++) begin
      if (distance == 4'(e)) begin
        done = ((((16 + e - 1) / e) * e) - e) <= COPY_WIDTH;
      end
    end
    return done;
  endfunction

  // Source slot of chunk byte t for a distance below COPY_WIDTH, relative to the fill.
  function automatic logic [LANE_W-1:0] repeat_index(input int lane, input logic [3:0] distance);
    logic [LANE_W-1:0] index;
    index = '0;
    for (int e = 1; e < COPY_WIDTH; e++) begin
      if (distance == 4'(e)) begin
        index = LANE_W'((lane % e) - e);
      end
    end
    return index;
  endfunction

  // CONTEXT STATE
  logic [7:0]       head_valid;
  logic [SYM_W-1:0] head_rec [8];
  logic [7:0]       push;
  logic [7:0]       pop;
  logic [12:0]      position_all [8];
  logic [COUNT_W-1:0] count_all [8];
  logic [7:0]       source_row_all [8];
  logic [3:0]       distance_all [8];
  logic [3:0]       rotation_all [8];
  logic [7:0]       ready_all;
  logic [7:0]       read_all;
  logic [7:0]       full_all;
  logic [7:0]       use_row_all;
  logic [7:0]       replicate_all;
  logic [7:0]       flushed_all;
  logic [7:0]       literal_ready;
  logic [7:0]       literal_full;
  logic [7:0]       end_ready;
  logic [7:0]       want_row;
  row_t             combiner_all [8];
  row_t             kept_all [8];

  // SHARED STAGES
  logic       grant_valid;
  logic [2:0] grant_ctx;
  logic       slot_room;
  logic       slot_push;
  logic       out_pop;
  logic [7:0] inflight_q;
  chunk_t     issue_chunk;
  chunk_t     chunk_2_q;
  chunk_t     chunk_3_q;
  chunk_t     chunk_4_q;
  logic       commit_valid_q;
  logic [2:0] commit_ctx_q;
  logic [7:0] commit_row_q;
  logic       commit_use_row_q;
  logic       commit_full_q;
  logic [3:1] write_valid_q;
  write_t     write_1_q;
  write_t     write_2_q;
  write_t     write_3_q;

  // COMMIT RESULTS
  row_t  combiner_new;
  row_t  commit_row;
  row_t  commit_kept;

  // LITERAL AND BLOCK-END PATH, ONE PER SIDE
  logic [1:0]  token;
  logic [1:0]  side_want;
  logic        turn_q;
  logic [7:0]  winner;
  logic [15:0] in_literal [2];
  row_t        literal_rotated [2];
  row_t        side_row [2];
  logic [1:0]  side_push_row;
  logic [1:0]  side_push_end;
  logic [2:0]  side_ctx [2];
  logic [12:0] side_position [2];
  logic [7:0]  side_code [2];
  logic [3:0]  side_keep_count [2];

  // SYMBOL QUEUES
  for (genvar c = 0; c < 8; c++) begin : g_queue
    assign push[c] = sq_valid[c / 4] && (sq_slot[2 * (c / 4) +: 2] == 2'(c % 4));

    bk_symbol_queue #(
      .DEPTH (SQ_DEPTH)
    ) u_queue (
      .core_clk   (core_clk),
      .rst        (rst),
      .push       (push[c]),
      .push_rec   (sq_rec[SYM_W * (c / 4) +: SYM_W]),
      .pop        (pop[c]),
      .head_valid (head_valid[c]),
      .head_rec   (head_rec[c]),
      .free       (sq_free[3 * c +: 3])
    );
  end

  // PER-CONTEXT ISSUE STATE, COMBINER AND KEPT ROW
  for (genvar c = 0; c < 8; c++) begin : g_ctx
    localparam int SIDE = c / 4;

    logic [1:0]  state_q;
    logic [12:0] position_q;          // output position, bytes issued in this block
    logic [11:0] source_address_q;    // ring address of the next source byte
    logic [8:0]  remain_q;            // match bytes not yet issued
    logic [3:0]  distance_q;
    logic [3:0]  rotation_q;
    logic        replicate_q;
    logic [COUNT_W-1:0] count_q;
    logic [7:0]  source_row_q;
    logic        use_row_q;
    logic        read_q;
    logic        full_q;
    logic        last_q;
    logic        steady_q;            // aligned full-width chunk, the next follows by increment
    logic [7:0]  kept_tag_q;          // row in the kept register once issued chunks commit
    logic        kept_valid_q;
    logic        flushed_q;           // last partial row of the block already queued
    row_t        combiner_q;
    row_t        kept_q;

    logic [1:0]  kind;
    logic [8:0]  info;
    logic [11:0] data;
    logic        idle;
    logic [3:0]  fill;
    logic [7:0]  destination_row;
    logic        issue;

    assign kind = head_rec[c][SYM_W-1 -: 2];
    assign info = head_rec[c][40:32];
    assign data = head_rec[c][11:0];
    assign idle = (state_q == IDLE);
    assign fill = position_q[3:0];
    assign destination_row = position_q[11:4];
    assign issue = grant_valid && (grant_ctx == 3'(c));

    // MATCH LOAD
    logic        load;
    logic        load_replicate;
    logic [11:0] load_distance;

    assign load = head_valid[c] && (kind == SYM_MATCH) && idle;
    assign load_replicate = (data[11:4] == 8'd0) && (data[3:0] != 4'd0);
    assign load_distance = load_replicate ? {7'd0, repeat_step(data[3:0])} : data[11:0];

    // CHUNK PREPARATION
    // A plain chunk stays inside one aligned segment of its source row.
    logic [COUNT_W-1:0] replicate_count;
    logic [COUNT_W-1:0] room;
    logic [COUNT_W-1:0] plain_count;
    logic [COUNT_W-1:0] prepare_count;
    logic [7:0] prepare_source_row;
    logic       prepare_use_row;
    logic       prepare_full;
    logic       prepare_read;
    logic       prepare_last;
    logic       prepare_steady;

    assign replicate_count = (remain_q >= 9'(COPY_WIDTH)) ? COUNT_W'(COPY_WIDTH) : remain_q[COUNT_W-1:0];
    assign room = COUNT_W'(COPY_WIDTH) - COUNT_W'(source_address_q[LANE_W-1:0]);
    assign plain_count = (remain_q < 9'(room)) ? remain_q[COUNT_W-1:0] : room;
    assign prepare_count = replicate_q ? replicate_count : plain_count;
    assign prepare_source_row = replicate_q ? (destination_row - 8'd1) : source_address_q[11:4];
    assign prepare_use_row = replicate_q ? (fill < distance_q) : 1'b1;
    assign prepare_full = ((5'(fill) + 5'(prepare_count)) >= 5'd16);
    assign prepare_read = prepare_use_row && !(kept_valid_q && (kept_tag_q == prepare_source_row));
    assign prepare_last = (remain_q == 9'(prepare_count));
    assign prepare_steady = !replicate_q && (source_address_q[LANE_W-1:0] == '0) && (remain_q > 9'(COPY_WIDTH));

    // NEXT ALIGNED CHUNK
    // A steady chunk is COPY_WIDTH bytes long, so whether it completes its
    // row, and so what the kept register holds after it, follows from the
    // fill alone.
    logic [8:0]         next_remain;
    logic [11:0]        next_source_address;
    logic [7:0]         next_source_row;
    logic [12:0]        next_position;
    logic [COUNT_W-1:0] next_count;
    logic               steady_full;
    logic [7:0]         after_tag;

    assign next_remain = remain_q - 9'(COPY_WIDTH);
    assign next_source_address = {source_address_q[11:LANE_W] + (12 - LANE_W)'(1), LANE_W'(0)};
    assign next_source_row = next_source_address[11:4];
    assign next_position = position_q + 13'(COPY_WIDTH);
    assign next_count = (next_remain >= 9'(COPY_WIDTH)) ? COUNT_W'(COPY_WIDTH) : next_remain[COUNT_W-1:0];
    assign steady_full = ((5'(fill) + 5'(COPY_WIDTH)) >= 5'd16);
    assign after_tag = steady_full ? destination_row : source_row_q;

    // LITERALS AND BLOCK END
    logic [2:0] literal_bytes;
    logic       literal_take;
    logic       end_flush;
    logic       end_done;

    assign literal_bytes = {1'b0, info[1:0]} + 3'd1;
    assign literal_ready[c] = head_valid[c] && (kind == SYM_LITERAL) && idle && !inflight_q[c];
    assign literal_full[c] = (({1'b0, fill} + {2'b00, literal_bytes}) >= 5'd16);
    assign end_ready[c] = head_valid[c] && (kind == SYM_END) && idle && !inflight_q[c];
    assign want_row[c] = (literal_ready[c] && literal_full[c]) || end_ready[c];
    assign literal_take = winner[c] && (kind == SYM_LITERAL);
    assign end_flush = winner[c] && (kind == SYM_END) && !flushed_q && (fill != 4'd0);
    assign end_done = winner[c] && (kind == SYM_END) && (flushed_q || (fill == 4'd0));
    assign pop[c] = load || literal_take || end_done;

    always_ff @(posedge core_clk) begin
      if (rst) begin
        state_q <= IDLE;
        position_q <= 13'd0;
        replicate_q <= 1'b0;
        kept_valid_q <= 1'b0;
        flushed_q <= 1'b0;
      end else if (load) begin
        state_q <= PREPARE;
        source_address_q <= position_q[11:0] - load_distance;
        remain_q <= info[8:0];
        distance_q <= data[3:0];
        rotation_q <= load_distance[3:0];
        replicate_q <= load_replicate;
      end else if (state_q == PREPARE) begin
        state_q <= READY;
        count_q <= prepare_count;
        source_row_q <= prepare_source_row;
        use_row_q <= prepare_use_row;
        read_q <= prepare_read;
        full_q <= prepare_full;
        last_q <= prepare_last;
        steady_q <= prepare_steady;
      end else if (issue) begin
        // The kept tag moves at issue, ahead of its data, so that the read
        // decision of the next chunk already counts the chunks in flight.
        if (full_q) begin
          kept_tag_q <= destination_row;
        end else if (use_row_q) begin
          kept_tag_q <= source_row_q;
        end
        kept_valid_q <= kept_valid_q || full_q || use_row_q;
        if (last_q) begin
          state_q <= IDLE;
          position_q <= position_q + 13'(count_q);
        end else if (steady_q) begin
          position_q <= next_position;
          source_address_q <= next_source_address;
          remain_q <= next_remain;
          source_row_q <= next_source_row;
          count_q <= next_count;
          read_q <= (after_tag != next_source_row);
          full_q <= ((5'(next_position[3:0]) + 5'(next_count)) >= 5'd16);
          last_q <= (next_remain <= 9'(COPY_WIDTH));
          steady_q <= (next_remain > 9'(COPY_WIDTH));
        end else begin
          state_q <= PREPARE;
          position_q <= position_q + 13'(count_q);
          source_address_q <= source_address_q + 12'(count_q);
          remain_q <= remain_q - 9'(count_q);
          replicate_q <= replicate_q && !window_done(distance_q);
        end
      end else if (literal_take) begin
        position_q <= position_q + {10'd0, literal_bytes};
        if (literal_full[c]) begin
          kept_tag_q <= destination_row;
          kept_valid_q <= 1'b1;
        end
      end else if (end_flush) begin
        kept_tag_q <= destination_row;
        kept_valid_q <= 1'b1;
        flushed_q <= 1'b1;
      end else if (end_done) begin
        position_q <= 13'd0;
        flushed_q <= 1'b0;
      end
    end

    // COMBINER
    logic commit_hit;
    logic combiner_we;
    logic combiner_clk;
    row_t combiner_d;

    assign commit_hit = commit_valid_q && (commit_ctx_q == 3'(c));
    assign combiner_we = commit_hit || literal_take;

    for (genvar j = 0; j < 16; j++) begin : g_combiner_lane
      assign combiner_d[j] = commit_hit ? combiner_new[j] : (in_literal[SIDE][j] ? literal_rotated[SIDE][j] : combiner_q[j]);
    end

    bk_clock_gate u_combiner_gate (
      .clk     (core_clk),
      .en      (combiner_we),
      .scan_en (scan_en),
      .gclk    (combiner_clk)
    );

    always_ff @(posedge combiner_clk) begin
      combiner_q <= combiner_d;
    end

    // KEPT ROW
    logic kept_we;
    logic kept_clk;

    assign kept_we = (commit_hit && (commit_full_q || commit_use_row_q)) || (winner[c] && side_push_row[SIDE]);

    bk_clock_gate u_kept_gate (
      .clk     (core_clk),
      .en      (kept_we),
      .scan_en (scan_en),
      .gclk    (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      kept_q <= commit_hit ? commit_kept : side_row[SIDE];
    end

    // Every row write of this context also loads the kept register, so a tag
    // left from an earlier block never names a row that has since changed.
    // The tag may already name a later chunk's row when one is in flight.
    kept_write_data : assert property (@(posedge core_clk) disable iff (rst) (write_valid_q[1] && (write_1_q.ctx == 3'(c)) && kept_valid_q && (kept_tag_q == write_1_q.row)) |-> (kept_q == write_1_q.data));
    kept_write_tag : assert property (@(posedge core_clk) disable iff (rst) (write_valid_q[1] && (write_1_q.ctx == 3'(c)) && !inflight_q[c]) |-> (kept_valid_q && (kept_tag_q == write_1_q.row)));

    // EXPORTS
    assign position_all[c] = position_q;
    assign count_all[c] = count_q;
    assign source_row_all[c] = source_row_q;
    assign distance_all[c] = distance_q;
    assign rotation_all[c] = rotation_q;
    assign ready_all[c] = (state_q == READY);
    assign read_all[c] = read_q;
    assign full_all[c] = full_q;
    assign use_row_all[c] = use_row_q;
    assign replicate_all[c] = replicate_q;
    assign flushed_all[c] = flushed_q;
    assign combiner_all[c] = combiner_q;
    assign kept_all[c] = kept_q;
  end

  // COPY PICK
  bk_scheduler #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_sched (
    .core_clk    (core_clk),
    .rst         (rst),
    .chunk_ready (ready_all),
    .chunk_read  (read_all),
    .chunk_full  (full_all),
    .slot_push   (slot_push),
    .out_pop     (out_pop),
    .slot_room   (slot_room),
    .grant_valid (grant_valid),
    .grant_ctx   (grant_ctx)
  );

  // ISSUE
  always_comb begin
    issue_chunk.valid = grant_valid;
    issue_chunk.ctx = grant_ctx;
    issue_chunk.count = count_all[grant_ctx];
    issue_chunk.fill = position_all[grant_ctx][3:0];
    issue_chunk.row = position_all[grant_ctx][11:4];
    issue_chunk.source_row = source_row_all[grant_ctx];
    issue_chunk.use_row = use_row_all[grant_ctx];
    issue_chunk.read = read_all[grant_ctx];
    issue_chunk.full = full_all[grant_ctx];
    issue_chunk.replicate = replicate_all[grant_ctx];
    issue_chunk.distance = distance_all[grant_ctx];
    issue_chunk.rotation = rotation_all[grant_ctx];
  end

  // Contexts with a chunk between the issue stage and the commit. Literals
  // and block ends wait for these so that the combiner sees bytes in order.
  logic [7:0] stage_ctx_mask;

  always_comb begin
    stage_ctx_mask = 8'd0;
    if (grant_valid) begin
      stage_ctx_mask[grant_ctx] = 1'b1;
    end
    if (chunk_2_q.valid) begin
      stage_ctx_mask[chunk_2_q.ctx] = 1'b1;
    end
    if (chunk_3_q.valid) begin
      stage_ctx_mask[chunk_3_q.ctx] = 1'b1;
    end
    if (chunk_4_q.valid) begin
      stage_ctx_mask[chunk_4_q.ctx] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      chunk_2_q <= '0;
      chunk_3_q <= '0;
      chunk_4_q <= '0;
      commit_valid_q <= 1'b0;
      inflight_q <= 8'd0;
    end else begin
      chunk_2_q <= issue_chunk;
      chunk_3_q <= chunk_2_q;
      chunk_4_q <= chunk_3_q;
      commit_valid_q <= chunk_4_q.valid;
      inflight_q <= stage_ctx_mask;
    end
  end

  // BANK ACCESS
  // Each bank takes its select, address and write enable from a register
  // placed beside it. The read request leaves the issue stage, the write
  // leaves the first write-pipe stage.
  logic         read_valid;
  logic [2:0]   read_ctx;
  logic [7:0]   read_addr;
  logic [7:0]   bank_ce_q;
  logic [7:0]   bank_we_q;
  logic [7:0]   bank_addr_q [8];
  logic [7:0]   bank_read_q;
  logic [127:0] bank_rdata [8];
  row_t         side_wdata [2];
  row_t         side_rdata [2];

  assign read_valid = grant_valid && read_all[grant_ctx];
  assign read_ctx = grant_ctx;
  assign read_addr = source_row_all[grant_ctx];

  for (genvar c = 0; c < 8; c++) begin : g_bank_select
    logic read_sel;
    logic write_sel;

    assign read_sel = read_valid && (read_ctx == 3'(c));
    assign write_sel = write_valid_q[1] && (write_1_q.ctx == 3'(c));

    always_ff @(posedge core_clk) begin
      if (rst) begin
        bank_ce_q[c] <= 1'b0;
        bank_we_q[c] <= 1'b0;
        bank_read_q[c] <= 1'b0;
      end else begin
        bank_ce_q[c] <= read_sel || write_sel;
        bank_we_q[c] <= write_sel;
        bank_read_q[c] <= bank_ce_q[c] && !bank_we_q[c];
      end
    end

    always_ff @(posedge core_clk) begin
      bank_addr_q[c] <= write_sel ? write_1_q.row : read_addr;
    end

    one_access : assert property (@(posedge core_clk) disable iff (rst) !(read_sel && write_sel));
    row_to_bank : assert property (@(posedge core_clk) disable iff (rst) (write_valid_q[1] && (write_1_q.ctx == 3'(c))) |=> (bank_we_q[c] && (bank_addr_q[c] == $past(write_1_q.row)) && (side_wdata[c / 4] == $past(write_1_q.data))));
  end

  for (genvar s = 0; s < 2; s++) begin : g_bank_side
    logic wdata_we;
    logic wdata_clk;
    logic rdata_we;
    logic rdata_clk;
    row_t rdata_any;
    row_t wdata_q;
    row_t rdata_q;

    assign wdata_we = write_valid_q[1] && (write_1_q.ctx[2] == 1'(s));
    assign rdata_we = (bank_read_q[4 * s +: 4] != 4'd0);

    always_comb begin
      rdata_any = '0;
      for (int b = 0; b < 4; b++) begin
        if (bank_read_q[4 * s + b]) begin
          rdata_any = rdata_any | bank_rdata[4 * s + b];
        end
      end
    end

    bk_clock_gate u_wdata_gate (
      .clk     (core_clk),
      .en      (wdata_we),
      .scan_en (scan_en),
      .gclk    (wdata_clk)
    );

    bk_clock_gate u_rdata_gate (
      .clk     (core_clk),
      .en      (rdata_we),
      .scan_en (scan_en),
      .gclk    (rdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= write_1_q.data;
    end

    always_ff @(posedge rdata_clk) begin
      rdata_q <= rdata_any;
    end

    assign side_wdata[s] = wdata_q;
    assign side_rdata[s] = rdata_q;
  end

  // HISTORY BANKS
  bk_history_ram u_hist_0 (
    .clk   (core_clk),
    .ce    (bank_ce_q[0]),
    .we    (bank_we_q[0]),
    .addr  (bank_addr_q[0]),
    .wdata (side_wdata[0]),
    .rdata (bank_rdata[0])
  );

  bk_history_ram u_hist_1 (
    .clk   (core_clk),
    .ce    (bank_ce_q[1]),
    .we    (bank_we_q[1]),
    .addr  (bank_addr_q[1]),
    .wdata (side_wdata[0]),
    .rdata (bank_rdata[1])
  );

  bk_history_ram u_hist_2 (
    .clk   (core_clk),
    .ce    (bank_ce_q[2]),
    .we    (bank_we_q[2]),
    .addr  (bank_addr_q[2]),
    .wdata (side_wdata[0]),
    .rdata (bank_rdata[2])
  );

  bk_history_ram u_hist_3 (
    .clk   (core_clk),
    .ce    (bank_ce_q[3]),
    .we    (bank_we_q[3]),
    .addr  (bank_addr_q[3]),
    .wdata (side_wdata[0]),
    .rdata (bank_rdata[3])
  );

  bk_history_ram u_hist_4 (
    .clk   (core_clk),
    .ce    (bank_ce_q[4]),
    .we    (bank_we_q[4]),
    .addr  (bank_addr_q[4]),
    .wdata (side_wdata[1]),
    .rdata (bank_rdata[4])
  );

  bk_history_ram u_hist_5 (
    .clk   (core_clk),
    .ce    (bank_ce_q[5]),
    .we    (bank_we_q[5]),
    .addr  (bank_addr_q[5]),
    .wdata (side_wdata[1]),
    .rdata (bank_rdata[5])
  );

  bk_history_ram u_hist_6 (
    .clk   (core_clk),
    .ce    (bank_ce_q[6]),
    .we    (bank_we_q[6]),
    .addr  (bank_addr_q[6]),
    .wdata (side_wdata[1]),
    .rdata (bank_rdata[6])
  );

  bk_history_ram u_hist_7 (
    .clk   (core_clk),
    .ce    (bank_ce_q[7]),
    .we    (bank_we_q[7]),
    .addr  (bank_addr_q[7]),
    .wdata (side_wdata[1]),
    .rdata (bank_rdata[7])
  );

  // SOURCE ROW
  // A read misses the rows that its context completed in the three cycles
  // before this stage, because they reach the bank after the read. A row
  // completed one or two cycles ago can only come from the context's newest
  // chunk and is already in the kept register, so only the third write-pipe
  // stage is searched.
  row_t                    bank_row;
  row_t                    fetched_row;
  logic                    hit_3;
  row_t                    fetched_q;
  row_t                    combiner_sample_q;
  logic                    repeating;
  logic [3:0]              frame_shift;
  logic [3:0]              frame_base;
  logic [LANE_W-1:0]       pattern [COPY_WIDTH];
  logic [LANE_W-1:0]       select [COPY_WIDTH];
  logic [LANE_W-1:0]       select_q [COPY_WIDTH];
  logic [COPY_WIDTH-1:0]   use_combiner;
  logic [COPY_WIDTH-1:0]   use_combiner_q;
  logic [15:0]             in_chunk;
  logic [15:0]             in_chunk_q;
  logic [15:0]             chunk_below_fill;
  logic [15:0]             below_fill_q;
  logic [COPY_WIDTH-1:0][7:0] merged;

  assign chunk_below_fill = (16'd1 << chunk_4_q.fill) - 16'd1;
  assign bank_row = chunk_4_q.ctx[2] ? side_rdata[1] : side_rdata[0];
  assign hit_3 = write_valid_q[3] && (write_3_q.ctx == chunk_4_q.ctx) && (write_3_q.row == chunk_4_q.source_row);

  always_comb begin
    if (!chunk_4_q.read) begin
      fetched_row = kept_all[chunk_4_q.ctx];
    end else if (hit_3) begin
      fetched_row = write_3_q.data;
    end else begin
      fetched_row = bank_row;
    end
  end

  // SOURCE FRAME
  // The frame is COPY_WIDTH row lanes starting at frame_base, and slot k
  // holds the one that is congruent to k. A plain chunk takes its source
  // segment. A short-distance chunk takes the bytes that start one distance
  // before the fill, or COPY_WIDTH bytes before it when the bytes repeat,
  // with lanes below the fill from the combiner.
  assign repeating = (5'(chunk_4_q.distance) < 5'(COPY_WIDTH));
  assign frame_shift = repeating ? 4'(COPY_WIDTH) : chunk_4_q.distance;
  assign frame_base = chunk_4_q.fill - (chunk_4_q.replicate ? frame_shift : chunk_4_q.rotation);

  for (genvar k = 0; k < COPY_WIDTH; k++) begin : g_slot
    logic [3:0] part;
    logic [3:0] lane;
    logic [7:0] candidate [PARTS];

    assign part = (frame_base >> LANE_W) + 4'(4'(k) < (frame_base & SLOT_MASK));
    assign lane = 4'(part << LANE_W) | 4'(k);
    assign use_combiner[k] = (lane < chunk_4_q.fill) && chunk_4_q.replicate;

    assign candidate[0] = use_combiner_q[k] ? combiner_sample_q[k] : fetched_q[k];

    // Parts above the first exist only below a full-row width.
    for (genvar h = 1; h < PARTS; h++) begin : g_part
      logic take_q;

      always_ff @(posedge core_clk) begin
        take_q <= ((part & 4'(PARTS - 1)) == 4'(h));
      end

      assign candidate[h] = take_q ? (use_combiner_q[k] ? combiner_sample_q[COPY_WIDTH * h + k] : fetched_q[COPY_WIDTH * h + k]) : candidate[h - 1];
    end

    assign merged[k] = candidate[PARTS - 1];
  end

  // SLOT SELECTS
  // A chunk covers at most COPY_WIDTH consecutive lanes, which differ mod
  // COPY_WIDTH, so one select per residue serves every destination lane.
  for (genvar t = 0; t < COPY_WIDTH; t++) begin : g_pattern
    assign pattern[t] = repeat_index(t, chunk_4_q.distance);
  end

  for (genvar r = 0; r < COPY_WIDTH; r++) begin : g_select
    logic [LANE_W-1:0] offset;
    logic [LANE_W-1:0] short_select;

    assign offset = LANE_W'(r) - chunk_4_q.fill[LANE_W-1:0];
    assign short_select = repeating ? (chunk_4_q.fill[LANE_W-1:0] + pattern[offset]) : (LANE_W'(r) - chunk_4_q.distance[LANE_W-1:0]);
    assign select[r] = chunk_4_q.replicate ? short_select : (LANE_W'(r) - chunk_4_q.rotation[LANE_W-1:0]);
  end

  for (genvar j = 0; j < 16; j++) begin : g_in_chunk
    logic [3:0] offset;

    assign offset = 4'(j) - chunk_4_q.fill;
    assign in_chunk[j] = (5'(offset) < 5'(chunk_4_q.count));
  end

  always_ff @(posedge core_clk) begin
    commit_ctx_q <= chunk_4_q.ctx;
    commit_row_q <= chunk_4_q.row;
    commit_use_row_q <= chunk_4_q.use_row;
    commit_full_q <= chunk_4_q.full;
    fetched_q <= fetched_row;
    combiner_sample_q <= combiner_all[chunk_4_q.ctx];
    select_q <= select;
    in_chunk_q <= in_chunk;
    below_fill_q <= chunk_below_fill;
    use_combiner_q <= use_combiner;
  end

  // COMMIT
  logic [COPY_WIDTH-1:0][7:0] copied_slot;
  row_t                       copied;

  for (genvar r = 0; r < COPY_WIDTH; r++) begin : g_commit_slot
    assign copied_slot[r] = merged[select_q[r]];
  end

  for (genvar j = 0; j < 16; j++) begin : g_commit_lane
    assign copied[j] = copied_slot[j % COPY_WIDTH];
    assign combiner_new[j] = in_chunk_q[j] ? copied[j] : combiner_sample_q[j];
    assign commit_row[j] = below_fill_q[j] ? combiner_sample_q[j] : copied[j];
  end

  assign commit_kept = commit_full_q ? commit_row : fetched_q;

  // LITERALS AND BLOCK ENDS
  // Each side merges one literal record a cycle into a combiner. A record
  // that completes a row, and each step of a block end, needs the single
  // row slot, which a committing chunk holds first.
  logic slot_free;

  assign slot_free = !(commit_valid_q && commit_full_q) && slot_room;
  assign side_want[0] = (want_row[3:0] != 4'd0);
  assign side_want[1] = (want_row[7:4] != 4'd0);
  assign token[0] = slot_free && side_want[0] && (!side_want[1] || !turn_q);
  assign token[1] = slot_free && side_want[1] && (!side_want[0] || turn_q);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      turn_q <= 1'b0;
    end else if (token[0]) begin
      turn_q <= 1'b1;
    end else if (token[1]) begin
      turn_q <= 1'b0;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [3:0]       candidate;
    logic [3:0]       after_last_q;
    logic [3:0]       masked;
    logic [3:0]       pool;
    logic [3:0]       grant;
    logic [1:0]       lane;
    logic [2:0]       ctx;
    logic [SYM_W-1:0] record;
    logic             is_literal;
    logic             is_end;
    logic [12:0]      position;
    logic [3:0]       fill;
    logic [2:0]       bytes;
    logic [15:0]      below_fill;
    row_t             combiner;

    assign candidate = (literal_ready[4 * s +: 4] & ~literal_full[4 * s +: 4]) | (want_row[4 * s +: 4] & {4{token[s]}});
    assign masked = candidate & after_last_q;
    assign pool = (masked != 4'd0) ? masked : candidate;
    assign grant = pool & (~pool + 4'd1);

    always_comb begin
      lane = 2'd0;
      for (int i = 0; i < 4; i++) begin
        if (grant[i]) begin
          lane = 2'(i);
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst) begin
        after_last_q <= 4'd0;
      end else if (grant != 4'd0) begin
        after_last_q <= ~(grant | (grant - 4'd1));
      end
    end

    assign winner[4 * s +: 4] = grant;
    assign ctx = {1'(s), lane};
    assign record = head_rec[ctx];
    assign is_literal = (grant != 4'd0) && (record[SYM_W-1 -: 2] == SYM_LITERAL);
    assign is_end = (grant != 4'd0) && (record[SYM_W-1 -: 2] == SYM_END);
    assign position = position_all[ctx];
    assign fill = position[3:0];
    assign bytes = {1'b0, record[33:32]} + 3'd1;
    assign below_fill = (16'd1 << fill) - 16'd1;
    assign combiner = combiner_all[ctx];

    for (genvar j = 0; j < 16; j++) begin : g_lane
      logic [3:0] offset;

      assign offset = 4'(j) - fill;
      assign literal_rotated[s][j] = record[8 * offset[1:0] +: 8];
      assign in_literal[s][j] = is_literal && ({1'b0, offset} < {2'b00, bytes});
      assign side_row[s][j] = below_fill[j] ? combiner[j] : (is_literal ? literal_rotated[s][j] : 8'd0);
    end

    assign side_push_row[s] = is_literal ? literal_full[ctx] : (is_end && !flushed_all[ctx] && (fill != 4'd0));
    assign side_push_end[s] = is_end && (flushed_all[ctx] || (fill == 4'd0));
    assign side_ctx[s] = ctx;
    assign side_position[s] = position;
    assign side_code[s] = record[39:32];
    assign side_keep_count[s] = is_literal ? 4'd0 : fill;
  end

  // ROW PUSH
  // At most one source pushes a beat in a cycle: the commit, or the side
  // that holds the token.
  logic       push_valid;
  logic       push_bank;
  logic [2:0] push_ctx;
  logic [7:0] push_row;
  logic       push_last;
  logic [3:0] push_keep_count;
  row_t       push_data;

  assign slot_push = (side_push_row != 2'd0) || (side_push_end != 2'd0);
  assign push_bank = (commit_valid_q && commit_full_q) || (side_push_row != 2'd0);
  assign push_valid = push_bank || (side_push_end != 2'd0);

  always_comb begin
    push_ctx = commit_ctx_q;
    push_row = commit_row_q;
    push_last = 1'b0;
    push_keep_count = 4'd0;
    push_data = commit_row;
    for (int s = 0; s < 2; s++) begin
      if (side_push_row[s]) begin
        push_ctx = side_ctx[s];
        push_row = side_position[s][11:4];
        push_keep_count = side_keep_count[s];
        push_data = side_row[s];
      end
      if (side_push_end[s]) begin
        push_ctx = side_ctx[s];
        push_last = 1'b1;
        push_data = {107'd0, side_position[s], side_code[s]};
      end
    end
  end

  // WRITE PIPE
  // Stage 1 drives the bank write bus. Stages 2 and 3 only hold rows for the
  // source search.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_valid_q <= 3'd0;
    end else begin
      write_valid_q <= {write_valid_q[2:1], push_bank};
    end
  end

  always_ff @(posedge core_clk) begin
    write_1_q <= '{ctx: push_ctx, row: push_row, data: push_data};
    write_2_q <= write_1_q;
    write_3_q <= write_2_q;
  end

  // OUTPUT QUEUE
  row_t              out_data [OUT_DEPTH];
  logic [2:0]        out_ctx [OUT_DEPTH];
  logic              out_last [OUT_DEPTH];
  logic [3:0]        out_keep_count [OUT_DEPTH];    // bytes of a last partial row, 0 for 16
  logic [OUT_AW-1:0] out_write_q;
  logic [OUT_AW-1:0] out_read_q;
  logic [OUT_AW:0]   out_count_q;
  logic [3:0]        head_keep_count;

  assign out_pop = cp_valid && cp_ready;

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out_entry
    logic       entry_we;
    logic       entry_clk;
    row_t       data_q;
    logic [2:0] ctx_q;
    logic       last_q;
    logic [3:0] keep_count_q;

    assign entry_we = push_valid && (out_write_q == OUT_AW'(i));

    bk_clock_gate u_entry_gate (
      .clk     (core_clk),
      .en      (entry_we),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      ctx_q <= push_ctx;
      last_q <= push_last;
      keep_count_q <= push_keep_count;
    end

    assign out_data[i] = data_q;
    assign out_ctx[i] = ctx_q;
    assign out_last[i] = last_q;
    assign out_keep_count[i] = keep_count_q;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_write_q <= '0;
      out_read_q <= '0;
      out_count_q <= '0;
    end else begin
      if (push_valid) begin
        out_write_q <= out_write_q + 1'b1;
      end
      if (out_pop) begin
        out_read_q <= out_read_q + 1'b1;
      end
      out_count_q <= out_count_q + {{OUT_AW{1'b0}}, push_valid} - {{OUT_AW{1'b0}}, out_pop};
    end
  end

  assign cp_valid = (out_count_q != '0);
  assign cp_ctx = out_ctx[out_read_q];
  assign cp_last = out_last[out_read_q];
  assign cp_data = out_data[out_read_q];
  assign head_keep_count = out_keep_count[out_read_q];
  assign cp_keep = (head_keep_count == 4'd0) ? 16'hFFFF : ((16'd1 << head_keep_count) - 16'd1);

  // CHECKS
  logic [2:0] pushers;

  assign pushers = {commit_valid_q && commit_full_q, side_push_row[0] || side_push_end[0], side_push_row[1] || side_push_end[1]};

  one_push : assert property (@(posedge core_clk) disable iff (rst) (pushers & (pushers - 3'd1)) == 3'd0);
  out_room : assert property (@(posedge core_clk) disable iff (rst) !push_valid || out_pop || (out_count_q < (OUT_AW + 1)'(OUT_DEPTH)));
  record_kind_0 : assert property (@(posedge core_clk) disable iff (rst) !sq_valid[0] || (sq_rec[SYM_W-1 -: 2] != 2'd3));
  record_kind_1 : assert property (@(posedge core_clk) disable iff (rst) !sq_valid[1] || (sq_rec[2*SYM_W-1 -: 2] != 2'd3));

endmodule
