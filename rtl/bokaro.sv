// Bokaro-INFL top: eight-context DEFLATE decompression engine.
module bokaro
  import bk_pkg::*;
#(
  parameter int COPY_WIDTH = 16    // copy engine chunk, 8 or 16 bytes
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // INPUT STREAM
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [2:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  output logic [7:0]   s_axis_room,

  // OUTPUT STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [2:0]   m_axis_tid,
  output logic         m_axis_tlast,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst;        // core reset alone: packer, registers
  logic core_flush;      // either reset, core side: every other core unit
  logic fabric_flush;    // either reset, fabric side
  logic fabric_rst;      // fabric reset alone: open-packet flags of the input unit
  logic any_rst_n;

  assign any_rst_n = core_rst_n & fabric_rst_n;

  bk_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  bk_reset_sync u_core_flush_sync (
    .clk       (core_clk),
    .rst_n_in  (any_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_flush)
  );

  bk_reset_sync u_fabric_flush_sync (
    .clk       (fabric_clk),
    .rst_n_in  (any_rst_n),
    .test_mode (test_mode),
    .rst_out   (fabric_flush)
  );

  bk_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out   (fabric_rst)
  );

  // STAGING
  logic         stage_we;
  logic [6:0]   stage_waddr;
  logic [127:0] stage_wdata;
  logic         stage_re;
  logic [6:0]   stage_raddr;
  logic [127:0] stage_rdata;
  logic [127:0] entry_last;
  logic [127:0] entry_err;
  logic [39:0]  wr_ptr_gray;
  logic [39:0]  rd_ptr_gray;

  bk_input_fabric u_input_fabric (
    .fabric_clk    (fabric_clk),
    .rst           (fabric_flush),
    .fabric_rst    (fabric_rst),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_room   (s_axis_room),
    .stage_we      (stage_we),
    .stage_waddr   (stage_waddr),
    .stage_wdata   (stage_wdata),
    .entry_last    (entry_last),
    .entry_err     (entry_err),
    .wr_ptr_gray   (wr_ptr_gray),
    .rd_ptr_gray   (rd_ptr_gray)
  );

  bk_stage_ram u_stage_0 (
    .wclk  (fabric_clk),
    .we    (stage_we),
    .waddr (stage_waddr),
    .wdata (stage_wdata[63:0]),
    .rclk  (core_clk),
    .re    (stage_re),
    .raddr (stage_raddr),
    .rdata (stage_rdata[63:0])
  );

  bk_stage_ram u_stage_1 (
    .wclk  (fabric_clk),
    .we    (stage_we),
    .waddr (stage_waddr),
    .wdata (stage_wdata[127:64]),
    .rclk  (core_clk),
    .re    (stage_re),
    .raddr (stage_raddr),
    .rdata (stage_rdata[127:64])
  );

  // INPUT, CORE SIDE
  logic [1:0]   rf_valid;
  logic [3:0]   rf_slot;
  logic [127:0] rf_data;
  logic [13:0]  rf_bits;
  logic [1:0]   rf_last;
  logic [1:0]   rf_err;
  logic [7:0]   rf_room;
  logic [1:0]   bs_valid;
  logic [3:0]   bs_slot;
  logic [25:0]  bs_limit;
  logic [7:0]   blk_end;
  logic [255:0] blk_tag;
  logic [7:0]   cmp_queued;
  logic         cmp_queued_err;
  logic [103:0] out_limit;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [2:0]   cfg_ctx;
  logic [1:0]   cfg_op;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         cfg_err;

  bk_input_core u_input_core (
    .core_clk    (core_clk),
    .rst         (core_flush),
    .stage_re    (stage_re),
    .stage_raddr (stage_raddr),
    .stage_rdata (stage_rdata),
    .entry_last  (entry_last),
    .entry_err   (entry_err),
    .wr_ptr_gray (wr_ptr_gray),
    .rd_ptr_gray (rd_ptr_gray),
    .rf_valid    (rf_valid),
    .rf_slot     (rf_slot),
    .rf_data     (rf_data),
    .rf_bits     (rf_bits),
    .rf_last     (rf_last),
    .rf_err      (rf_err),
    .rf_room     (rf_room),
    .bs_valid    (bs_valid),
    .bs_slot     (bs_slot),
    .bs_limit    (bs_limit),
    .blk_end     (blk_end),
    .blk_tag     (blk_tag),
    .cmp_queued  (cmp_queued),
    .out_limit   (out_limit),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_ctx     (cfg_ctx),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_err     (cfg_err)
  );

  // TABLE BUILDER
  logic [7:0]   hdr_req;
  logic [1:0]   bld_own;
  logic [1:0]   bld_slot;
  logic [127:0] bp_window;
  logic [15:0]  bp_bits;
  logic [1:0]   bp_last;
  logic [1:0]   bp_err;
  logic [1:0]   bp_consume_valid;
  logic [6:0]   bp_consume;
  logic [1:0]   pr_valid;
  logic [1:0]   pr_slot;
  logic [LIT_LIMIT_W-1:0]   pr_lit_limit;
  logic [LIT_OFFSET_W-1:0]  pr_lit_offset;
  logic [DIST_LIMIT_W-1:0]  pr_dist_limit;
  logic [DIST_OFFSET_W-1:0] pr_dist_offset;
  logic [DIST_SYM_W-1:0]    pr_dist_sym;
  logic [1:0]   tw_valid;
  logic [1:0]   tw_slot;
  logic [8:0]   tw_addr;
  logic [38:0]  tw_data;
  logic [1:0]   tw_ready;
  logic [1:0]   hd_valid;
  logic [1:0]   hd_slot;
  logic [1:0]   hd_kind;
  logic [15:0]  hd_count;
  logic [7:0]   hd_code;
  logic         hd_final;

  bk_table_builder u_table_builder (
    .core_clk         (core_clk),
    .rst              (core_flush),
    .hdr_req          (hdr_req),
    .bld_own          (bld_own),
    .bld_slot         (bld_slot),
    .bp_window        (bp_window),
    .bp_bits          (bp_bits),
    .bp_last          (bp_last),
    .bp_err           (bp_err),
    .bp_consume_valid (bp_consume_valid),
    .bp_consume       (bp_consume),
    .pr_valid         (pr_valid),
    .pr_slot          (pr_slot),
    .pr_lit_limit     (pr_lit_limit),
    .pr_lit_offset    (pr_lit_offset),
    .pr_dist_limit    (pr_dist_limit),
    .pr_dist_offset   (pr_dist_offset),
    .pr_dist_sym      (pr_dist_sym),
    .tw_valid         (tw_valid),
    .tw_slot          (tw_slot),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .tw_ready         (tw_ready),
    .hd_valid         (hd_valid),
    .hd_slot          (hd_slot),
    .hd_kind          (hd_kind),
    .hd_count         (hd_count),
    .hd_code          (hd_code),
    .hd_final         (hd_final)
  );

  // DECODE PIPELINES
  logic [1:0]   sq_valid;
  logic [3:0]   sq_slot;
  logic [2*SYM_W-1:0] sq_rec;
  logic [23:0]  sq_free;

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    bk_decode_pipe #(.PIPE(p)) u_pipe (
      .core_clk         (core_clk),
      .rst              (core_flush),
      .scan_en          (scan_en),
      .rf_valid         (rf_valid[p]),
      .rf_slot          (rf_slot[2*p +: 2]),
      .rf_data          (rf_data[64*p +: 64]),
      .rf_bits          (rf_bits[7*p +: 7]),
      .rf_last          (rf_last[p]),
      .rf_err           (rf_err[p]),
      .rf_room          (rf_room[4*p +: 4]),
      .bs_valid         (bs_valid[p]),
      .bs_slot          (bs_slot[2*p +: 2]),
      .bs_limit         (bs_limit[13*p +: 13]),
      .blk_end          (blk_end[4*p +: 4]),
      .hdr_req          (hdr_req[4*p +: 4]),
      .bld_own          (bld_own[p]),
      .bld_slot         (bld_slot),
      .bp_window        (bp_window[64*p +: 64]),
      .bp_bits          (bp_bits[8*p +: 8]),
      .bp_last          (bp_last[p]),
      .bp_err           (bp_err[p]),
      .bp_consume_valid (bp_consume_valid[p]),
      .bp_consume       (bp_consume),
      .pr_valid         (pr_valid[p]),
      .pr_slot          (pr_slot),
      .pr_lit_limit     (pr_lit_limit),
      .pr_lit_offset    (pr_lit_offset),
      .pr_dist_limit    (pr_dist_limit),
      .pr_dist_offset   (pr_dist_offset),
      .pr_dist_sym      (pr_dist_sym),
      .tw_valid         (tw_valid[p]),
      .tw_slot          (tw_slot),
      .tw_addr          (tw_addr),
      .tw_data          (tw_data),
      .tw_ready         (tw_ready[p]),
      .hd_valid         (hd_valid[p]),
      .hd_slot          (hd_slot),
      .hd_kind          (hd_kind),
      .hd_count         (hd_count),
      .hd_code          (hd_code),
      .hd_final         (hd_final),
      .sq_valid         (sq_valid[p]),
      .sq_slot          (sq_slot[2*p +: 2]),
      .sq_rec           (sq_rec[SYM_W*p +: SYM_W]),
      .sq_free          (sq_free[12*p +: 12])
    );
  end

  // COPY ENGINE, HISTORY, OUTPUT
  logic         cp_valid;
  logic         cp_ready;
  logic [2:0]   cp_ctx;
  logic         cp_last;
  logic [127:0] cp_data;
  logic [15:0]  cp_keep;

  bk_copy_engine #(
    .COPY_WIDTH (COPY_WIDTH)
  ) u_copy (
    .core_clk (core_clk),
    .rst      (core_flush),
    .scan_en  (scan_en),
    .sq_valid (sq_valid),
    .sq_slot  (sq_slot),
    .sq_rec   (sq_rec),
    .sq_free  (sq_free),
    .cp_valid (cp_valid),
    .cp_ready (cp_ready),
    .cp_ctx   (cp_ctx),
    .cp_last  (cp_last),
    .cp_data  (cp_data),
    .cp_keep  (cp_keep)
  );

  logic         rsp_valid;
  logic         rsp_ready;
  logic [2:0]   rsp_ctx;
  logic [7:0]   rsp_status;
  logic [7:0]   rsp_addr;
  logic [31:0]  rsp_data;

  bk_output_packer u_packer (
    .core_clk       (core_clk),
    .rst            (core_rst),
    .flush          (core_flush),
    .cp_valid       (cp_valid),
    .cp_ready       (cp_ready),
    .cp_ctx         (cp_ctx),
    .cp_last        (cp_last),
    .cp_data        (cp_data),
    .cp_keep        (cp_keep),
    .blk_tag        (blk_tag),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_ctx        (rsp_ctx),
    .rsp_status     (rsp_status),
    .rsp_addr       (rsp_addr),
    .rsp_data       (rsp_data),
    .cmp_queued     (cmp_queued),
    .cmp_queued_err (cmp_queued_err),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tlast   (m_axis_tlast)
  );

  // REGISTERS
  bk_config u_config (
    .core_clk       (core_clk),
    .rst            (core_rst),
    .flush          (core_flush),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_ctx        (cfg_ctx),
    .cfg_op         (cfg_op),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_err        (cfg_err),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_ctx        (rsp_ctx),
    .rsp_status     (rsp_status),
    .rsp_addr       (rsp_addr),
    .rsp_data       (rsp_data),
    .cmp_queued     (cmp_queued),
    .cmp_queued_err (cmp_queued_err),
    .out_limit      (out_limit)
  );

  // SCAN
  // Chains are stitched in the layout. The outputs stand here so that the
  // netlist and the RTL share one port list.
  assign scan_out = 8'd0;

endmodule
