// ============================================================
// smw_band.sv : band partition of the segmented record writer
// ============================================================

module smw_band
  import smw_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        band_valid,
  input  logic [255:0]                band_data,

  input  logic                        acq_write,
  input  logic                        acq_start,
  input  logic [BEAT_WIDTH-1:0]       acq_beat,

  input  logic                        cmd_valid,
  input  logic [POS_WIDTH-1:0]        cmd_start,
  input  logic [4:0]                  cmd_words,
  input  logic [TAG_WIDTH-1:0]        cmd_tag,

  output logic                        link_valid,
  output logic [511:0]                link_data,
  output logic                        link_last,
  output logic                        link_overrun,
  output logic                        link_gap,
  input  logic                        link_ready,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [3:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_ack,

  // test_mode has no use inside the partition, because the reset bypass it
  // controls sits in the top. scan_in is read only by the chains that are
  // stitched in the layout.
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BAND_SCAN_CHAINS-1:0] scan_in,
  output logic [BAND_SCAN_CHAINS-1:0] scan_out
);

  logic         reset_n;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_write;
  logic [10:0]  beat_index;
  logic         run_start;

  logic [8:0]   delay;

  logic         aligned_write;
  logic [255:0] aligned_data;
  logic         aligned_gap;
  logic [10:0]  aligned_index;

  logic         word_new;
  logic [511:0] word_data;
  logic [9:0]   word_position;
  logic         word_gap;

  logic [3:0]   bank_select;
  logic [3:0]   bank_write;
  logic [5:0]   bank_row [4];
  logic         write_busy;
  logic         write_now;
  logic [9:0]   lap_edge;

  logic         read_request;
  logic [9:0]   read_position;
  logic         read_last;
  logic         read_flagged;
  logic         read_overrun;
  logic         read_issue;

  logic         fetch_valid;
  logic [511:0] fetch_data;
  logic         fetch_last;
  logic         fetch_overrun;
  logic         fetch_gap;

  logic         link_room;
  logic         capture_load;
  logic         capture_from_buffer;
  logic [511:0] buffer_data;
  logic         buffer_last;
  logic         buffer_overrun;
  logic         buffer_gap;
  logic         buffer_pending;
  logic         gap_sent;

  logic [4:0]   entries_used;
  logic         overrun_segment;

  // ------------------------------------------------------------
  // Reset pin register
  // ------------------------------------------------------------

  // The reset register sits on the partition clock, ahead of the unit
  // gates, because every unit gate opens on reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // ------------------------------------------------------------
  // Write path
  // ------------------------------------------------------------

  smw_band_input u_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .band_valid (band_valid),
    .band_data  (band_data),
    .acq_write  (acq_write),
    .acq_start  (acq_start),
    .acq_beat   (acq_beat),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_write (beat_write),
    .beat_index (beat_index),
    .run_start  (run_start)
  );

  smw_aligner u_aligner (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .delay         (delay),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_write    (beat_write),
    .beat_index    (beat_index),
    .aligned_write (aligned_write),
    .aligned_data  (aligned_data),
    .aligned_gap   (aligned_gap),
    .aligned_index (aligned_index)
  );

  smw_write_assembler u_assembler (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .run_start     (run_start),
    .aligned_write (aligned_write),
    .aligned_data  (aligned_data),
    .aligned_gap   (aligned_gap),
    .aligned_index (aligned_index),
    .word_new      (word_new),
    .word_data     (word_data),
    .word_position (word_position),
    .word_gap      (word_gap)
  );

  // ------------------------------------------------------------
  // Scheduling
  // ------------------------------------------------------------

  smw_bank_scheduler u_scheduler (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .word_new      (word_new),
    .word_position (word_position),
    .run_start     (run_start),
    .run_position  (aligned_index[10:1]),
    .read_request  (read_request),
    .read_position (read_position),
    .read_flagged  (read_flagged),
    .link_room     (link_room),
    .read_issue    (read_issue),
    .write_busy    (write_busy),
    .write_now     (write_now),
    .lap_edge      (lap_edge),
    .bank_select   (bank_select),
    .bank_write    (bank_write),
    .bank_row      (bank_row)
  );

  smw_pending_table u_pending (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_start       (cmd_start),
    .cmd_words       (cmd_words),
    .cmd_tag         (cmd_tag),
    .lap_edge        (lap_edge),
    .read_issue      (read_issue),
    .read_request    (read_request),
    .read_position   (read_position),
    .read_last       (read_last),
    .read_flagged    (read_flagged),
    .read_overrun    (read_overrun),
    .entries_used    (entries_used),
    .overrun_segment (overrun_segment)
  );

  // ------------------------------------------------------------
  // Ring and link
  // ------------------------------------------------------------

  smw_ring u_ring (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .bank_select         (bank_select),
    .bank_write          (bank_write),
    .bank_row            (bank_row),
    .write_busy          (write_busy),
    .write_now           (write_now),
    .word_data           (word_data),
    .word_position       (word_position),
    .word_gap            (word_gap),
    .run_start           (run_start),
    .read_request        (read_request),
    .read_issue          (read_issue),
    .read_position       (read_position),
    .read_last           (read_last),
    .read_overrun        (read_overrun),
    .fetch_valid         (fetch_valid),
    .fetch_data          (fetch_data),
    .fetch_last          (fetch_last),
    .fetch_overrun       (fetch_overrun),
    .fetch_gap           (fetch_gap),
    .capture_load        (capture_load),
    .capture_from_buffer (capture_from_buffer),
    .buffer_data         (buffer_data),
    .buffer_last         (buffer_last),
    .buffer_overrun      (buffer_overrun),
    .buffer_gap          (buffer_gap),
    .buffer_pending      (buffer_pending),
    .link_ready          (link_ready),
    .link_valid          (link_valid),
    .link_data           (link_data),
    .link_last           (link_last),
    .link_overrun        (link_overrun),
    .link_gap            (link_gap)
  );

  smw_link_tx u_link (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_request        (read_request),
    .read_issue          (read_issue),
    .fetch_valid         (fetch_valid),
    .fetch_data          (fetch_data),
    .fetch_last          (fetch_last),
    .fetch_overrun       (fetch_overrun),
    .fetch_gap           (fetch_gap),
    .link_valid          (link_valid),
    .link_ready          (link_ready),
    .link_gap            (link_gap),
    .link_room           (link_room),
    .capture_load        (capture_load),
    .capture_from_buffer (capture_from_buffer),
    .buffer_data         (buffer_data),
    .buffer_last         (buffer_last),
    .buffer_overrun      (buffer_overrun),
    .buffer_gap          (buffer_gap),
    .buffer_pending      (buffer_pending),
    .gap_sent            (gap_sent)
  );

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------

  smw_band_regs u_regs (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_ack         (cfg_ack),
    .entries_used    (entries_used),
    .overrun_segment (overrun_segment),
    .gap_sent        (gap_sent),
    .delay           (delay)
  );

endmodule
