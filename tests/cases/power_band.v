// ============================================================
// power_band.v : hand-made partition netlist for the power scripts
// ============================================================

module smw_band (clk, band_data, q);
  input clk;
  input [1:0] band_data;
  output q;

  wire gated_clk;
  wire select;
  wire held;
  wire spare;

  ICGx1_ASAP7_75t_R \u_ring.u_gate.u_icg  (.CLK(clk), .ENA(band_data[0]), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \u_ring.select_reg  (.CLK(gated_clk), .D(band_data[1]), .QN(select));
  DFFHQNx1_ASAP7_75t_R \u_input.held_reg  (.CLK(clk), .D(select), .QN(held));
  fakeram7_64x256 \u_ring.g_bank[0].u_low.u_macro  (.clk(clk), .ce_in(select), .we_in(held), .rd_out({q, spare}));
endmodule
