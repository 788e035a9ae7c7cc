// Round-robin arbiter with a registered priority mask.
module bk_rr_arbiter #(
  parameter int N = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [N-1:0]         req,
  input  logic                 take,     // the grant is used at this edge
  output logic [N-1:0]         grant,
  output logic [$clog2(N)-1:0] index
);

  logic [N-1:0] after_last;   // requesters ranked after the last grant
  logic [N-1:0] masked;
  logic [N-1:0] pool;

  assign masked = req & after_last;
  assign pool = (masked != '0) ? masked : req;
  assign grant = pool & (~pool + 1'b1);

  always_comb begin
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        index = i[$clog2(N)-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (take && grant != '0) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
