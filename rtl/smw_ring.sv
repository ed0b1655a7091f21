// ============================================================
// smw_ring.sv : four-bank sample ring, gap bits and read path
// ============================================================

module smw_ring (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [3:0]   bank_select,
  input  logic [3:0]   bank_write,
  input  logic [5:0]   bank_row [4],

  input  logic         write_busy,
  input  logic         write_now,
  input  logic [511:0] word_data,
  input  logic [9:0]   word_position,
  input  logic         word_gap,
  input  logic         run_start,

  input  logic         read_request,
  input  logic         read_issue,
  input  logic [9:0]   read_position,
  input  logic         read_last,
  input  logic         read_overrun,

  output logic         fetch_valid,
  output logic [511:0] fetch_data,
  output logic         fetch_last,
  output logic         fetch_overrun,
  output logic         fetch_gap,

  input  logic         capture_load,
  input  logic         capture_from_buffer,
  input  logic [511:0] buffer_data,
  input  logic         buffer_last,
  input  logic         buffer_overrun,
  input  logic         buffer_gap,
  input  logic         buffer_pending,
  input  logic         link_ready,

  output logic         link_valid,
  output logic [511:0] link_data,
  output logic         link_last,
  output logic         link_overrun,
  output logic         link_gap
);

  localparam int BANKS      = 4;
  localparam int RING_WORDS = smw_pkg::RING_WORDS;

  logic         gated_clk;
  logic         unit_enable;

  logic [255:0] read_low  [BANKS];
  logic [255:0] read_high [BANKS];

  logic [RING_WORDS-1:0] gap_bits;
  logic [3:0]   fetch_bank;
  logic [7:0]   fetch_position;
  logic [3:0]   bank_pick;

  // ------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------

  assign unit_enable = write_busy | run_start | read_request | fetch_valid
                     | link_valid | buffer_pending | ~reset_n;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------
  // SRAM banks
  // ------------------------------------------------------------

  // The SRAM clock pins take the partition clock ahead of the unit gate,
  // which eases their input hold and gives the read path more of the cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    smw_sram u_low (
      .clk        (clk),
      .select     (bank_select[b]),
      .write      (bank_write[b]),
      .address    (bank_row[b]),
      .write_data (word_data[255:0]),
      .read_data  (read_low[b])
    );

    smw_sram u_high (
      .clk        (clk),
      .select     (bank_select[b]),
      .write      (bank_write[b]),
      .address    (bank_row[b]),
      .write_data (word_data[511:256]),
      .read_data  (read_high[b])
    );
  end

  // ------------------------------------------------------------
  // Gap bits
  // ------------------------------------------------------------

  // A word's bit changes on the edge that writes the word into its SRAM, so
  // a read of the previous lap in the same slot still sees its own bit. A
  // run start sets every bit, also that of a word of the earlier run
  // written in the same cycle.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < RING_WORDS; i++) begin
      if (!reset_n) begin
        gap_bits[i] <= 1'b1;
      end else if (run_start) begin
        gap_bits[i] <= 1'b1;
      end else if (write_now && word_position[7:0] == 8'(i)) begin
        gap_bits[i] <= word_gap;
      end
    end
  end

  // ------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (read_issue) begin
      fetch_position <= read_position[7:0];
      fetch_last     <= read_last;
      fetch_overrun  <= read_overrun;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_bank  <= 4'd0;
    end else begin
      fetch_valid <= read_issue;
      fetch_bank  <= read_issue ? (4'd1 << read_position[1:0]) : 4'd0;
    end
  end

  // ------------------------------------------------------------
  // Bank multiplexer and gap mask
  // ------------------------------------------------------------

  // A word whose gap bit is set selects no bank and reads as zeros.
  assign fetch_gap = gap_bits[fetch_position];
  assign bank_pick = fetch_gap ? 4'd0 : fetch_bank;

  always_comb begin
    fetch_data = 512'd0;
    for (int b = 0; b < BANKS; b++) begin
      fetch_data = fetch_data | ({512{bank_pick[b]}} & {read_high[b], read_low[b]});
    end
  end

  // ------------------------------------------------------------
  // Capture register
  // ------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (capture_load) begin
      link_data <= capture_from_buffer ? buffer_data : fetch_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      link_last    <= 1'b0;
      link_overrun <= 1'b0;
      link_gap     <= 1'b0;
    end else if (capture_load) begin
      link_last    <= capture_from_buffer ? buffer_last    : fetch_last;
      link_overrun <= capture_from_buffer ? buffer_overrun : fetch_overrun;
      link_gap     <= capture_from_buffer ? buffer_gap     : fetch_gap;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
    end else if (capture_load) begin
      link_valid <= 1'b1;
    end else if (link_ready) begin
      link_valid <= 1'b0;
    end
  end

endmodule
