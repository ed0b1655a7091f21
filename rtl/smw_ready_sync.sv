// ============================================================
// smw_ready_sync.sv : core reset synchronizer toward reg_clk
// ============================================================

module smw_ready_sync (
  input  logic clk,
  input  logic reg_clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;

  // The first stage runs on clk, so that it takes the pin on the same
  // edge as the core reset's synchronizer, and the second on reg_clk,
  // so that the readies it masks leave a reg_clk register. The output
  // falls by the first reg_clk edge after the core synchronizer's own.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
  end

  always_ff @(posedge reg_clk) begin
    reset_out_n <= first_stage;
  end

endmodule
