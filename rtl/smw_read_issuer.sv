// ============================================================
// smw_read_issuer.sv : trigger acceptance and read commands
// ============================================================

module smw_read_issuer
  import smw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [3:0]                 trigger_valid,
  input  logic [BEAT_WIDTH-1:0]      trigger_beat,
  input  logic [3:0]                 open,
  input  logic [3:0][4:0]            length,
  input  logic [3:0][6:0]            pretrig,

  output logic [3:0]                 accept,
  output logic [3:0]                 refuse,
  output logic [3:0][POS_WIDTH-1:0]  segment_end,

  output logic [7:0]                 cmd_valid,
  output logic [7:0][POS_WIDTH-1:0]  cmd_start,
  output logic [7:0][4:0]            cmd_words,
  output logic [7:0][TAG_WIDTH-1:0]  cmd_tag
);

  logic                      unit_enable;
  logic                      unit_clk;
  logic [3:0][POS_WIDTH-1:0] first_word;
  logic [3:0][TAG_WIDTH-1:0] next_tag;
  logic [7:0]                 issue_valid;
  logic [7:0][POS_WIDTH-1:0]  issue_start;
  logic [7:0][4:0]            issue_words;
  logic [7:0][TAG_WIDTH-1:0]  issue_tag;

  // Acceptance
  assign accept = trigger_valid & open;
  assign refuse = trigger_valid & ~open;

  // First word and end of each channel's segment
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first_word[c]  = trigger_beat[BEAT_WIDTH-1:1] - POS_WIDTH'(pretrig[c]);
      segment_end[c] = first_word[c] + POS_WIDTH'(length[c]) + 1'b1;
    end
  end

  // Unit gate
  assign unit_enable = !rst_n | (|trigger_valid) | (|issue_valid) | (|cmd_valid);

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Pending entry tags, round robin per channel
  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        next_tag[c] <= '0;
      end else if (accept[c]) begin
        if (next_tag[c] == TAG_WIDTH'(PENDING_ENTRIES - 1)) begin
          next_tag[c] <= '0;
        end else begin
          next_tag[c] <= next_tag[c] + 1'b1;
        end
      end
    end
  end

  // Command registers, one set per partition, in two stages. A trigger
  // taken in the first cycle of a run would otherwise reach the pending
  // tables before the partitions' run start loads the write position.
  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        issue_valid[b] <= 1'b0;
        cmd_valid[b]   <= 1'b0;
      end else begin
        issue_valid[b] <= accept[b/2];
        cmd_valid[b]   <= issue_valid[b];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (accept[b/2]) begin
        issue_start[b] <= first_word[b/2];
        issue_words[b] <= length[b/2];
        issue_tag[b]   <= next_tag[b/2];
      end
      if (issue_valid[b]) begin
        cmd_start[b] <= issue_start[b];
        cmd_words[b] <= issue_words[b];
        cmd_tag[b]   <= issue_tag[b];
      end
    end
  end

endmodule
