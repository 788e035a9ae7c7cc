// Reset synchronizer: asserts at once and releases after two clock edges.
module bk_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] release_n;

  // These two flops keep an asynchronous clear, so they are the only ones
  // left off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // Test mode takes the reset straight from the port so that scan controls it
  assign rst_out = test_mode ? ~rst_n_in : ~release_n[1];

endmodule
