// ============================================================
// smw_reset_sync.sv : reset synchronizer with test bypass
// ============================================================

module smw_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic synced_n;

  smw_sync u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (synced_n)
  );

  // Test mode lets the pin assert the reset at once, past the two
  // stages, while release still passes them. A full multiplexer here
  // was mapped with a redundant term that keeps the raw pin live in
  // functional mode, where the reset must meet only the synchronizer.
  assign reset_out_n = synced_n & (reset_in_n | !test_mode);

endmodule
