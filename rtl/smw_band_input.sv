// ============================================================
// smw_band_input.sv : band stream and acquisition pin registers
// ============================================================

module smw_band_input (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         band_valid,
  input  logic [255:0] band_data,
  input  logic         acq_write,
  input  logic         acq_start,
  input  logic [10:0]  acq_beat,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_write,
  output logic [10:0]  beat_index,
  output logic         run_start
);

  logic       gated_clk;
  logic       unit_enable;
  logic [1:0] start_delay;

  // ------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------

  // The gate takes acq_write and acq_start straight from the pins, because
  // the beat of the first write cycle must be captured on the next edge.
  assign unit_enable = acq_write | acq_start | beat_write | (|start_delay) | ~reset_n;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------
  // Beat registers
  // ------------------------------------------------------------

  // No register enable: the unit gate already follows acq_write, and a
  // beat taken while it was low is marked unwritten by beat_write.
  always_ff @(posedge gated_clk) begin
    beat_valid <= band_valid;
    beat_data  <= band_data;
    beat_index <= acq_beat;
  end

  // ------------------------------------------------------------
  // Acquisition control
  // ------------------------------------------------------------

  // The run start is delayed to the assembler's stage, so that the gap bits
  // are set after the last word of the earlier run and before the first
  // word of the new one.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      beat_write  <= 1'b0;
      start_delay <= 2'b00;
    end else begin
      beat_write  <= acq_write;
      start_delay <= {start_delay[0], acq_start};
    end
  end

  assign run_start = start_delay[1];

endmodule
