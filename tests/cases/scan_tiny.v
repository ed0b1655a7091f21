// ============================================================
// scan_tiny.v : two-chain netlist for the scan and reset checks
// ============================================================

module scan_tiny (clk, rst_n, go, data_in, scan_en, test_mode, scan_in, scan_out, valid, data_out);
 input clk;
 input rst_n;
 input go;
 input [1:0] data_in;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output valid;
 output [1:0] data_out;

 wire clk_root;
 wire clk_gated;
 wire valid_hold;
 wire valid_next;
 wire valid_n;
 wire data0_n;
 wire data1_n;
 wire spare_n;
 wire gated0_n;
 wire gated1_n;
 wire gated2_n;

 // Physical cell without pins or model
 TAPCELL_ASAP7_75t_R tap_0 ();

 // Clock tree and a gate that only scan_en opens here
 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_root));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root), .ENA(go), .SE(scan_en), .GCLK(clk_gated));

 // Valid flag with synchronous reset
 OR2x2_ASAP7_75t_R valid_or (.A(go), .B(valid), .Y(valid_hold));
 AND2x2_ASAP7_75t_R valid_reset (.A(rst_n), .B(valid_hold), .Y(valid_next));
 INVx1_ASAP7_75t_R valid_out (.A(valid_n), .Y(valid));

 // Chain 0 on the free clock
 SDFHx1_ASAP7_75t_R \valid_reg$_DFF_P_  (.CLK(clk_root), .D(valid_next), .SE(scan_en), .SI(scan_in[0]), .QN(valid_n));
 SDFHx1_ASAP7_75t_L \data_reg[0]$_DFF_P_  (.CLK(clk_root), .D(data_in[0]), .SE(scan_en), .SI(valid_n), .QN(data0_n));
 SDFHx1_ASAP7_75t_R \data_reg[1]$_DFF_P_  (.CLK(clk_root), .D(data_in[1]), .SE(scan_en), .SI(data0_n), .QN(data1_n));
 SDFHx1_ASAP7_75t_SL spare_reg (.CLK(clk), .D(data1_n), .SE(scan_en), .SI(data1_n), .QN(spare_n));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(spare_n), .Y(scan_out[0]));
 INVx1_ASAP7_75t_R data_out_0 (.A(data0_n), .Y(data_out[0]));
 INVx1_ASAP7_75t_R data_out_1 (.A(data1_n), .Y(data_out[1]));

 // Chain 1 behind the clock gate
 SDFHx1_ASAP7_75t_R gated_reg_0 (.CLK(clk_gated), .D(data_in[0]), .SE(scan_en), .SI(scan_in[1]), .QN(gated0_n));
 SDFHx1_ASAP7_75t_R gated_reg_1 (.CLK(clk_gated), .D(gated0_n), .SE(scan_en), .SI(gated0_n), .QN(gated1_n));
 SDFHx1_ASAP7_75t_R gated_reg_2 (.CLK(clk_gated), .D(gated1_n), .SE(scan_en), .SI(gated1_n), .QN(gated2_n));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(gated2_n), .Y(scan_out[1]));
endmodule
