// Symbol record queue of one context, head always in entry 0.
module bk_symbol_queue
  import bk_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic             core_clk,
  input  logic             rst,
  input  logic             push,
  input  logic [SYM_W-1:0] push_rec,
  input  logic             pop,
  output logic             head_valid,
  output logic [SYM_W-1:0] head_rec,
  output logic [2:0]       free
);

  logic [SYM_W-1:0] entry_q [DEPTH];
  logic [2:0]       count_q;
  logic [2:0]       count_next;
  logic [2:0]       write_index;

  assign head_valid = (count_q != 3'd0);
  assign head_rec = entry_q[0];
  assign write_index = count_q - {2'b00, pop};

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 3'd1;
    end else if (pop && !push) begin
      count_next = count_q - 3'd1;
    end
  end

  // ENTRIES
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == 3'(i)) begin
        entry_q[i] <= push_rec;
      end else if (pop && i < DEPTH - 1) begin
        entry_q[i] <= entry_q[(i + 1) % DEPTH];
      end
    end
  end

  // COUNT AND FREE ENTRIES
  always_ff @(posedge core_clk) begin
    if (rst) begin
      count_q <= 3'd0;
      free <= 3'(DEPTH);
    end else begin
      count_q <= count_next;
      free <= 3'(DEPTH) - count_next;
    end
  end

  // CHECKS
  push_room : assert property (@(posedge core_clk) disable iff (rst) !push || pop || (count_q < 3'(DEPTH)));
  pop_valid : assert property (@(posedge core_clk) disable iff (rst) !pop || head_valid);

endmodule
