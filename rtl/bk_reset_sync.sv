// Reset synchronizer: asserts and releases its output at clock edges only.
module bk_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] release_n;
  logic [1:0] settle_n;

  // These two flops keep an asynchronous clear, so that a reset of any width
  // is caught.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // The clear moves release_n[1] at any moment, so two plain flops take it
  // again before it drives the synchronous resets. The output then rises two
  // or three edges after the input falls and falls four or five edges after
  // it rises, never inside a setup window.
  always_ff @(posedge clk) begin
    settle_n <= {settle_n[0], release_n[1]};
  end

  // Test mode takes the reset straight from the port so that scan controls it
  logic rst_in;
  logic rst_settled;

  assign rst_in = ~rst_n_in;
  assign rst_settled = ~settle_n[1];

  bk_test_mux u_bypass (
    .test_mode  (test_mode),
    .test_value (rst_in),
    .func_value (rst_settled),
    .out        (rst_out)
  );

  // CHECKS
  // Every other flop takes rst_out on its D pin, so rst_out may change only in
  // a time step in which clk rises. The first check finds a change while clk
  // is high, the second one while clk is low. Time zero, where the simulator
  // sets its start values, is left out.
  high_phase : assert property (@(rst_out) test_mode || clk !== 1'b1)
    else $error("reset output changed while its clock was high");

  always @(rst_out) begin
    low_phase : assert (test_mode || clk !== 1'b0 || $realtime == 0)
      else $error("reset output changed while its clock was low");
  end

endmodule
