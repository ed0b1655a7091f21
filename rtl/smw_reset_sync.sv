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

  // Capture mode drives the reset straight from its pin, so that the
  // tester controls it without the two-cycle delay.
  assign reset_out_n = test_mode ? reset_in_n : synced_n;

endmodule
