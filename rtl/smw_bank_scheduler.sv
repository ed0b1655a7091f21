// ============================================================
// smw_bank_scheduler.sv : write slots and read grants per bank
// ============================================================

module smw_bank_scheduler (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       word_new,
  input  logic [9:0] word_position,
  input  logic       run_start,
  input  logic [9:0] run_position,

  input  logic       read_request,
  input  logic [9:0] read_position,
  input  logic       read_flagged,
  input  logic       link_room,

  output logic       read_issue,
  output logic       write_busy,
  output logic       write_now,
  output logic [9:0] lap_edge,

  output logic [3:0] bank_select,
  output logic [3:0] bank_write,
  output logic [5:0] bank_row [4]
);

  localparam int BANKS = 4;

  logic       gated_clk;
  logic       unit_enable;

  logic       deferred;
  logic [9:0] last_written;
  logic [9:0] behind;
  logic       available;
  logic       read_ready;
  logic       bank_clash;
  logic       write_hit [BANKS];
  logic       read_hit  [BANKS];

  // ------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------

  assign write_busy  = word_new | deferred;
  assign unit_enable = write_busy | run_start | ~reset_n;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------
  // Read request
  // ------------------------------------------------------------

  // Word r is readable when (written - r) mod 1024 lies in 1 to 512, which
  // is (last_written - r) mod 1024 below 512. A flagged segment reads on
  // regardless, because a reader lapped twice would otherwise wait forever.
  assign behind     = last_written - read_position;
  assign available  = ~behind[9] | read_flagged;
  assign read_ready = read_request & available & link_room;

  // ------------------------------------------------------------
  // Write slot
  // ------------------------------------------------------------

  // A new word yields its first cycle to a read of its bank. In the second
  // cycle the write always goes and the read of that bank waits.
  assign bank_clash = (read_position[1:0] == word_position[1:0]);
  assign write_now  = deferred | (word_new & ~(read_ready & bank_clash));
  assign read_issue = read_ready & ~(deferred & bank_clash);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= word_new & ~deferred & read_ready & bank_clash;
    end
  end

  // ------------------------------------------------------------
  // Write position
  // ------------------------------------------------------------

  // The position moves only with ring writes. A run start loads it with the
  // first word of the run, so that history of an earlier run is neither
  // waited for nor taken as overrun. The run's own words reach this stage
  // a cycle after its start, so a write in the start's cycle belongs to
  // the earlier run, and the start goes first.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      last_written <= 10'h3FF;
      lap_edge     <= 10'h2FF;
    end else if (run_start) begin
      last_written <= run_position - 10'd1;
      lap_edge     <= run_position - 10'd257;
    end else if (write_now) begin
      last_written <= word_position;
      lap_edge     <= word_position - 10'd256;
    end
  end

  // ------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign write_hit[b]   = write_now & (word_position[1:0] == 2'(b));
    assign read_hit[b]    = read_issue & (read_position[1:0] == 2'(b));
    assign bank_select[b] = write_hit[b] | read_hit[b];
    assign bank_write[b]  = write_hit[b];
    assign bank_row[b]    = write_hit[b] ? word_position[7:2] : read_position[7:2];
  end

endmodule
