// ============================================================
// smw_link_tx.sv : link prefetch buffer and read credit
// ============================================================

module smw_link_tx (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         read_request,
  input  logic         read_issue,

  input  logic         fetch_valid,
  input  logic [511:0] fetch_data,
  input  logic         fetch_last,
  input  logic         fetch_overrun,
  input  logic         fetch_gap,

  input  logic         link_valid,
  input  logic         link_ready,
  input  logic         link_gap,

  output logic         link_room,
  output logic         capture_load,
  output logic         capture_from_buffer,
  output logic [511:0] buffer_data,
  output logic         buffer_last,
  output logic         buffer_overrun,
  output logic         buffer_gap,
  output logic         buffer_pending,

  output logic         gap_sent
);

  localparam int BUFFER_WORDS = 4;
  localparam int LINK_WORDS   = BUFFER_WORDS + 1;

  logic         gated_clk;
  logic         unit_enable;

  logic [511:0] entry_data    [BUFFER_WORDS];
  logic         entry_last    [BUFFER_WORDS];
  logic         entry_overrun [BUFFER_WORDS];
  logic         entry_gap     [BUFFER_WORDS];

  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   buffer_count;
  logic [2:0]   words_out;
  logic [2:0]   words_out_next;

  logic         capture_free;
  logic         link_move;
  logic         push;
  logic         pop;

  // ------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------

  assign unit_enable = read_request | fetch_valid | (words_out != 3'd0)
                     | gap_sent | ~reset_n;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------
  // Capture register steering
  // ------------------------------------------------------------

  // link_ready steers the capture register and the buffer without a
  // register, so that the link moves a word in every cycle.
  assign link_move      = link_valid & link_ready;
  assign capture_free   = ~link_valid | link_ready;
  assign buffer_pending = (buffer_count != 3'd0);

  assign capture_from_buffer = buffer_pending;
  assign capture_load        = capture_free & (buffer_pending | fetch_valid);

  assign pop  = capture_free & buffer_pending;
  assign push = fetch_valid & (buffer_pending | ~capture_free);

  // ------------------------------------------------------------
  // Prefetch buffer
  // ------------------------------------------------------------

  // An arriving word is always written at the write pointer, which the read
  // credit keeps free, and the pointer moves only on a push. The wide
  // enables then never wait for link_ready.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      if (fetch_valid && write_pointer == 2'(i)) begin
        entry_data[i]    <= fetch_data;
        entry_last[i]    <= fetch_last;
        entry_overrun[i] <= fetch_overrun;
        entry_gap[i]     <= fetch_gap;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      buffer_count  <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign buffer_data    = entry_data[read_pointer];
  assign buffer_last    = entry_last[read_pointer];
  assign buffer_overrun = entry_overrun[read_pointer];
  assign buffer_gap     = entry_gap[read_pointer];

  // ------------------------------------------------------------
  // Read credit
  // ------------------------------------------------------------

  // Words out counts reads issued and not yet moved over the link: those in
  // the SRAM stage, the buffer and the capture register. The credit ignores
  // a move in the same cycle, so it comes from a register.
  assign words_out_next = words_out + {2'd0, read_issue} - {2'd0, link_move};

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      words_out <= 3'd0;
      link_room <= 1'b1;
    end else begin
      words_out <= words_out_next;
      link_room <= (words_out_next < 3'(LINK_WORDS));
    end
  end

  // ------------------------------------------------------------
  // Gap event
  // ------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      gap_sent <= 1'b0;
    end else begin
      gap_sent <= link_move & link_gap;
    end
  end

endmodule
