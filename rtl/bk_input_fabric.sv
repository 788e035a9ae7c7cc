// Fabric side of the input unit: skid buffer, packet framing, staging writes and room flags.
module bk_input_fabric
  import bk_pkg::*;
(
  input  logic         fabric_clk,
  input  logic         rst,
  input  logic         fabric_rst,        // fabric_rst_n alone

  // INPUT STREAM
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [2:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  output logic [7:0]   s_axis_room,

  // STAGING
  output logic         stage_we,
  output logic [6:0]   stage_waddr,
  output logic [127:0] stage_wdata,
  output logic [127:0] entry_last,
  output logic [127:0] entry_err,
  output logic [39:0]  wr_ptr_gray,
  input  logic [39:0]  rd_ptr_gray
);

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [2:0]   tid;
    logic         last;
  } beat_t;

  typedef enum logic [1:0] {
    MODE_DESCRIPTOR,    // next beat opens a packet
    MODE_PAYLOAD,
    MODE_DROP,          // length reached without TLAST, beats dropped up to TLAST
    MODE_DISCARD        // packet left open by a core reset, beats dropped up to TLAST
  } mode_t;

  // Room is granted only while a context holds ten beats or fewer, staged or
  // in flight. The flag and the beat count each trail the port by one edge
  // and a source may send four beats after the flag falls, which needs six
  // free entries rather than four.
  localparam logic [4:0] ROOM_USED_MAX = 5'd10;

  function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [4:0] bin_to_gray(input logic [4:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // POINTER SYNCHRONIZERS
  logic [NUM_CTX-1:0][4:0] rd_gray_sync;
  logic [NUM_CTX-1:0][4:0] rd_bin;    // registered after the synchronizer, never ahead of the core
  logic                    rd_idle;

  for (genvar i = 0; i < 5 * NUM_CTX; i++) begin : g_rd_sync
    bk_sync u_sync (
      .clk (fabric_clk),
      .d   (rd_ptr_gray[i]),
      .q   (rd_gray_sync[i / 5][i % 5])
    );
  end

  always_ff @(posedge fabric_clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      rd_bin[c] <= gray_to_bin(rd_gray_sync[c]);
    end
  end

  always_comb begin
    rd_idle = 1'b1;
    for (int c = 0; c < NUM_CTX; c++) begin
      rd_idle &= (rd_bin[c] == 5'd0);
    end
  end

  // ARMING AFTER RESET
  // Input stays closed after reset until every read pointer seen here is
  // zero. A short reset can end before the core's cleared pointers have
  // crossed, and room counted against stale pointers would overwrite
  // entries.
  logic armed;

  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else begin
      armed <= armed | rd_idle;
    end
  end

  // SKID BUFFER
  beat_t port_beat;
  beat_t main_beat;
  beat_t skid_beat;
  logic  main_valid;
  logic  skid_valid;
  logic  skid_valid_next;
  logic  tready_q;
  logic  port_take;
  logic  main_go;              // main beat written or dropped at this edge
  logic  main_free;

  assign port_beat = '{data: s_axis_tdata, keep: s_axis_tkeep, tid: s_axis_tid, last: s_axis_tlast};
  assign port_take = s_axis_tvalid & tready_q;
  assign main_free = ~main_valid | main_go;
  assign skid_valid_next = ~main_free & (skid_valid | port_take);

  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | port_take;
      end
      skid_valid <= skid_valid_next;
      tready_q <= armed & ~skid_valid_next;
    end
  end

  // The beat registers load without looking at TVALID to keep the input
  // ports off their enables.
  always_ff @(posedge fabric_clk) begin
    if (main_free) begin
      main_beat <= skid_valid ? skid_beat : port_beat;
    end
    if (!skid_valid) begin
      skid_beat <= port_beat;
    end
  end

  assign s_axis_tready = tready_q;

  // OPEN PACKETS
  // A core reset alone does not reach the source, which then sends the rest
  // of every packet that it had open. These flags follow each beat taken at
  // the port, and only fabric_rst_n, which resets the source too, clears
  // them. The framing state comes out of reset from them.
  logic [NUM_CTX-1:0] in_packet;

  always_ff @(posedge fabric_clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (fabric_rst) begin
        in_packet[c] <= 1'b0;
      end else if (port_take && s_axis_tid == 3'(c)) begin
        in_packet[c] <= ~s_axis_tlast;
      end
    end
  end

  // FRAMING STATE
  mode_t [NUM_CTX-1:0]       mode;
  logic [NUM_CTX-1:0][12:0] beats_left;  // payload beats still to come
  logic [NUM_CTX-1:0][3:0]  tail_bytes;  // LENGTH mod 16 of the open packet
  logic [NUM_CTX-1:0][4:0]  alloc;       // entries written or held, binary

  logic [2:0]  ctx;
  mode_t       ctx_mode;
  logic [12:0] ctx_left;
  logic [3:0]  ctx_tail;
  logic        ctx_full;

  assign ctx = main_beat.tid;
  assign ctx_mode = mode[ctx];
  assign ctx_left = beats_left[ctx];
  assign ctx_tail = tail_bytes[ctx];
  assign ctx_full = (alloc[ctx] ^ rd_bin[ctx]) == 5'b10000;

  // BEAT CHECKS
  logic [15:0] desc_length;
  logic [12:0] desc_beats;
  logic        keep_full;
  logic [15:0] tail_keep;
  logic        is_descriptor;
  logic        is_drop;
  logic        reaches_length;
  logic        keep_ok;
  logic        beat_last;
  logic        beat_err;
  logic        beat_hold;
  mode_t       next_mode;
  logic [12:0] next_left;

  assign desc_length = main_beat.data[31:16];
  assign desc_beats = {1'b0, desc_length[15:4]} + {12'd0, |desc_length[3:0]};
  assign keep_full = &main_beat.keep;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      tail_keep[i] = (ctx_tail == 4'd0) || (4'(i) < ctx_tail);
    end
  end

  assign is_descriptor = (ctx_mode == MODE_DESCRIPTOR);
  assign is_drop = (ctx_mode == MODE_DROP) || (ctx_mode == MODE_DISCARD);
  assign reaches_length = is_descriptor ? (desc_length == 16'd0) : (ctx_left == 13'd1);
  assign keep_ok = (reaches_length && !is_descriptor) ? (main_beat.keep == tail_keep) : keep_full;

  // An early TLAST ends the packet on its own beat. A beat that reaches the
  // length without TLAST is written now and published when TLAST arrives.
  assign beat_last = main_beat.last | reaches_length;
  assign beat_err = (main_beat.last ^ reaches_length) | ~keep_ok;
  assign beat_hold = reaches_length & ~main_beat.last;

  always_comb begin
    if (is_drop) begin
      next_mode = main_beat.last ? MODE_DESCRIPTOR : ctx_mode;
    end else if (beat_hold) begin
      next_mode = MODE_DROP;
    end else if (beat_last) begin
      next_mode = MODE_DESCRIPTOR;
    end else begin
      next_mode = MODE_PAYLOAD;
    end
  end

  assign next_left = is_descriptor ? desc_beats : ctx_left - 13'd1;

  // ISSUE
  logic write;
  logic publish;
  logic dropped;

  assign main_go = main_valid & (is_drop | ~ctx_full);
  assign write = main_valid & ~is_drop & ~ctx_full;
  assign dropped = main_valid & is_drop;
  assign publish = (write & ~beat_hold) | (dropped & main_beat.last & (ctx_mode == MODE_DROP));

  always_ff @(posedge fabric_clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (rst) begin
        mode[c] <= in_packet[c] ? MODE_DISCARD : MODE_DESCRIPTOR;
        alloc[c] <= 5'd0;
      end else begin
        if (main_go && ctx == 3'(c)) begin
          mode[c] <= next_mode;
        end
        if (write && ctx == 3'(c)) begin
          alloc[c] <= alloc[c] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (main_go && ctx == 3'(c)) begin
        beats_left[c] <= next_left;
      end
      if (main_go && ctx == 3'(c) && is_descriptor) begin
        tail_bytes[c] <= desc_length[3:0];
      end
    end
  end

  // STAGING WRITE
  // A held beat's pointer is published by the dropped TLAST beat, so the
  // publish flag travels beside the write and carries its own context.
  logic         w_valid;
  logic         w_publish;
  logic [6:0]   w_addr;
  logic [127:0] w_data;
  logic         w_last;
  logic         w_err;
  logic [2:0]   w_ctx;

  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_publish <= 1'b0;
    end else begin
      w_valid <= write;
      w_publish <= publish;
    end
    w_ctx <= ctx;
  end

  always_ff @(posedge fabric_clk) begin
    if (write) begin
      w_addr <= {ctx, alloc[ctx][3:0]};
      w_data <= main_beat.data;
      w_last <= beat_last;
      w_err <= beat_err;
    end
  end

  assign stage_we = w_valid;
  assign stage_waddr = w_addr;
  assign stage_wdata = w_data;

  // The flags need no reset because the core reads only published entries
  always_ff @(posedge fabric_clk) begin
    if (w_valid) begin
      entry_last[w_addr] <= w_last;
      entry_err[w_addr] <= w_err;
    end
  end

  // WRITE POINTERS
  // A pointer moves one edge after its entry and flags are written.
  logic       pub_valid;
  logic [2:0] pub_ctx;
  logic [NUM_CTX-1:0][4:0] wr_gray;

  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      pub_valid <= 1'b0;
    end else begin
      pub_valid <= w_publish;
    end
    pub_ctx <= w_ctx;
  end

  always_ff @(posedge fabric_clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (rst) begin
        wr_gray[c] <= 5'd0;
      end else if (pub_valid && pub_ctx == 3'(c)) begin
        wr_gray[c] <= bin_to_gray(gray_to_bin(wr_gray[c]) + 5'd1);
      end
    end
  end

  assign wr_ptr_gray = wr_gray;

  // ROOM FLAGS
  logic       take_q;
  logic [2:0] take_tid_q;
  logic [NUM_CTX-1:0][4:0] taken;        // count of beats taken less beats dropped, mod 32
  logic [NUM_CTX-1:0][4:0] taken_next;
  logic [7:0] room_q;

  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      take_q <= 1'b0;
    end else begin
      take_q <= port_take;
    end
    take_tid_q <= s_axis_tid;
  end

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      taken_next[c] = taken[c] + {4'd0, take_q && take_tid_q == 3'(c)} - {4'd0, dropped && ctx == 3'(c)};
    end
  end

  always_ff @(posedge fabric_clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (rst) begin
        taken[c] <= 5'd0;
        room_q[c] <= 1'b0;
      end else begin
        taken[c] <= taken_next[c];
        room_q[c] <= armed && (taken_next[c] - rd_bin[c] <= ROOM_USED_MAX);
      end
    end
  end

  assign s_axis_room = room_q;

  // ASSERTIONS
  for (genvar c = 0; c < NUM_CTX; c++) begin : g_check
    assert property (@(posedge fabric_clk) disable iff (rst || !armed) 5'(alloc[c] - rd_bin[c]) <= 5'd16)
      else $error("staging context %0d overrun", c);
  end

endmodule
