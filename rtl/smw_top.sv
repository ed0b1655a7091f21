// ============================================================
// smw_top.sv : segmented record writer top level
// ============================================================

module smw_top
  import smw_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         reg_clk,
  input  logic                                         reg_rst_n,

  input  logic                                         band0_valid,
  input  logic [255:0]                                 band0_data,
  input  logic                                         band1_valid,
  input  logic [255:0]                                 band1_data,
  input  logic                                         band2_valid,
  input  logic [255:0]                                 band2_data,
  input  logic                                         band3_valid,
  input  logic [255:0]                                 band3_data,
  input  logic                                         band4_valid,
  input  logic [255:0]                                 band4_data,
  input  logic                                         band5_valid,
  input  logic [255:0]                                 band5_data,
  input  logic                                         band6_valid,
  input  logic [255:0]                                 band6_data,
  input  logic                                         band7_valid,
  input  logic [255:0]                                 band7_data,

  input  logic [3:0]                                   trig_valid,
  input  logic [15:0]                                  trig_pos,
  input  logic                                         ts_load,
  input  logic [47:0]                                  ts_value,

  output logic                                         rec0_valid,
  input  logic                                         rec0_ready,
  output logic [511:0]                                 rec0_data,
  output logic                                         rec0_last,
  output logic                                         rec0_header,
  output logic [1:0]                                   rec0_status,

  output logic                                         rec1_valid,
  input  logic                                         rec1_ready,
  output logic [511:0]                                 rec1_data,
  output logic                                         rec1_last,
  output logic                                         rec1_header,
  output logic [1:0]                                   rec1_status,

  input  logic                                         axi_awvalid,
  output logic                                         axi_awready,
  input  logic [11:0]                                  axi_awaddr,
  input  logic                                         axi_wvalid,
  output logic                                         axi_wready,
  input  logic [31:0]                                  axi_wdata,
  input  logic [3:0]                                   axi_wstrb,
  output logic                                         axi_bvalid,
  input  logic                                         axi_bready,
  output logic [1:0]                                   axi_bresp,
  input  logic                                         axi_arvalid,
  output logic                                         axi_arready,
  input  logic [11:0]                                  axi_araddr,
  output logic                                         axi_rvalid,
  input  logic                                         axi_rready,
  output logic [31:0]                                  axi_rdata,
  output logic [1:0]                                   axi_rresp,
  output logic                                         irq,

  input  logic                                         scan_en,
  input  logic                                         test_mode,
  input  logic [TOP_SCAN_CHAINS+8*BAND_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS+8*BAND_SCAN_CHAINS-1:0] scan_out
);

  localparam int PORT_SLOTS = 4;

  // ----------------------------------------------------------
  // Internal signals
  // ----------------------------------------------------------

  logic                            core_sync_n;
  logic                            ready_rst_n;
  logic                            core_rst_n;
  logic                            register_rst_n;

  logic [7:0]                      band_clk;
  logic [1:0]                      port_clk;
  logic [3:0][1:0]                 state;
  logic [3:0][4:0]                 occupancy;
  logic [3:0]                      open;
  logic [7:0]                      acq_write;
  logic [7:0]                      acq_start;
  logic [7:0]                      stream_open;
  logic [7:0]                      stream_pass;
  logic [7:0]                      held_valid;
  logic [7:0][255:0]               held_data;
  logic [3:0]                      last_low;
  logic [3:0]                      last_high;
  logic [1:0]                      port_busy;

  logic [47:0]                     count;
  logic [BEAT_WIDTH-1:0]           instant;
  logic [3:0]                      trigger_valid;
  logic [15:0]                     trigger_pos;
  logic [47:0]                     trigger_count;
  logic [BEAT_WIDTH-1:0]           trigger_beat;
  logic                            load;
  logic [47:0]                     load_value;

  logic [3:0]                      accept;
  logic [3:0]                      refuse;
  logic [3:0][POS_WIDTH-1:0]       segment_end;
  logic [7:0]                      cmd_valid;
  logic [7:0][POS_WIDTH-1:0]       cmd_start;
  logic [7:0][4:0]                 cmd_words;
  logic [7:0][TAG_WIDTH-1:0]       cmd_tag;

  logic [7:0]                      link_valid;
  logic [7:0][511:0]               link_data;
  logic [7:0]                      link_last;
  logic [7:0]                      link_overrun;
  logic [7:0]                      link_gap;
  logic [7:0]                      link_ready;
  logic [7:0]                      word_valid;
  logic [7:0][511:0]               word_data;
  logic [7:0]                      word_last;
  logic [7:0]                      word_overrun;
  logic [7:0]                      word_gap;

  logic [1:0]                      desc_valid;
  logic [1:0]                      desc_channel;
  logic [1:0][47:0]                desc_count;
  logic [1:0][BEAT_WIDTH-1:0]      desc_beat;
  logic [1:0][3:0]                 desc_pos;
  logic [1:0][4:0]                 desc_length;
  logic [1:0][6:0]                 desc_pretrig;
  logic [1:0][BEAT_WIDTH-2:0]      desc_first_word;
  logic [1:0]                      desc_pop;
  logic [1:0]                      desc_busy;
  logic [1:0]                      stitcher_busy;
  logic [1:0]                      buffer_busy;

  logic [1:0][7:0]                 head_seq;
  logic [1:0]                      header_free;
  logic [1:0]                      header_write;
  logic [1:0][7:0]                 header_seq;
  logic [1:0][159:0]               header_data;
  logic [1:0]                      write_a_expected;
  logic [1:0]                      write_a_valid;
  logic [1:0][7:0]                 write_a_seq;
  logic [1:0][511:0]               write_a_data;
  logic [1:0]                      write_a_last;
  logic [1:0]                      write_a_overrun;
  logic [1:0]                      write_a_gap;
  logic [1:0]                      write_a_channel;
  logic [1:0]                      write_b_expected;
  logic [1:0]                      write_b_valid;
  logic [1:0][7:0]                 write_b_seq;
  logic [1:0][511:0]               write_b_data;
  logic [1:0]                      write_b_last;
  logic [1:0]                      write_b_overrun;
  logic [1:0]                      write_b_gap;
  logic [1:0]                      write_b_channel;
  logic [3:0]                      record_done;
  logic [3:0]                      record_overrun;

  logic [3:0]                      run;
  logic [3:0][4:0]                 length;
  logic [3:0][6:0]                 pretrig;

  logic                            request_valid;
  logic                            request_write;
  logic [11:0]                     request_addr;
  logic [31:0]                     request_wdata;
  logic                            response_valid;
  logic [31:0]                     response_rdata;
  logic                            response_error;
  logic                            bridge_idle;
  logic                            top_valid;
  logic                            top_write;
  logic [5:0]                      top_index;
  logic [31:0]                     top_wdata;
  logic                            top_ack;
  logic [31:0]                     top_rdata;
  logic [7:0]                      cfg_open;
  logic [7:0]                      cfg_valid;
  logic                            cfg_write;
  logic [3:0]                      cfg_addr;
  logic [31:0]                     cfg_wdata;
  logic [7:0]                      cfg_ack;
  logic [7:0][31:0]                cfg_rdata;

  // The top's own chains are stitched in the layout.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // ----------------------------------------------------------
  // Resets
  // ----------------------------------------------------------

  smw_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_sync_n)
  );

  smw_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (register_rst_n)
  );

  smw_ready_sync u_ready_reset (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .reset_in_n  (rst_n),
    .reset_out_n (ready_rst_n)
  );

  // ----------------------------------------------------------
  // Time base, triggers and read commands
  // ----------------------------------------------------------

  smw_timestamp u_timestamp (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .load       (load),
    .load_value (load_value),
    .count      (count),
    .instant    (instant)
  );

  smw_trigger_in u_trigger_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .trig_valid    (trig_valid),
    .trig_pos      (trig_pos),
    .ts_load       (ts_load),
    .ts_value      (ts_value),
    .count         (count),
    .instant       (instant),
    .trigger_valid (trigger_valid),
    .trigger_pos   (trigger_pos),
    .trigger_count (trigger_count),
    .trigger_beat  (trigger_beat),
    .load          (load),
    .load_value    (load_value)
  );

  smw_read_issuer u_read_issuer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .trigger_valid (trigger_valid),
    .trigger_beat  (trigger_beat),
    .open          (open),
    .length        (length),
    .pretrig       (pretrig),
    .accept        (accept),
    .refuse        (refuse),
    .segment_end   (segment_end),
    .cmd_valid     (cmd_valid),
    .cmd_start     (cmd_start),
    .cmd_words     (cmd_words),
    .cmd_tag       (cmd_tag)
  );

  // ----------------------------------------------------------
  // Root gates and acquisition control
  // ----------------------------------------------------------

  // The last words of both bands retire a record from the occupancy.
  assign last_low  = {word_valid[6] & word_last[6], word_valid[4] & word_last[4], word_valid[2] & word_last[2], word_valid[0] & word_last[0]};
  assign last_high = {word_valid[7] & word_last[7], word_valid[5] & word_last[5], word_valid[3] & word_last[3], word_valid[1] & word_last[1]};
  assign port_busy = desc_busy | stitcher_busy | buffer_busy | {|word_valid[7:4], |word_valid[3:0]};

  smw_root_gates u_root_gates (
    .clk         (clk),
    .reset_in_n  (core_sync_n),
    .scan_en     (scan_en),
    .run         (run),
    .accept      (accept),
    .refuse      (refuse),
    .segment_end (segment_end),
    .instant     (instant),
    .last_low    (last_low),
    .last_high   (last_high),
    .cfg_open    (cfg_open),
    .port_busy   (port_busy),
    .core_rst_n  (core_rst_n),
    .band_clk    (band_clk),
    .port_clk    (port_clk),
    .state       (state),
    .occupancy   (occupancy),
    .open        (open),
    .acq_write   (acq_write),
    .acq_start   (acq_start),
    .stream_open (stream_open)
  );

  // ----------------------------------------------------------
  // Stream hold
  // ----------------------------------------------------------

  // While its channel writes no beats, each band stream is held at zero
  // by one AND gate per bit at the top's pins, so that neither the
  // stream wires and their repeaters nor the partition's input stage
  // toggle. stream_open rises in the same cycle as the partition's
  // acq_write, the first in which a beat at the pins is written, and
  // falls with it; beats that arrive while it is low are written as
  // zeros in any case. Scan shift closes every hold as well, since
  // chain data passes through the stream_open registers and would
  // otherwise open the streams whenever a 1 shifts by.
  assign stream_pass   = stream_open & {8{!scan_en}};
  assign held_valid[0] = band0_valid & stream_pass[0];
  assign held_valid[1] = band1_valid & stream_pass[1];
  assign held_valid[2] = band2_valid & stream_pass[2];
  assign held_valid[3] = band3_valid & stream_pass[3];
  assign held_valid[4] = band4_valid & stream_pass[4];
  assign held_valid[5] = band5_valid & stream_pass[5];
  assign held_valid[6] = band6_valid & stream_pass[6];
  assign held_valid[7] = band7_valid & stream_pass[7];
  assign held_data[0]  = band0_data & {256{stream_pass[0]}};
  assign held_data[1]  = band1_data & {256{stream_pass[1]}};
  assign held_data[2]  = band2_data & {256{stream_pass[2]}};
  assign held_data[3]  = band3_data & {256{stream_pass[3]}};
  assign held_data[4]  = band4_data & {256{stream_pass[4]}};
  assign held_data[5]  = band5_data & {256{stream_pass[5]}};
  assign held_data[6]  = band6_data & {256{stream_pass[6]}};
  assign held_data[7]  = band7_data & {256{stream_pass[7]}};

  // ----------------------------------------------------------
  // Partitions
  // ----------------------------------------------------------

  smw_band u_band0 (
    .clk          (band_clk[0]),
    .rst_n        (core_rst_n),
    .band_valid   (held_valid[0]),
    .band_data    (held_data[0]),
    .acq_write    (acq_write[0]),
    .acq_start    (acq_start[0]),
    .acq_beat     (instant),
    .cmd_valid    (cmd_valid[0]),
    .cmd_start    (cmd_start[0]),
    .cmd_words    (cmd_words[0]),
    .cmd_tag      (cmd_tag[0]),
    .link_valid   (link_valid[0]),
    .link_data    (link_data[0]),
    .link_last    (link_last[0]),
    .link_overrun (link_overrun[0]),
    .link_gap     (link_gap[0]),
    .link_ready   (link_ready[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 0*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 0*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS])
  );

  smw_band u_band1 (
    .clk          (band_clk[1]),
    .rst_n        (core_rst_n),
    .band_valid   (held_valid[1]),
    .band_data    (held_data[1]),
    .acq_write    (acq_write[1]),
    .acq_start    (acq_start[1]),
    .acq_beat     (instant),
    .cmd_valid    (cmd_valid[1]),
    .cmd_start    (cmd_start[1]),
    .cmd_words    (cmd_words[1]),
    .cmd_tag      (cmd_tag[1]),
    .link_valid   (link_valid[1]),
    .link_data    (link_data[1]),
    .link_last    (link_last[1]),
    .link_overrun (link_overrun[1]),
    .link_gap     (link_gap[1]),
    .link_ready   (link_ready[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[1]),
    .cfg_ack      (cfg_ack[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 1*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 1*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS])
  );

  smw_band u_band2 (
    .clk          (band_clk[2]),
    .rst_n        (core_rst_n),
    .band_valid   (held_valid[2]),
    .band_data    (held_data[2]),
    .acq_write    (acq_write[2]),
    .acq_start    (acq_start[2]),
    .acq_beat     (instant),
    .cmd_valid    (cmd_valid[2]),
    .cmd_start    (cmd_start[2]),
    .cmd_words    (cmd_words[2]),
    .cmd_tag      (cmd_tag[2]),
    .link_valid   (link_valid[2]),
    .link_data    (link_data[2]),
    .link_last    (link_last[2]),
    .link_overrun (link_overrun[2]),
    .link_gap     (link_gap[2]),
    .link_ready   (link_ready[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[2]),
    .cfg_ack      (cfg_ack[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 2*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 2*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS])
  );

  smw_band u_band3 (
    .clk          (band_clk[3]),
    .rst_n        (core_rst_n),
    .band_valid   (held_valid[3]),
    .band_data    (held_data[3]),
    .acq_write    (acq_write[3]),
    .acq_start    (acq_start[3]),
    .acq_beat     (instant),
    .cmd_valid    (cmd_valid[3]),
    .cmd_start    (cmd_start[3]),
    .cmd_words    (cmd_words[3]),
    .cmd_tag      (cmd_tag[3]),
    .link_valid   (link_valid[3]),
    .link_data    (link_data[3]),
    .link_last    (link_last[3]),
    .link_overrun (link_overrun[3]),
    .link_gap     (link_gap[3]),
    .link_ready   (link_ready[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[3]),
    .cfg_ack      (cfg_ack[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 3*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 3*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS])
  );

  smw_band u_band4 (
    .clk          (band_clk[4]),
    .rst_n        (core_rst_n),
    .band_valid   (held_valid[4]),
    .band_data    (held_data[4]),
    .acq_write    (acq_write[4]),
    .acq_start    (acq_start[4]),
    .acq_beat     (instant),
    .cmd_valid    (cmd_valid[4]),
    .cmd_start    (cmd_start[4]),
    .cmd_words    (cmd_words[4]),
    .cmd_tag      (cmd_tag[4]),
    .link_valid   (link_valid[4]),
    .link_data    (link_data[4]),
    .link_last    (link_last[4]),
    .link_overrun (link_overrun[4]),
    .link_gap     (link_gap[4]),
    .link_ready   (link_ready[4]),
    .cfg_valid    (cfg_valid[4]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[4]),
    .cfg_ack      (cfg_ack[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 4*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 4*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS])
  );

  smw_band u_band5 (
    .clk          (band_clk[5]),
    .rst_n        (core_rst_n),
    .band_valid   (held_valid[5]),
    .band_data    (held_data[5]),
    .acq_write    (acq_write[5]),
    .acq_start    (acq_start[5]),
    .acq_beat     (instant),
    .cmd_valid    (cmd_valid[5]),
    .cmd_start    (cmd_start[5]),
    .cmd_words    (cmd_words[5]),
    .cmd_tag      (cmd_tag[5]),
    .link_valid   (link_valid[5]),
    .link_data    (link_data[5]),
    .link_last    (link_last[5]),
    .link_overrun (link_overrun[5]),
    .link_gap     (link_gap[5]),
    .link_ready   (link_ready[5]),
    .cfg_valid    (cfg_valid[5]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[5]),
    .cfg_ack      (cfg_ack[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 5*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 5*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS])
  );

  smw_band u_band6 (
    .clk          (band_clk[6]),
    .rst_n        (core_rst_n),
    .band_valid   (held_valid[6]),
    .band_data    (held_data[6]),
    .acq_write    (acq_write[6]),
    .acq_start    (acq_start[6]),
    .acq_beat     (instant),
    .cmd_valid    (cmd_valid[6]),
    .cmd_start    (cmd_start[6]),
    .cmd_words    (cmd_words[6]),
    .cmd_tag      (cmd_tag[6]),
    .link_valid   (link_valid[6]),
    .link_data    (link_data[6]),
    .link_last    (link_last[6]),
    .link_overrun (link_overrun[6]),
    .link_gap     (link_gap[6]),
    .link_ready   (link_ready[6]),
    .cfg_valid    (cfg_valid[6]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[6]),
    .cfg_ack      (cfg_ack[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 6*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 6*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS])
  );

  smw_band u_band7 (
    .clk          (band_clk[7]),
    .rst_n        (core_rst_n),
    .band_valid   (held_valid[7]),
    .band_data    (held_data[7]),
    .acq_write    (acq_write[7]),
    .acq_start    (acq_start[7]),
    .acq_beat     (instant),
    .cmd_valid    (cmd_valid[7]),
    .cmd_start    (cmd_start[7]),
    .cmd_words    (cmd_words[7]),
    .cmd_tag      (cmd_tag[7]),
    .link_valid   (link_valid[7]),
    .link_data    (link_data[7]),
    .link_last    (link_last[7]),
    .link_overrun (link_overrun[7]),
    .link_gap     (link_gap[7]),
    .link_ready   (link_ready[7]),
    .cfg_valid    (cfg_valid[7]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[7]),
    .cfg_ack      (cfg_ack[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 7*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 7*BAND_SCAN_CHAINS +: BAND_SCAN_CHAINS])
  );

  // ----------------------------------------------------------
  // Record ports
  // ----------------------------------------------------------

  // Record port 0

  for (genvar k = 0; k < 4; k++) begin : g_port0_rx
    smw_link_rx u_link_rx (
      .clk          (port_clk[0]),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .link_valid   (link_valid[0+k]),
      .link_data    (link_data[0+k]),
      .link_last    (link_last[0+k]),
      .link_overrun (link_overrun[0+k]),
      .link_gap     (link_gap[0+k]),
      .link_ready   (link_ready[0+k]),
      .word_valid   (word_valid[0+k]),
      .word_data    (word_data[0+k]),
      .word_last    (word_last[0+k]),
      .word_overrun (word_overrun[0+k]),
      .word_gap     (word_gap[0+k])
    );
  end

  smw_desc_queue u_desc_queue0 (
    .clk             (port_clk[0]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push            (accept[1:0]),
    .push_count      (trigger_count),
    .push_beat       (trigger_beat),
    .push_pos        (trigger_pos[7:0]),
    .push_length     (length[1:0]),
    .push_pretrig    (pretrig[1:0]),
    .pop             (desc_pop[0]),
    .head_valid      (desc_valid[0]),
    .head_channel    (desc_channel[0]),
    .head_count      (desc_count[0]),
    .head_beat       (desc_beat[0]),
    .head_pos        (desc_pos[0]),
    .head_length     (desc_length[0]),
    .head_pretrig    (desc_pretrig[0]),
    .head_first_word (desc_first_word[0]),
    .busy            (desc_busy[0])
  );

  smw_stitcher #(
    .PORT  (0),
    .SLOTS (PORT_SLOTS)
  ) u_stitcher0 (
    .clk              (port_clk[0]),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid[0]),
    .desc_channel     (desc_channel[0]),
    .desc_count       (desc_count[0]),
    .desc_beat        (desc_beat[0]),
    .desc_pos         (desc_pos[0]),
    .desc_length      (desc_length[0]),
    .desc_pretrig     (desc_pretrig[0]),
    .desc_first_word  (desc_first_word[0]),
    .desc_pop         (desc_pop[0]),
    .refuse           (refuse[1:0]),
    .word_valid       (word_valid[3:0]),
    .word_data        (word_data[3:0]),
    .word_overrun     (word_overrun[3:0]),
    .word_gap         (word_gap[3:0]),
    .link_ready       (link_ready[3:0]),
    .head_seq         (head_seq[0]),
    .header_free      (header_free[0]),
    .header_write     (header_write[0]),
    .header_seq       (header_seq[0]),
    .header_data      (header_data[0]),
    .write_a_expected (write_a_expected[0]),
    .write_a_valid    (write_a_valid[0]),
    .write_a_seq      (write_a_seq[0]),
    .write_a_data     (write_a_data[0]),
    .write_a_last     (write_a_last[0]),
    .write_a_overrun  (write_a_overrun[0]),
    .write_a_gap      (write_a_gap[0]),
    .write_a_channel  (write_a_channel[0]),
    .write_b_expected (write_b_expected[0]),
    .write_b_valid    (write_b_valid[0]),
    .write_b_seq      (write_b_seq[0]),
    .write_b_data     (write_b_data[0]),
    .write_b_last     (write_b_last[0]),
    .write_b_overrun  (write_b_overrun[0]),
    .write_b_gap      (write_b_gap[0]),
    .write_b_channel  (write_b_channel[0]),
    .busy             (stitcher_busy[0])
  );

  smw_port_buffer #(
    .SLOTS (PORT_SLOTS)
  ) u_port_buffer0 (
    .clk              (port_clk[0]),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write_a_expected (write_a_expected[0]),
    .write_a_valid    (write_a_valid[0]),
    .write_a_seq      (write_a_seq[0]),
    .write_a_data     (write_a_data[0]),
    .write_a_last     (write_a_last[0]),
    .write_a_overrun  (write_a_overrun[0]),
    .write_a_gap      (write_a_gap[0]),
    .write_a_channel  (write_a_channel[0]),
    .write_b_expected (write_b_expected[0]),
    .write_b_valid    (write_b_valid[0]),
    .write_b_seq      (write_b_seq[0]),
    .write_b_data     (write_b_data[0]),
    .write_b_last     (write_b_last[0]),
    .write_b_overrun  (write_b_overrun[0]),
    .write_b_gap      (write_b_gap[0]),
    .write_b_channel  (write_b_channel[0]),
    .header_write     (header_write[0]),
    .header_seq       (header_seq[0]),
    .header_data      (header_data[0]),
    .header_free      (header_free[0]),
    .head_seq         (head_seq[0]),
    .rec_ready        (rec0_ready),
    .rec_valid        (rec0_valid),
    .rec_data         (rec0_data),
    .rec_last         (rec0_last),
    .rec_header       (rec0_header),
    .rec_status       (rec0_status),
    .record_done      (record_done[1:0]),
    .record_overrun   (record_overrun[1:0]),
    .busy             (buffer_busy[0])
  );

  // Record port 1

  for (genvar k = 0; k < 4; k++) begin : g_port1_rx
    smw_link_rx u_link_rx (
      .clk          (port_clk[1]),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .link_valid   (link_valid[4+k]),
      .link_data    (link_data[4+k]),
      .link_last    (link_last[4+k]),
      .link_overrun (link_overrun[4+k]),
      .link_gap     (link_gap[4+k]),
      .link_ready   (link_ready[4+k]),
      .word_valid   (word_valid[4+k]),
      .word_data    (word_data[4+k]),
      .word_last    (word_last[4+k]),
      .word_overrun (word_overrun[4+k]),
      .word_gap     (word_gap[4+k])
    );
  end

  smw_desc_queue u_desc_queue1 (
    .clk             (port_clk[1]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push            (accept[3:2]),
    .push_count      (trigger_count),
    .push_beat       (trigger_beat),
    .push_pos        (trigger_pos[15:8]),
    .push_length     (length[3:2]),
    .push_pretrig    (pretrig[3:2]),
    .pop             (desc_pop[1]),
    .head_valid      (desc_valid[1]),
    .head_channel    (desc_channel[1]),
    .head_count      (desc_count[1]),
    .head_beat       (desc_beat[1]),
    .head_pos        (desc_pos[1]),
    .head_length     (desc_length[1]),
    .head_pretrig    (desc_pretrig[1]),
    .head_first_word (desc_first_word[1]),
    .busy            (desc_busy[1])
  );

  smw_stitcher #(
    .PORT  (1),
    .SLOTS (PORT_SLOTS)
  ) u_stitcher1 (
    .clk              (port_clk[1]),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid[1]),
    .desc_channel     (desc_channel[1]),
    .desc_count       (desc_count[1]),
    .desc_beat        (desc_beat[1]),
    .desc_pos         (desc_pos[1]),
    .desc_length      (desc_length[1]),
    .desc_pretrig     (desc_pretrig[1]),
    .desc_first_word  (desc_first_word[1]),
    .desc_pop         (desc_pop[1]),
    .refuse           (refuse[3:2]),
    .word_valid       (word_valid[7:4]),
    .word_data        (word_data[7:4]),
    .word_overrun     (word_overrun[7:4]),
    .word_gap         (word_gap[7:4]),
    .link_ready       (link_ready[7:4]),
    .head_seq         (head_seq[1]),
    .header_free      (header_free[1]),
    .header_write     (header_write[1]),
    .header_seq       (header_seq[1]),
    .header_data      (header_data[1]),
    .write_a_expected (write_a_expected[1]),
    .write_a_valid    (write_a_valid[1]),
    .write_a_seq      (write_a_seq[1]),
    .write_a_data     (write_a_data[1]),
    .write_a_last     (write_a_last[1]),
    .write_a_overrun  (write_a_overrun[1]),
    .write_a_gap      (write_a_gap[1]),
    .write_a_channel  (write_a_channel[1]),
    .write_b_expected (write_b_expected[1]),
    .write_b_valid    (write_b_valid[1]),
    .write_b_seq      (write_b_seq[1]),
    .write_b_data     (write_b_data[1]),
    .write_b_last     (write_b_last[1]),
    .write_b_overrun  (write_b_overrun[1]),
    .write_b_gap      (write_b_gap[1]),
    .write_b_channel  (write_b_channel[1]),
    .busy             (stitcher_busy[1])
  );

  smw_port_buffer #(
    .SLOTS (PORT_SLOTS)
  ) u_port_buffer1 (
    .clk              (port_clk[1]),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write_a_expected (write_a_expected[1]),
    .write_a_valid    (write_a_valid[1]),
    .write_a_seq      (write_a_seq[1]),
    .write_a_data     (write_a_data[1]),
    .write_a_last     (write_a_last[1]),
    .write_a_overrun  (write_a_overrun[1]),
    .write_a_gap      (write_a_gap[1]),
    .write_a_channel  (write_a_channel[1]),
    .write_b_expected (write_b_expected[1]),
    .write_b_valid    (write_b_valid[1]),
    .write_b_seq      (write_b_seq[1]),
    .write_b_data     (write_b_data[1]),
    .write_b_last     (write_b_last[1]),
    .write_b_overrun  (write_b_overrun[1]),
    .write_b_gap      (write_b_gap[1]),
    .write_b_channel  (write_b_channel[1]),
    .header_write     (header_write[1]),
    .header_seq       (header_seq[1]),
    .header_data      (header_data[1]),
    .header_free      (header_free[1]),
    .head_seq         (head_seq[1]),
    .rec_ready        (rec1_ready),
    .rec_valid        (rec1_valid),
    .rec_data         (rec1_data),
    .rec_last         (rec1_last),
    .rec_header       (rec1_header),
    .rec_status       (rec1_status),
    .record_done      (record_done[3:2]),
    .record_overrun   (record_overrun[3:2]),
    .busy             (buffer_busy[1])
  );

  // ----------------------------------------------------------
  // Registers
  // ----------------------------------------------------------

  // Byte strobes are not used: every register write is a full word.
  smw_axil_slave u_axil_slave (
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .core_rst_n     (core_sync_n),
    .ready_rst_n    (ready_rst_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .bridge_idle    (bridge_idle)
  );

  smw_reg_bridge u_reg_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .bridge_idle    (bridge_idle),
    .top_valid      (top_valid),
    .top_write      (top_write),
    .top_index      (top_index),
    .top_wdata      (top_wdata),
    .top_ack        (top_ack),
    .top_rdata      (top_rdata),
    .cfg_open       (cfg_open),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  smw_top_regs u_top_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .scan_en        (scan_en),
    .access_valid   (top_valid),
    .access_write   (top_write),
    .access_index   (top_index),
    .access_wdata   (top_wdata),
    .access_ack     (top_ack),
    .access_rdata   (top_rdata),
    .state          (state),
    .occupancy      (occupancy),
    .record_done    (record_done),
    .record_overrun (record_overrun),
    .refuse         (refuse),
    .run            (run),
    .length         (length),
    .pretrig        (pretrig),
    .irq            (irq)
  );

endmodule
