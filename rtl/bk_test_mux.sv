// Test-mode select on one kit cell, so that case analysis on test_mode blocks the test input.
module bk_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic out
);

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  // Synthesis would merge the select into the logic around it and keep a
  // consensus term that test_mode does not block.
  AO22x2_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (test_mode_n),
    .B2 (func_value),
    .Y  (out)
  );

endmodule
