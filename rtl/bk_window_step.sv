// One update of a bit window: merge the held refill word, then drop consumed bits.
module bk_window_step (
  input  logic [127:0] window,      // first stream bit in bit 0, zero past count
  input  logic [7:0]   count,
  input  logic [63:0]  hold,        // zero past hold_bits
  input  logic [6:0]   hold_bits,
  input  logic [6:0]   drop,
  output logic [127:0] window_next,
  output logic [7:0]   count_next,
  output logic         merged
);

  // MERGE
  logic [127:0] joined;
  logic [7:0]   joined_count;

  assign merged = (hold_bits != 7'd0) & ({1'b0, count} + {2'b00, hold_bits} <= 9'd128);
  assign joined = window | ({128{merged}} & ({64'd0, hold} << count[6:0]));
  assign joined_count = count + {1'b0, {7{merged}} & hold_bits};

  // DROP
  assign window_next = joined >> drop;
  assign count_next = joined_count - {1'b0, drop};

endmodule
