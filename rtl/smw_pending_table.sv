// ============================================================
// smw_pending_table.sv : pending segments and overrun flags
// ============================================================

module smw_pending_table
  import smw_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 cmd_valid,
  input  logic [POS_WIDTH-1:0] cmd_start,
  input  logic [4:0]           cmd_words,
  input  logic [TAG_WIDTH-1:0] cmd_tag,

  input  logic [POS_WIDTH-1:0] lap_edge,
  input  logic                 read_issue,

  output logic                 read_request,
  output logic [POS_WIDTH-1:0] read_position,
  output logic                 read_last,
  output logic                 read_flagged,
  output logic                 read_overrun,

  output logic [4:0]           entries_used,
  output logic                 overrun_segment
);

  localparam int ENTRIES = PENDING_ENTRIES;

  logic                 gated_clk;
  logic                 unit_enable;

  logic [ENTRIES-1:0]   entry_busy;
  logic [POS_WIDTH-1:0] entry_next     [ENTRIES];
  logic [4:0]           entry_left     [ENTRIES];
  logic [ENTRIES-1:0]   entry_overrun;
  logic [ENTRIES-1:0]   entry_lapped;
  logic [POS_WIDTH-1:0] entry_distance [ENTRIES];

  logic [ENTRIES-1:0]   head;
  logic [ENTRIES-1:0]   head_after;
  logic [ENTRIES-1:0]   command_entry;
  logic [TAG_WIDTH-1:0] head_tag;
  logic [TAG_WIDTH-1:0] after_tag;
  logic                 command_at_head;
  logic                 command_after_head;
  logic                 head_busy;
  logic [POS_WIDTH-1:0] head_next;
  logic [4:0]           head_left;
  logic                 after_busy;
  logic [POS_WIDTH-1:0] after_next;
  logic [4:0]           after_left;
  logic                 read_lapped;
  logic                 read_done;

  // ------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------

  // cmd_valid opens the gate from the pin, because the entries are the
  // command's input registers.
  assign unit_enable = cmd_valid | (|entry_busy) | overrun_segment | ~reset_n;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------
  // Lap check
  // ------------------------------------------------------------

  // Entry i has lost its next unread word when (written - next) mod 1024
  // exceeds 256, which is (lap_edge - next) mod 1024 below 256.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_lap
    assign entry_distance[i] = lap_edge - entry_next[i];
    assign entry_lapped[i]   = entry_busy[i] & (entry_distance[i][9:8] == 2'b00);
  end

  // ------------------------------------------------------------
  // Head entry
  // ------------------------------------------------------------

  // The head entry's position and length are also kept in registers of
  // their own, so that the read request reaches the SRAM address without
  // the entry multiplexer.
  always_comb begin
    read_flagged = 1'b0;
    read_lapped  = 1'b0;
    after_busy   = 1'b0;
    after_next   = '0;
    after_left   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (head[i]) begin
        read_flagged = entry_overrun[i];
        read_lapped  = entry_lapped[i];
      end
      if (head_after[i]) begin
        after_busy = entry_busy[i];
        after_next = entry_next[i];
        after_left = entry_left[i];
      end
    end
  end

  assign head_after    = {head[ENTRIES-2:0], head[ENTRIES-1]};
  assign read_request  = head_busy;
  assign read_position = head_next;
  assign read_last     = (head_left == 5'd0);
  assign read_overrun  = read_flagged | read_lapped;
  assign read_done     = read_issue & read_last;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_command
    assign command_entry[i] = cmd_valid & (cmd_tag == TAG_WIDTH'(i));
  end

  // The head's tag is also kept in binary, so that a command from the pins
  // meets the head registers through one comparator.
  assign after_tag          = (head_tag == TAG_WIDTH'(ENTRIES - 1)) ? '0 : head_tag + 1'b1;
  assign command_at_head    = cmd_valid & (cmd_tag == head_tag);
  assign command_after_head = cmd_valid & (cmd_tag == after_tag);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      head_busy <= 1'b0;
    end else if (read_done) begin
      head_busy <= after_busy | command_after_head;
    end else begin
      head_busy <= head_busy | command_at_head;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_done) begin
      if (command_after_head) begin
        head_next <= cmd_start;
        head_left <= cmd_words;
      end else begin
        head_next <= after_next;
        head_left <= after_left;
      end
    end else if (command_at_head) begin
      head_next <= cmd_start;
      head_left <= cmd_words;
    end else if (read_issue) begin
      head_next <= head_next + 1'b1;
      head_left <= head_left - 5'd1;
    end
  end

  // ------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------

  // An entry is freed on the edge after its last read is issued, before
  // that word crosses the link. The head then moves to the next tag.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (command_entry[i]) begin
        entry_next[i] <= cmd_start;
        entry_left[i] <= cmd_words;
      end else if (read_issue && head[i]) begin
        entry_next[i] <= entry_next[i] + 1'b1;
        entry_left[i] <= entry_left[i] - 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      entry_busy    <= '0;
      entry_overrun <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (command_entry[i]) begin
          entry_busy[i]    <= 1'b1;
          entry_overrun[i] <= 1'b0;
        end else if (read_done && head[i]) begin
          entry_busy[i]    <= 1'b0;
          entry_overrun[i] <= 1'b0;
        end else if (entry_lapped[i]) begin
          entry_overrun[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      head     <= ENTRIES'(1);
      head_tag <= '0;
    end else if (read_done) begin
      head     <= head_after;
      head_tag <= after_tag;
    end
  end

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  always_comb begin
    entries_used = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entries_used = entries_used + 5'(entry_busy[i]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      overrun_segment <= 1'b0;
    end else begin
      overrun_segment <= read_done & read_overrun;
    end
  end

endmodule
