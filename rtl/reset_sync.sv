// Reset synchronizer, bypassed in test mode

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic synchronized_n;

  // Assertion is synchronous too, so every crossing from this reset is timed
  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (synchronized_n)
  );

  assign reset_out_n = test_mode ? reset_in_n : synchronized_n;

endmodule
