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

  logic carry;

  // Both counters advance on every cycle, so they sit on the ungated clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instant <= '0;
    end else begin
      instant <= instant + 1'b1;
    end
  end

  // The count is split in halves with a registered carry, which is set
  // a cycle ahead whenever the low half is about to be all ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      carry <= 1'b0;
    end else if (load) begin
      count <= load_value;
      carry <= (load_value[23:0] == 24'hFF_FFFF);
    end else begin
      count[23:0] <= count[23:0] + 24'd1;
      carry       <= (count[23:0] == 24'hFF_FFFE);
      if (carry) begin
        count[47:24] <= count[47:24] + 24'd1;
      end
    end
  end

endmodule
