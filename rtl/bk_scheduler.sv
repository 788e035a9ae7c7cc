// Copy pick: one context a cycle for the copy engine, with bank bookings and output credits.
module bk_scheduler #(
  parameter int OUT_DEPTH = 4
) (
  input  logic       core_clk,
  input  logic       rst,

  // CONTEXT STATE
  input  logic [7:0] chunk_ready,    // a chunk is prepared
  input  logic [7:0] chunk_read,     // the chunk reads its source row from the bank
  input  logic [7:0] chunk_full,     // the chunk completes a row

  // OUTPUT CREDITS
  input  logic       slot_push,      // literal or block-end beat queued this cycle
  input  logic       out_pop,        // beat taken by the packer
  output logic       slot_room,

  // GRANT
  output logic       grant_valid,
  output logic [2:0] grant_ctx
);

  logic [7:0] last_grant_q;     // one-hot, the grant now in the issue stage
  logic       last_full_q;
  logic [7:0] book_2_q;         // row writes booked for grants of 2, 3 and 4 cycles ago
  logic [7:0] book_3_q;
  logic [7:0] book_4_q;
  logic [7:0] bank_busy_q;      // bank written in the read cycle of this pick
  logic [7:0] after_last_q;     // round-robin mask
  localparam int USED_W = $clog2(OUT_DEPTH + 1);

  logic [USED_W-1:0] used_q;    // output entries held or booked
  logic       credit;
  logic [7:0] eligible;
  logic [7:0] masked;
  logic [7:0] pool;
  logic [7:0] pick;
  logic [2:0] pick_index;

  // CREDITS
  // The grant of the previous cycle is counted here rather than in used_q to
  // keep the counter update out of the pick loop. A literal or block-end push
  // leaves one entry for a pick made in the same cycle.
  assign credit = last_full_q ? (used_q < USED_W'(OUT_DEPTH - 1)) : (used_q < USED_W'(OUT_DEPTH));
  assign slot_room = last_full_q ? (used_q < USED_W'(OUT_DEPTH - 2)) : (used_q < USED_W'(OUT_DEPTH - 1));

  // PICK
  // The context in the issue stage is left out, because its chunk state is
  // only updated at the end of that stage.
  assign eligible = chunk_ready & ~last_grant_q & ~(chunk_read & bank_busy_q) & ~(chunk_full & {8{~credit}});
  assign masked = eligible & after_last_q;
  assign pool = (masked != 8'd0) ? masked : eligible;
  assign pick = pool & (~pool + 8'd1);

  always_comb begin
    pick_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (pick[i]) begin
        pick_index = 3'(i);
      end
    end
  end

  // GRANT REGISTERS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      last_grant_q <= 8'd0;
      last_full_q <= 1'b0;
      grant_valid <= 1'b0;
      grant_ctx <= 3'd0;
      after_last_q <= 8'd0;
    end else begin
      last_grant_q <= pick;
      last_full_q <= (pick & chunk_full) != 8'd0;
      grant_valid <= (pick != 8'd0);
      grant_ctx <= pick_index;
      if (pick != 8'd0) begin
        after_last_q <= ~(pick | (pick - 8'd1));
      end
    end
  end

  // BANK BOOKINGS
  // A chunk that completes a row commits five cycles after its pick, and the
  // row write reaches the bank in the same cycle as the read of a pick made
  // in that commit cycle. The booking keeps such a pick off the bank.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      book_2_q <= 8'd0;
      book_3_q <= 8'd0;
      book_4_q <= 8'd0;
      bank_busy_q <= 8'd0;
    end else begin
      book_2_q <= last_full_q ? last_grant_q : 8'd0;
      book_3_q <= book_2_q;
      book_4_q <= book_3_q;
      bank_busy_q <= book_4_q;
    end
  end

  // OUTPUT ENTRY COUNT
  always_ff @(posedge core_clk) begin
    if (rst) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + USED_W'(last_full_q) + USED_W'(slot_push) - USED_W'(out_pop);
    end
  end

  // CHECKS
  credit_bound : assert property (@(posedge core_clk) disable iff (rst) used_q <= USED_W'(OUT_DEPTH));
  slot_credit : assert property (@(posedge core_clk) disable iff (rst) !slot_push || slot_room);

endmodule
