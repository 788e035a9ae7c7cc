// Per-context configuration and status registers.
module bk_config
  import bk_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst,
  input  logic         flush,

  // OPERATIONS
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [2:0]   cfg_ctx,
  input  logic [1:0]   cfg_op,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_err,

  // RESPONSES
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [2:0]   rsp_ctx,
  output logic [7:0]   rsp_status,
  output logic [7:0]   rsp_addr,
  output logic [31:0]  rsp_data,

  // STATUS AND LIMITS
  input  logic [7:0]   cmp_queued,
  input  logic         cmp_queued_err,
  output logic [103:0] out_limit
);

  localparam logic [1:0]  OP_WRITE = 2'd1;
  localparam logic [1:0]  OP_READ = 2'd2;
  localparam logic [7:0]  STATUS_DONE = 8'd0;
  localparam logic [7:0]  STATUS_UNKNOWN = 8'd1;
  localparam logic [7:0]  STATUS_FRAMING = 8'd3;
  localparam logic [12:0] LIMIT_MAX = 13'd4096;

  // OPERATION DECODE
  logic take;
  logic do_write;
  logic do_respond;

  assign cfg_ready = ~rsp_valid;
  assign take = cfg_valid & cfg_ready;
  assign do_write = take & ~cfg_err & (cfg_op == OP_WRITE) & (cfg_addr == REG_OUT_LIMIT);
  assign do_respond = take & (cfg_err | (cfg_op == OP_READ));

  // REGISTERS
  logic [NUM_CTX-1:0][12:0] limit;
  logic [NUM_CTX-1:0][15:0] blocks;
  logic [NUM_CTX-1:0][15:0] errors;
  logic [NUM_CTX-1:0][15:0] blocks_next;
  logic [NUM_CTX-1:0][15:0] errors_next;

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      blocks_next[c] = blocks[c] + {15'd0, cmp_queued[c]};
      errors_next[c] = errors[c] + {15'd0, cmp_queued[c] & cmp_queued_err};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (rst) begin
        limit[c] <= LIMIT_MAX;
        blocks[c] <= 16'd0;
        errors[c] <= 16'd0;
      end else begin
        if (do_write && cfg_ctx == 3'(c)) begin
          limit[c] <= cfg_data[12:0];
        end
        blocks[c] <= blocks_next[c];
        errors[c] <= errors_next[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      out_limit[13 * c +: 13] = (limit[c] > LIMIT_MAX) ? LIMIT_MAX : limit[c];
    end
  end

  // READ
  // Counters are read at their next value so that a completion queued at
  // the same edge is counted.
  logic [31:0] read_data;
  logic [7:0]  read_status;

  always_comb begin
    read_data = 32'd0;
    read_status = STATUS_DONE;
    case (cfg_addr)
      REG_ID: read_data = ID_VALUE;
      REG_OUT_LIMIT: read_data = {19'd0, limit[cfg_ctx]};
      REG_BLOCKS: read_data = {16'd0, blocks_next[cfg_ctx]};
      REG_ERRORS: read_data = {16'd0, errors_next[cfg_ctx]};
      default: read_status = STATUS_UNKNOWN;
    endcase
    if (cfg_err) begin
      read_data = 32'd0;
      read_status = STATUS_FRAMING;
    end
  end

  // RESPONSE
  // Either reset drops a waiting answer with the rest of its packet.
  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      rsp_valid <= 1'b0;
    end else if (do_respond) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (do_respond) begin
      rsp_ctx <= cfg_ctx;
      rsp_status <= read_status;
      rsp_addr <= cfg_addr;
      rsp_data <= read_data;
    end
  end

endmodule
