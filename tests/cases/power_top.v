// ============================================================
// power_top.v : hand-made top netlist for the power scripts
// ============================================================

module smw_top (clk, enable, band0_data, q);
  input clk;
  input enable;
  input [1:0] band0_data;
  output q;

  wire root_clk;
  wire port_clk;
  wire unit_clk;
  wire unit_buffered;
  wire loop_a;
  wire loop_b;
  wire stream_0;
  wire stream_1;

  ICGx1_ASAP7_75t_R \u_root_gates.u_band0_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(root_clk));
  ICGx1_ASAP7_75t_R \u_root_gates.u_port0_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(port_clk));
  ICGx1_ASAP7_75t_R \u_stitcher0.u_gate.u_icg  (.CLK(port_clk), .ENA(enable), .SE(1'b0), .GCLK(unit_clk));
  BUFx2_ASAP7_75t_R clock_buffer (.A(unit_clk), .Y(unit_buffered));
  DFFHQNx1_ASAP7_75t_R \u_stitcher0.state_reg  (.CLK(unit_buffered), .D(loop_b), .QN(loop_a));
  DFFHQNx1_ASAP7_75t_R \u_port_buffer0.head_reg  (.CLK(port_clk), .D(loop_a), .QN(loop_b));
  BUFx2_ASAP7_75t_SL stream_buffer (.A(band0_data[0]), .Y(stream_0));
  INVx1_ASAP7_75t_R stream_inverter (.A(band0_data[1]), .Y(stream_1));
  smw_band u_band0 (.clk(root_clk), .band_data({stream_1, stream_0}), .q(q));
endmodule
