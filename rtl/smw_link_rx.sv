// ============================================================
// smw_link_rx.sv : input register of one partition link
// ============================================================

module smw_link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         link_valid,
  input  logic [511:0] link_data,
  input  logic         link_last,
  input  logic         link_overrun,
  input  logic         link_gap,
  input  logic         link_ready,

  output logic         word_valid,
  output logic [511:0] word_data,
  output logic         word_last,
  output logic         word_overrun,
  output logic         word_gap
);

  logic unit_enable;
  logic unit_clk;

  // Unit gate
  assign unit_enable = !rst_n | link_ready | word_valid;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= link_valid & link_ready;
    end
  end

  // The fields load on ready alone, which arrives from a local register,
  // to keep the late link_valid off the enable of 515 flops.
  always_ff @(posedge unit_clk) begin
    if (link_ready) begin
      word_data    <= link_data;
      word_last    <= link_last;
      word_overrun <= link_overrun;
      word_gap     <= link_gap;
    end
  end

endmodule
