// ============================================================
// hold_tiny.v : stream hold closed in shift, one-chain netlist
// ============================================================

module hold_sink (sink_valid, sink_data, sink_out);
 input sink_valid;
 input [1:0] sink_data;
 output sink_out;

 wire sink_any;

 OR2x2_ASAP7_75t_R data_or (.A(sink_data[0]), .B(sink_data[1]), .Y(sink_any));
 AND2x2_ASAP7_75t_R valid_and (.A(sink_valid), .B(sink_any), .Y(sink_out));
endmodule

module hold_tiny (clk, in_valid, in_data, scan_en, test_mode, scan_in, scan_out, any_out);
 input clk;
 input in_valid;
 input [1:0] in_data;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output any_out;

 wire open_n;
 wire last_n;
 wire close_n;
 wire pass;
 wire held_valid;
 wire held_data0;
 wire held_data1;

 // Hold register on the chain
 SDFHx1_ASAP7_75t_R open_reg (.CLK(clk), .D(in_valid), .SE(scan_en), .SI(scan_in[0]), .QN(open_n));
 SDFHx1_ASAP7_75t_R last_reg (.CLK(clk), .D(held_valid), .SE(scan_en), .SI(open_n), .QN(last_n));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(last_n), .Y(scan_out[0]));

 // Hold gates, closed while scan_en is high
 OR2x2_ASAP7_75t_R hold_or (.A(open_n), .B(scan_en), .Y(close_n));
 INVx1_ASAP7_75t_R hold_inv (.A(close_n), .Y(pass));
 AND2x2_ASAP7_75t_R gate_valid (.A(in_valid), .B(pass), .Y(held_valid));
 AND2x2_ASAP7_75t_R gate_data0 (.A(in_data[0]), .B(pass), .Y(held_data0));
 AND2x2_ASAP7_75t_R gate_data1 (.A(in_data[1]), .B(pass), .Y(held_data1));

 hold_sink u_sink0 (.sink_valid(held_valid), .sink_data({held_data1, held_data0}), .sink_out(any_out));
endmodule
