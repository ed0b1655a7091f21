// ============================================================
// smw_write_assembler.sv : packs two aligned beats per word
// ============================================================

module smw_write_assembler (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         run_start,
  input  logic         aligned_write,
  input  logic [255:0] aligned_data,
  input  logic         aligned_gap,
  input  logic [10:0]  aligned_index,

  output logic         word_new,
  output logic [511:0] word_data,
  output logic [9:0]   word_position,
  output logic         word_gap
);

  logic         gated_clk;
  logic         unit_enable;

  logic [255:0] even_data;
  logic [9:0]   even_position;
  logic         even_gap;

  logic         even_beat;
  logic         odd_beat;
  logic         even_missing;

  // ------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------

  assign unit_enable = aligned_write | word_new | run_start | ~reset_n;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------
  // Beat pairing
  // ------------------------------------------------------------

  assign even_beat = aligned_write & ~aligned_index[0];
  assign odd_beat  = aligned_write & aligned_index[0];

  // An odd beat whose even half was not taken in this word (writes just
  // switched on, or the delay moved) gets the gap bit. The run start
  // comes with the run's first aligned beat, and no even half held from
  // an earlier run counts: its position repeats every lap of the instant.
  assign even_missing = run_start | (even_position != aligned_index[10:1]);

  always_ff @(posedge gated_clk) begin
    if (even_beat) begin
      even_data     <= aligned_data;
      even_position <= aligned_index[10:1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      even_gap <= 1'b1;
    end else if (even_beat) begin
      even_gap <= aligned_gap;
    end else if (run_start) begin
      even_gap <= 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Word register
  // ------------------------------------------------------------

  // The word is held for its two-cycle write slot, until the next odd beat.
  always_ff @(posedge gated_clk) begin
    if (odd_beat) begin
      word_data     <= {aligned_data, even_data};
      word_position <= aligned_index[10:1];
      word_gap      <= aligned_gap | even_gap | even_missing;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      word_new <= 1'b0;
    end else begin
      word_new <= odd_beat;
    end
  end

endmodule
