// ============================================================
// smw_trigger_in.sv : trigger and timestamp input registers
// ============================================================

module smw_trigger_in
  import smw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            trig_valid,
  input  logic [15:0]           trig_pos,
  input  logic                  ts_load,
  input  logic [47:0]           ts_value,
  input  logic [47:0]           count,
  input  logic [BEAT_WIDTH-1:0] instant,

  output logic [3:0]            trigger_valid,
  output logic [15:0]           trigger_pos,
  output logic [47:0]           trigger_count,
  output logic [BEAT_WIDTH-1:0] trigger_beat,
  output logic                  load,
  output logic [47:0]           load_value
);

  logic unit_enable;
  logic unit_clk;

  // Unit gate
  assign unit_enable = !rst_n | (|trig_valid) | (|trigger_valid) | ts_load | load;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Strobes
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      trigger_valid <= '0;
      load          <= 1'b0;
    end else begin
      trigger_valid <= trig_valid;
      load          <= ts_load;
    end
  end

  // Trigger fields with the count and instant of the trigger cycle
  always_ff @(posedge unit_clk) begin
    if (|trig_valid) begin
      trigger_pos   <= trig_pos;
      trigger_count <= count;
      trigger_beat  <= instant;
    end
    if (ts_load) begin
      load_value <= ts_value;
    end
  end

endmodule
