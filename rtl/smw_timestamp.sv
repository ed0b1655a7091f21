// ============================================================
// smw_timestamp.sv : trigger count and beat instant
// ============================================================

module smw_timestamp
  import smw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic [47:0]           load_value,
  output logic [47:0]           count,
  output logic [BEAT_WIDTH-1:0] instant
);

  // Both counters advance on every cycle, so they sit on the ungated clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      instant <= '0;
    end else begin
      instant <= instant + 1'b1;
      if (load) begin
        count <= load_value;
      end else begin
        count <= count + 48'd1;
      end
    end
  end

endmodule
