--- a/rtl/smw_top.sv
+++ b/rtl/smw_top.sv
@@ -89,6 +89,7 @@
   logic [7:0]                      acq_write;
   logic [7:0]                      acq_start;
   logic [7:0]                      stream_open;
+  logic [7:0]                      stream_pass;
   logic [7:0]                      held_valid;
   logic [7:0][255:0]               held_data;
   logic [3:0]                      last_low;
@@ -300,23 +301,26 @@
   // toggle. stream_open rises in the same cycle as the partition's
   // acq_write, the first in which a beat at the pins is written, and
   // falls with it; beats that arrive while it is low are written as
-  // zeros in any case.
-  assign held_valid[0] = band0_valid & stream_open[0];
-  assign held_valid[1] = band1_valid & stream_open[1];
-  assign held_valid[2] = band2_valid & stream_open[2];
-  assign held_valid[3] = band3_valid & stream_open[3];
-  assign held_valid[4] = band4_valid & stream_open[4];
-  assign held_valid[5] = band5_valid & stream_open[5];
-  assign held_valid[6] = band6_valid & stream_open[6];
-  assign held_valid[7] = band7_valid & stream_open[7];
-  assign held_data[0]  = band0_data & {256{stream_open[0]}};
-  assign held_data[1]  = band1_data & {256{stream_open[1]}};
-  assign held_data[2]  = band2_data & {256{stream_open[2]}};
-  assign held_data[3]  = band3_data & {256{stream_open[3]}};
-  assign held_data[4]  = band4_data & {256{stream_open[4]}};
-  assign held_data[5]  = band5_data & {256{stream_open[5]}};
-  assign held_data[6]  = band6_data & {256{stream_open[6]}};
-  assign held_data[7]  = band7_data & {256{stream_open[7]}};
+  // zeros in any case. Scan shift closes every hold as well, since
+  // chain data passes through the stream_open registers and would
+  // otherwise open the streams whenever a 1 shifts by.
+  assign stream_pass   = stream_open & {8{!scan_en}};
+  assign held_valid[0] = band0_valid & stream_pass[0];
+  assign held_valid[1] = band1_valid & stream_pass[1];
+  assign held_valid[2] = band2_valid & stream_pass[2];
+  assign held_valid[3] = band3_valid & stream_pass[3];
+  assign held_valid[4] = band4_valid & stream_pass[4];
+  assign held_valid[5] = band5_valid & stream_pass[5];
+  assign held_valid[6] = band6_valid & stream_pass[6];
+  assign held_valid[7] = band7_valid & stream_pass[7];
+  assign held_data[0]  = band0_data & {256{stream_pass[0]}};
+  assign held_data[1]  = band1_data & {256{stream_pass[1]}};
+  assign held_data[2]  = band2_data & {256{stream_pass[2]}};
+  assign held_data[3]  = band3_data & {256{stream_pass[3]}};
+  assign held_data[4]  = band4_data & {256{stream_pass[4]}};
+  assign held_data[5]  = band5_data & {256{stream_pass[5]}};
+  assign held_data[6]  = band6_data & {256{stream_pass[6]}};
+  assign held_data[7]  = band7_data & {256{stream_pass[7]}};
 
   // ----------------------------------------------------------
   // Partitions
