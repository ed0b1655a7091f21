// ============================================================
// smw_aligner.sv : group delay alignment of the band stream
// ============================================================

module smw_aligner (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [8:0]   delay,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_write,
  input  logic [10:0]  beat_index,

  output logic         aligned_write,
  output logic [255:0] aligned_data,
  output logic         aligned_gap,
  output logic [10:0]  aligned_index
);

  logic         gated_clk;
  logic         unit_enable;

  logic         current_ok;
  logic [255:0] current_data;
  logic [239:0] previous_data;
  logic         previous_ok;

  logic [3:0]   fine_delay;
  logic [4:0]   coarse_delay;
  logic [3:0]   window_select;
  logic [495:0] window;
  logic [255:0] shifted;
  logic         straddle;
  logic         window_gap;
  logic [10:0]  window_index;

  // ------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------

  // The gate stays open until an edge with writes stopped has cleared
  // both the previous beat and aligned_write, so that no stale beat is
  // joined to a fresh one and no stale aligned beat stays live after a
  // run, whether its last beats were valid or not.
  assign unit_enable = beat_write | previous_ok | aligned_write | ~reset_n;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------
  // Invalid beats as zeros
  // ------------------------------------------------------------

  assign current_ok   = beat_valid & beat_write;
  assign current_data = current_ok ? beat_data : 256'd0;

  // ------------------------------------------------------------
  // Sample selector
  // ------------------------------------------------------------

  // Aligned sample i is sample i + 1 + window_select of the two beats, so
  // sample 0 of the previous beat is never selected and is not kept. A fine
  // delay of 0 selects the whole current beat (window_select 15), any other
  // takes the previous beat's upper samples and the current beat's lower
  // ones.
  assign fine_delay    = delay[3:0];
  assign coarse_delay  = delay[8:4];
  assign window_select = fine_delay - 4'd1;
  assign straddle      = (fine_delay != 4'd0);
  assign window        = {current_data, previous_data};
  assign shifted       = 256'(window >> {window_select, 4'b0000});

  assign window_gap    = ~current_ok | (straddle & ~previous_ok);
  assign window_index  = beat_index - {6'd0, coarse_delay} - {10'd0, straddle};

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    previous_data <= current_data[255:16];
    aligned_data  <= shifted;
    aligned_gap   <= window_gap;
    aligned_index <= window_index;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      previous_ok   <= 1'b0;
      aligned_write <= 1'b0;
    end else begin
      previous_ok   <= current_ok;
      aligned_write <= beat_write;
    end
  end

endmodule
