// Output packer: data rows, completions, configuration responses and abort beats onto m_axis.
module bk_output_packer
  import bk_pkg::*;
#(
  parameter int DEPTH = 4    // beats held behind the output register
) (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         flush,

  // COPY OUTPUT
  input  logic         cp_valid,
  output logic         cp_ready,
  input  logic [2:0]   cp_ctx,
  input  logic         cp_last,
  input  logic [127:0] cp_data,
  input  logic [15:0]  cp_keep,
  input  logic [255:0] blk_tag,

  // CONFIGURATION RESPONSES
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [2:0]   rsp_ctx,
  input  logic [7:0]   rsp_status,
  input  logic [7:0]   rsp_addr,
  input  logic [31:0]  rsp_data,

  // COMPLETION EVENTS
  output logic [7:0]   cmp_queued,
  output logic         cmp_queued_err,

  // OUTPUT STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [2:0]   m_axis_tid,
  output logic         m_axis_tlast
);

  localparam int AW = $clog2(DEPTH);

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [2:0]   id;
    logic         last;
  } beat_t;

  logic [7:0]  abort_q;         // contexts still owed an abort beat
  logic [AW:0] count_q;         // beats in storage and output register
  logic        room;
  logic        open;
  logic        abort_push;
  logic [2:0]  abort_ctx;
  logic        cp_take;
  logic        rsp_take;
  logic        in_valid;
  beat_t       in_beat;
  logic [31:0] tag;

  // ADMISSION
  // Abort beats go first once flush has fallen, so nothing new passes them.
  // A waiting answer goes ahead of copy beats. Its context's next packet can
  // start as soon as the answer is in the response register, so its beats
  // must not pass it. Answers come at most every other cycle, so the copy
  // engine keeps at least half of the slots.
  assign room = (count_q < (AW + 1)'(DEPTH + 1));
  assign open = room && !rst && !flush;
  assign abort_push = open && (abort_q != 8'd0);
  assign rsp_ready = open && (abort_q == 8'd0);
  assign cp_ready = rsp_ready && !rsp_valid;
  assign cp_take = cp_valid && cp_ready;
  assign rsp_take = rsp_valid && rsp_ready;
  assign in_valid = abort_push || cp_take || rsp_take;

  always_comb begin
    abort_ctx = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (abort_q[c]) begin
        abort_ctx = 3'(c);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      abort_q <= 8'hFF;
    end else if (abort_push) begin
      abort_q[abort_ctx] <= 1'b0;
    end
  end

  // BEAT FORMING
  assign tag = blk_tag[32 * cp_ctx +: 32];

  always_comb begin
    in_beat = '0;
    in_beat.keep = 16'hFFFF;
    in_beat.last = 1'b1;
    if (abort_push) begin
      in_beat.id = abort_ctx;
      in_beat.data[3:0] = REC_ABORT;
    end else if (cp_take && !cp_last) begin
      in_beat.id = cp_ctx;
      in_beat.data = cp_data;
      in_beat.keep = cp_keep;
      in_beat.last = 1'b0;
    end else if (cp_take) begin
      in_beat.id = cp_ctx;
      in_beat.data[3:0] = REC_COMPLETION;
      in_beat.data[15:8] = cp_data[7:0];
      in_beat.data[28:16] = cp_data[20:8];
      in_beat.data[63:32] = tag;
    end else if (rsp_valid) begin
      in_beat.id = rsp_ctx;
      in_beat.data[3:0] = REC_CONFIG;
      in_beat.data[15:8] = rsp_status;
      in_beat.data[23:16] = rsp_addr;
      in_beat.data[63:32] = rsp_data;
    end
  end

  // COMPLETION EVENTS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cmp_queued <= 8'd0;
      cmp_queued_err <= 1'b0;
    end else begin
      cmp_queued <= (cp_take && cp_last) ? (8'd1 << cp_ctx) : 8'd0;
      cmp_queued_err <= cp_take && cp_last && (cp_data[7:0] != 8'd0);
    end
  end

  // STORAGE
  beat_t         store_q [DEPTH];
  logic [AW-1:0] write_q;
  logic [AW-1:0] read_q;
  logic [AW:0]   stored;
  logic          out_take;
  logic          load_out;
  logic          bypass;

  assign out_take = m_axis_tvalid && m_axis_tready;
  assign stored = count_q - {{AW{1'b0}}, m_axis_tvalid};
  assign load_out = !m_axis_tvalid || out_take;
  assign bypass = load_out && (stored == '0);

  // The slot at write_q is free whenever a beat arrives, so it is written
  // even when the beat goes straight to the output register. This keeps
  // m_axis_tready out of the storage write enable.
  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      store_q[write_q] <= in_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (in_valid && !bypass) begin
        write_q <= write_q + 1'b1;
      end
      if (load_out && (stored != '0)) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + {{AW{1'b0}}, in_valid} - {{AW{1'b0}}, out_take};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tkeep <= 16'd0;
      m_axis_tid <= 3'd0;
      m_axis_tlast <= 1'b0;
    end else if (load_out) begin
      if (stored != '0) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tkeep <= store_q[read_q].keep;
        m_axis_tid <= store_q[read_q].id;
        m_axis_tlast <= store_q[read_q].last;
      end else begin
        m_axis_tvalid <= in_valid;
        m_axis_tkeep <= in_beat.keep;
        m_axis_tid <= in_beat.id;
        m_axis_tlast <= in_beat.last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_out) begin
      m_axis_tdata <= (stored != '0) ? store_q[read_q].data : in_beat.data;
    end
  end

  // CHECKS
  no_overflow : assert property (@(posedge core_clk) disable iff (rst) !in_valid || room);

endmodule
