// Core side of the input unit: staging reads, packet parsing and window refill.
module bk_input_core
  import bk_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst,

  // STAGING
  output logic         stage_re,
  output logic [6:0]   stage_raddr,
  input  logic [127:0] stage_rdata,
  input  logic [127:0] entry_last,
  input  logic [127:0] entry_err,
  input  logic [39:0]  wr_ptr_gray,
  output logic [39:0]  rd_ptr_gray,

  // REFILL
  output logic [1:0]   rf_valid,
  output logic [3:0]   rf_slot,
  output logic [127:0] rf_data,
  output logic [13:0]  rf_bits,
  output logic [1:0]   rf_last,
  output logic [1:0]   rf_err,
  input  logic [7:0]   rf_room,

  // BLOCKS
  output logic [1:0]   bs_valid,
  output logic [3:0]   bs_slot,
  output logic [25:0]  bs_limit,
  input  logic [7:0]   blk_end,
  output logic [255:0] blk_tag,
  input  logic [7:0]   cmp_queued,
  input  logic [103:0] out_limit,

  // CONFIGURATION
  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic [2:0]   cfg_ctx,
  output logic [1:0]   cfg_op,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  output logic         cfg_err
);

  typedef enum logic [1:0] {
    PKT_IDLE,      // next entry is a descriptor
    PKT_BLOCK,
    PKT_SKIP,      // block ended early, entries dropped up to the last one
    PKT_CONFIG
  } packet_t;

  // CONTEXT STATUS
  logic [NUM_CTX-1:0] read_req;
  logic [NUM_CTX-1:0] word_pend;     // buffered refill word waiting
  logic [NUM_CTX-1:0] op_pend;       // buffered configuration operation waiting
  logic [NUM_CTX-1:0] desc_start;    // block descriptor taken this cycle
  logic [NUM_CTX-1:0][3:0] rd_index;
  logic [NUM_CTX-1:0][63:0] next_word;
  logic [NUM_CTX-1:0][3:0] next_bytes;
  logic [NUM_CTX-1:0] next_last;
  logic [NUM_CTX-1:0] next_err;
  logic [NUM_CTX-1:0][41:0] next_op;   // DATA, ADDRESS and OP fields

  // Strobes back to the contexts
  logic [NUM_CTX-1:0] read_grant;
  logic [NUM_CTX-1:0] word_sent;
  logic [NUM_CTX-1:0] op_sent;

  // STAGING READ
  // A grant drives the RAM one cycle later, and the entry and its flags are
  // taken the cycle after that.
  logic [2:0] read_ctx;
  logic       capture;
  logic [2:0] capture_ctx;
  logic       capture_last;
  logic       capture_err;

  bk_rr_arbiter #(.N(NUM_CTX)) u_read_arb (
    .clk   (core_clk),
    .rst   (rst),
    .req   (read_req),
    .take  (1'b1),
    .grant (read_grant),
    .index (read_ctx)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage_re <= 1'b0;
      capture <= 1'b0;
    end else begin
      stage_re <= |read_req;
      capture <= stage_re;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_raddr <= {read_ctx, rd_index[read_ctx]};
    capture_ctx <= stage_raddr[6:4];
    capture_last <= entry_last[stage_raddr];
    capture_err <= entry_err[stage_raddr];
  end

  // DESCRIPTOR FIELDS
  logic        desc_config;
  logic [15:0] desc_length;
  logic        desc_empty;

  assign desc_config = stage_rdata[0];
  assign desc_length = stage_rdata[31:16];
  assign desc_empty = (desc_length == 16'd0) | capture_last;

  // PER CONTEXT
  for (genvar c = 0; c < NUM_CTX; c++) begin : g_ctx
    logic [4:0]  wr_sync;
    logic [4:0]  rd_bin;
    logic [4:0]  rd_gray;
    packet_t     state;
    logic [15:0] remain;      // payload bytes not yet read from staging
    logic        wait_cmp;    // block started, completion not yet queued
    logic        desc_err;
    logic        reading;
    logic [31:0] tag;
    logic        take;
    logic        allow;
    logic        cfg_busy;
    logic        armed;       // synchronized write pointer seen at zero since reset

    // Write pointer crossing
    for (genvar b = 0; b < 5; b++) begin : g_sync
      bk_sync u_sync (
        .clk (core_clk),
        .d   (wr_ptr_gray[5 * c + b]),
        .q   (wr_sync[b])
      );
    end

    assign rd_ptr_gray[5 * c +: 5] = rd_gray;
    assign rd_index[c] = rd_bin[3:0];
    assign blk_tag[32 * c +: 32] = tag;
    assign take = capture && (capture_ctx == 3'(c));

    // Read request
    // A new packet waits until this context's last operation has been taken
    // by the registers, so that an OUT_LIMIT write reaches its bs_limit.
    assign cfg_busy = cfg_valid && (cfg_ctx == 3'(c));
    assign allow = (state != PKT_IDLE) || (!wait_cmp && !cfg_busy);
    assign read_req[c] = (wr_sync != rd_gray) && !reading && !word_pend[c] && !op_pend[c] && allow && armed;

    // A reset shorter than the crossing's delay can end while the
    // synchronizers still show the old write pointer. Reading waits until
    // the cleared pointer has arrived, to avoid reading stale entries.
    always_ff @(posedge core_clk) begin
      if (rst) begin
        armed <= 1'b0;
      end else if (wr_sync == 5'd0) begin
        armed <= 1'b1;
      end
    end

    // The read pointer moves only when the entry is taken, so the fabric
    // never rewrites an entry while it is being read.
    always_ff @(posedge core_clk) begin
      if (rst) begin
        reading <= 1'b0;
        rd_bin <= 5'd0;
        rd_gray <= 5'd0;
      end else begin
        if (read_grant[c]) begin
          reading <= 1'b1;
        end else if (take) begin
          reading <= 1'b0;
        end
        if (take) begin
          rd_bin <= rd_bin + 5'd1;
          rd_gray <= (rd_bin + 5'd1) ^ ((rd_bin + 5'd1) >> 1);
        end
      end
    end

    // Beat sizing from the remaining length
    logic       beat_last;
    logic [3:0] bytes_low;
    logic [3:0] bytes_high;
    logic       has_high;

    assign beat_last = (remain <= 16'd16) || capture_last;
    assign bytes_low = (remain >= 16'd8) ? 4'd8 : remain[3:0];
    assign bytes_high = (remain >= 16'd16) ? 4'd8 : remain[3:0] - 4'd8;
    assign has_high = remain > 16'd8;

    // Packet state
    always_ff @(posedge core_clk) begin
      if (rst) begin
        state <= PKT_IDLE;
        wait_cmp <= 1'b0;
      end else begin
        if (cmp_queued[c]) begin
          wait_cmp <= 1'b0;
        end
        case (state)
          PKT_IDLE: begin
            if (take) begin
              if (!desc_config) begin
                wait_cmp <= 1'b1;
              end
              if (!desc_empty) begin
                state <= desc_config ? PKT_CONFIG : PKT_BLOCK;
              end
            end
          end
          PKT_BLOCK: begin
            if (take && beat_last) begin
              state <= PKT_IDLE;
            end else if (blk_end[c]) begin
              state <= PKT_SKIP;
            end
          end
          PKT_SKIP, PKT_CONFIG: begin
            if (take && beat_last) begin
              state <= PKT_IDLE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge core_clk) begin
      if (take) begin
        if (state == PKT_IDLE) begin
          remain <= desc_length;
          desc_err <= capture_err;
          if (!desc_config) begin
            tag <= stage_rdata[63:32];
          end
        end else begin
          remain <= remain - 16'd16;
        end
      end
    end

    assign desc_start[c] = take && (state == PKT_IDLE) && !desc_config;

    // Beat buffer
    // An empty block packet still gets one zero byte marked last, so that its
    // header runs into the end of the input.
    logic         load_block;
    logic         load_empty;
    logic         load_op;
    logic [127:0] beat;
    logic         low_pend;
    logic         high_pend;
    logic         op_held;
    logic [3:0]   low_bytes;
    logic [3:0]   high_bytes;
    logic         last_beat;
    logic         beat_err;

    assign load_block = take && (state == PKT_BLOCK) && !blk_end[c];
    assign load_empty = take && (state == PKT_IDLE) && !desc_config && desc_empty;
    assign load_op = take && (state == PKT_CONFIG);

    always_ff @(posedge core_clk) begin
      if (rst) begin
        low_pend <= 1'b0;
        high_pend <= 1'b0;
        op_held <= 1'b0;
      end else begin
        if (load_block) begin
          low_pend <= 1'b1;
          high_pend <= has_high;
        end else if (load_empty) begin
          low_pend <= 1'b1;
          high_pend <= 1'b0;
        end else if (blk_end[c]) begin
          low_pend <= 1'b0;
          high_pend <= 1'b0;
        end else if (word_sent[c]) begin
          if (low_pend) begin
            low_pend <= 1'b0;
          end else begin
            high_pend <= 1'b0;
          end
        end
        if (load_op) begin
          op_held <= 1'b1;
        end else if (op_sent[c]) begin
          op_held <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (load_block || load_op) begin
        beat <= stage_rdata;
        low_bytes <= bytes_low;
        high_bytes <= bytes_high;
        last_beat <= beat_last;
        beat_err <= capture_err || desc_err;
      end else if (load_empty) begin
        beat[7:0] <= 8'd0;
        low_bytes <= 4'd1;
        last_beat <= 1'b1;
        beat_err <= capture_err;
      end
    end

    assign word_pend[c] = low_pend || high_pend;
    assign op_pend[c] = op_held;
    assign next_word[c] = low_pend ? beat[63:0] : beat[127:64];
    assign next_bytes[c] = low_pend ? low_bytes : high_bytes;
    assign next_last[c] = last_beat && !(low_pend && high_pend);
    assign next_err[c] = beat_err;
    assign next_op[c] = {beat[63:32], beat[15:8], beat[1:0]};
  end

  // BLOCK START
  always_ff @(posedge core_clk) begin
    if (rst) begin
      bs_valid <= 2'b00;
    end else begin
      bs_valid[0] <= |desc_start[3:0];
      bs_valid[1] <= |desc_start[7:4];
    end
  end

  always_ff @(posedge core_clk) begin
    bs_slot <= {2{capture_ctx[1:0]}};
    bs_limit <= {2{out_limit[13 * capture_ctx +: 13]}};
  end

  // REFILL
  // A slot gets no word in the cycle after the one that carried its last
  // word, because its rf_room does not yet count that word.
  for (genvar p = 0; p < 2; p++) begin : g_refill
    logic [3:0] want;
    logic [3:0] grant;
    logic [1:0] slot;
    logic [2:0] ctx;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        want[s] = word_pend[4 * p + s] && rf_room[4 * p + s]
                  && !(rf_valid[p] && rf_slot[2 * p +: 2] == 2'(s));
      end
    end

    bk_rr_arbiter #(.N(4)) u_refill_arb (
      .clk   (core_clk),
      .rst   (rst),
      .req   (want),
      .take  (1'b1),
      .grant (grant),
      .index (slot)
    );

    assign ctx = {1'(p), slot};
    assign word_sent[4 * p +: 4] = grant;

    always_ff @(posedge core_clk) begin
      if (rst) begin
        rf_valid[p] <= 1'b0;
      end else begin
        rf_valid[p] <= |want;
      end
    end

    always_ff @(posedge core_clk) begin
      if (|want) begin
        rf_slot[2 * p +: 2] <= slot;
        rf_data[64 * p +: 64] <= next_word[ctx];
        rf_bits[7 * p +: 7] <= {next_bytes[ctx], 3'b000};
        rf_last[p] <= next_last[ctx];
        rf_err[p] <= next_err[ctx];
      end
    end
  end

  // CONFIGURATION
  logic [NUM_CTX-1:0] op_grant;
  logic [2:0]         op_ctx;
  logic               op_load;

  assign op_load = !cfg_valid && (op_pend != '0);
  assign op_sent = op_load ? op_grant : '0;

  bk_rr_arbiter #(.N(NUM_CTX)) u_op_arb (
    .clk   (core_clk),
    .rst   (rst),
    .req   (op_pend),
    .take  (op_load),
    .grant (op_grant),
    .index (op_ctx)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (op_load) begin
      cfg_valid <= 1'b1;
    end else if (cfg_ready) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (op_load) begin
      cfg_ctx <= op_ctx;
      cfg_op <= next_op[op_ctx][1:0];
      cfg_addr <= next_op[op_ctx][9:2];
      cfg_data <= next_op[op_ctx][41:10];
      cfg_err <= next_err[op_ctx];
    end
  end

endmodule
