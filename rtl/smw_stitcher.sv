// ============================================================
// smw_stitcher.sv : record sequencing and link ready control
// ============================================================

module smw_stitcher
  import smw_pkg::*;
#(
  parameter int PORT  = 0,
  parameter int SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  desc_valid,
  input  logic                  desc_channel,
  input  logic [47:0]           desc_count,
  input  logic [BEAT_WIDTH-1:0] desc_beat,
  input  logic [3:0]            desc_pos,
  input  logic [4:0]            desc_length,
  input  logic [6:0]            desc_pretrig,
  input  logic [BEAT_WIDTH-2:0] desc_first_word,
  output logic                  desc_pop,
  input  logic [1:0]            refuse,

  input  logic [3:0]            word_valid,
  input  logic [3:0][511:0]     word_data,
  input  logic [3:0]            word_overrun,
  input  logic [3:0]            word_gap,
  output logic [3:0]            link_ready,

  input  logic [7:0]            head_seq,
  input  logic                  header_free,
  output logic                  header_write,
  output logic [7:0]            header_seq,
  output logic [159:0]          header_data,

  output logic                  write_a_expected,
  output logic                  write_a_valid,
  output logic [7:0]            write_a_seq,
  output logic [511:0]          write_a_data,
  output logic                  write_a_last,
  output logic                  write_a_overrun,
  output logic                  write_a_gap,
  output logic                  write_a_channel,

  output logic                  write_b_expected,
  output logic                  write_b_valid,
  output logic [7:0]            write_b_seq,
  output logic [511:0]          write_b_data,
  output logic                  write_b_last,
  output logic                  write_b_overrun,
  output logic                  write_b_gap,
  output logic                  write_b_channel,

  output logic                  busy
);

  // A segment is one band's words of one record. Entry 0 holds the
  // segment whose turn it is and entry 1 the next one, whose link is
  // raised ahead of its turn. Every word has a sequence number on the
  // port, and the port buffer places it by that number.
  typedef struct packed {
    logic       valid;
    logic       channel;
    logic       high;
    logic [7:0] seq;
    logic [5:0] left;
  } segment_t;

  logic          unit_enable;
  logic          unit_clk;
  segment_t      segment      [2];
  segment_t      updated      [2];
  segment_t      fill;
  logic [1:0]    link         [2];
  logic [1:0]    arrive;
  logic [1:0]    finish;
  logic [1:0]    stay;
  logic [1:0]    grant;
  logic [1:0]    in_flight    [2];
  logic [7:0]    ahead        [2];
  logic [8:0]    distance     [2];
  logic [3:0]    ready_next;
  logic [3:0]    ready_seen;
  logic          pending_valid;
  logic          pending_channel;
  logic [7:0]    pending_seq;
  logic [5:0]    pending_words;
  logic [7:0]    alloc_seq;
  logic [7:0]    record_seq   [2];
  logic [1:0]    dropped;
  logic [5:0]    desc_words;
  logic          need_fill;
  logic [1:0]    fill_link;
  logic          link_busy;
  logic [3:0]    owned;
  logic          take_fill;
  logic          open_record;

  // ----------------------------------------------------------
  // Unit gate
  // ----------------------------------------------------------

  assign busy        = segment[0].valid | segment[1].valid | pending_valid | (|link_ready) | (|ready_seen) | desc_valid;
  assign unit_enable = !rst_n | busy | (|refuse);

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ----------------------------------------------------------
  // Arrivals and ready
  // ----------------------------------------------------------

  // A link's ready stays high only while the words it still owes for
  // its segment outnumber the cycles of ready not yet seen at the link
  // register, and while the word that could cross has a free slot.
  always_comb begin
    ready_next = '0;
    for (int e = 0; e < 2; e++) begin
      link[e]      = {segment[e].channel, segment[e].high};
      arrive[e]    = segment[e].valid & word_valid[link[e]];
      finish[e]    = arrive[e] & (segment[e].left == 6'd1);
      stay[e]      = segment[e].valid & !finish[e];
      in_flight[e] = 2'(arrive[e]) + 2'(link_ready[link[e]]);
      ahead[e]     = segment[e].seq - head_seq;
      distance[e]  = {1'b0, ahead[e]} + 9'(in_flight[e]);
      grant[e]     = segment[e].valid & (segment[e].left > 6'(in_flight[e])) & (distance[e] < 9'(SLOTS));
      if (grant[e]) begin
        ready_next[link[e]] = 1'b1;
      end
      updated[e]       = segment[e];
      updated[e].seq   = segment[e].seq + 8'(arrive[e]);
      updated[e].left  = segment[e].left - 6'(arrive[e]);
      updated[e].valid = stay[e];
    end
  end

  // ready_seen marks the link registers that loaded in the cycle
  // before, so only they can hold a word now.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      link_ready <= '0;
      ready_seen <= '0;
    end else begin
      link_ready <= ready_next;
      ready_seen <= link_ready;
    end
  end

  // Every word that arrives belongs to an entry
  always_comb begin
    owned = '0;
    for (int e = 0; e < 2; e++) begin
      if (segment[e].valid) begin
        owned[link[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst_n) begin
      assert ((word_valid & ~owned) == 4'd0);
    end
  end

  // ----------------------------------------------------------
  // Words toward the port buffer
  // ----------------------------------------------------------

  assign write_a_expected = segment[0].valid & ready_seen[link[0]];
  assign write_a_valid    = arrive[0];
  assign write_a_seq      = segment[0].seq;
  assign write_a_data     = word_data[link[0]];
  assign write_a_last     = segment[0].high & (segment[0].left == 6'd1);
  assign write_a_overrun  = word_overrun[link[0]];
  assign write_a_gap      = word_gap[link[0]];
  assign write_a_channel  = segment[0].channel;

  assign write_b_expected = segment[1].valid & ready_seen[link[1]];
  assign write_b_valid    = arrive[1];
  assign write_b_seq      = segment[1].seq;
  assign write_b_data     = word_data[link[1]];
  assign write_b_last     = segment[1].high & (segment[1].left == 6'd1);
  assign write_b_overrun  = word_overrun[link[1]];
  assign write_b_gap      = word_gap[link[1]];
  assign write_b_channel  = segment[1].channel;

  // ----------------------------------------------------------
  // Next segment: the open record's high band, else a new record
  // ----------------------------------------------------------

  // A short segment can finish ahead of the one before it. The next
  // segment then waits while its link still serves that older one, so
  // that no two entries ever share a link.
  assign desc_words  = 6'(desc_length) + 6'd1;
  assign fill_link   = pending_valid ? {pending_channel, 1'b1} : {desc_channel, 1'b0};
  assign link_busy   = (stay[0] & (link[0] == fill_link)) | (stay[1] & (link[1] == fill_link));
  assign need_fill   = !(stay[0] & stay[1]) & !link_busy;
  assign open_record = need_fill & !pending_valid & desc_valid & header_free;
  assign take_fill   = need_fill & (pending_valid | (desc_valid & header_free));
  assign desc_pop    = open_record;

  always_comb begin
    fill.valid = 1'b1;
    if (pending_valid) begin
      fill.channel = pending_channel;
      fill.high    = 1'b1;
      fill.seq     = pending_seq;
      fill.left    = pending_words;
    end else begin
      fill.channel = desc_channel;
      fill.high    = 1'b0;
      fill.seq     = alloc_seq + 8'd1;
      fill.left    = desc_words;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      segment[0].valid <= 1'b0;
      segment[1].valid <= 1'b0;
    end else begin
      if (stay[0]) begin
        segment[0] <= updated[0];
      end else if (stay[1]) begin
        segment[0] <= updated[1];
      end else begin
        segment[0]       <= fill;
        segment[0].valid <= take_fill;
      end
      if (stay[0] & stay[1]) begin
        segment[1] <= updated[1];
      end else if (stay[0] | stay[1]) begin
        segment[1]       <= fill;
        segment[1].valid <= take_fill;
      end else begin
        segment[1].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      alloc_seq     <= '0;
    end else if (open_record) begin
      pending_valid <= 1'b1;
      alloc_seq     <= alloc_seq + 8'd1 + {desc_words, 1'b0};
    end else if (take_fill) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (open_record) begin
      pending_channel <= desc_channel;
      pending_seq     <= alloc_seq + 8'd1 + 8'(desc_words);
      pending_words   <= desc_words;
    end
  end

  // ----------------------------------------------------------
  // Header
  // ----------------------------------------------------------

  // A refusal in the cycle of a header belongs to the next header.
  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        record_seq[c] <= '0;
        dropped[c]    <= 1'b0;
      end else begin
        if (open_record & (desc_channel == 1'(c))) begin
          record_seq[c] <= record_seq[c] + 1'b1;
          dropped[c]    <= refuse[c];
        end else if (refuse[c]) begin
          dropped[c] <= 1'b1;
        end
      end
    end
  end

  assign header_write = open_record;
  assign header_seq   = alloc_seq;

  always_comb begin
    header_data          = '0;
    header_data[1:0]     = {1'(PORT), desc_channel};
    header_data[15:8]    = record_seq[desc_channel];
    header_data[63:16]   = desc_count;
    header_data[67:64]   = desc_pos;
    header_data[72:68]   = {desc_beat[0], desc_pos};
    header_data[84:80]   = desc_length;
    header_data[94:88]   = desc_pretrig;
    header_data[96]      = dropped[desc_channel];
    header_data[138:128] = desc_beat;
    header_data[153:144] = desc_first_word;
  end

endmodule
