// ============================================================
// smw_port_buffer.sv : reorder slots and head of a record port
// ============================================================

module smw_port_buffer #(
  parameter int SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_a_expected,
  input  logic         write_a_valid,
  input  logic [7:0]   write_a_seq,
  input  logic [511:0] write_a_data,
  input  logic         write_a_last,
  input  logic         write_a_overrun,
  input  logic         write_a_gap,
  input  logic         write_a_channel,

  input  logic         write_b_expected,
  input  logic         write_b_valid,
  input  logic [7:0]   write_b_seq,
  input  logic [511:0] write_b_data,
  input  logic         write_b_last,
  input  logic         write_b_overrun,
  input  logic         write_b_gap,
  input  logic         write_b_channel,

  input  logic         header_write,
  input  logic [7:0]   header_seq,
  input  logic [159:0] header_data,
  output logic         header_free,
  output logic [7:0]   head_seq,

  input  logic         rec_ready,
  output logic         rec_valid,
  output logic [511:0] rec_data,
  output logic         rec_last,
  output logic         rec_header,
  output logic [1:0]   rec_status,

  output logic [1:0]   record_done,
  output logic [1:0]   record_overrun,
  output logic         busy
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic [511:0] data;
    logic         last;
    logic         overrun;
    logic         gap;
    logic         channel;
  } word_t;

  logic                 unit_enable;
  logic                 unit_clk;
  word_t                slot       [SLOTS];
  logic [SLOTS-1:0]     slot_valid;
  logic                 header_valid;
  logic [7:0]           header_seq_q;
  logic [159:0]         header_data_q;
  logic                 head_channel;
  logic                 sum_overrun;
  logic                 sum_gap;
  logic [SLOT_BITS-1:0] head_index;
  logic [SLOT_BITS-1:0] index_a;
  logic [SLOT_BITS-1:0] index_b;
  logic                 from_header;
  logic                 from_slot;
  logic                 from_a;
  logic                 from_b;
  logic [SLOTS-1:0]     load_a;
  logic [SLOTS-1:0]     load_b;
  logic                 advance;
  logic                 take;
  word_t                word_a;
  word_t                word_b;
  word_t                chosen;

  // ----------------------------------------------------------
  // Unit gate
  // ----------------------------------------------------------

  assign busy        = rec_valid | (|slot_valid) | header_valid | (|record_done);
  assign unit_enable = !rst_n | busy | write_a_expected | write_b_expected | header_write;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ----------------------------------------------------------
  // Next beat for the head
  // ----------------------------------------------------------

  assign word_a      = '{data: write_a_data, last: write_a_last, overrun: write_a_overrun, gap: write_a_gap, channel: write_a_channel};
  assign word_b      = '{data: write_b_data, last: write_b_last, overrun: write_b_overrun, gap: write_b_gap, channel: write_b_channel};
  assign head_index  = head_seq[SLOT_BITS-1:0];
  assign index_a     = write_a_seq[SLOT_BITS-1:0];
  assign index_b     = write_b_seq[SLOT_BITS-1:0];
  assign from_header = header_valid & (header_seq_q == head_seq);
  assign from_slot   = slot_valid[head_index];
  assign from_a      = write_a_valid & (write_a_seq == head_seq);
  assign from_b      = write_b_valid & (write_b_seq == head_seq);

  // The port's ready steers the head directly.
  assign advance = !rec_valid | rec_ready;
  assign take    = advance & (from_header | from_slot | from_a);
  assign chosen  = from_slot ? slot[head_index] : word_a;

  // Only the older segment's word can be the next beat as it arrives.
  // A word of the younger one follows all words of the older one, and
  // the older segment leaves its entry as its last word arrives.
  always_ff @(posedge unit_clk) begin
    if (rst_n) begin
      assert (!from_b);
    end
  end

  // ----------------------------------------------------------
  // Reorder slots
  // ----------------------------------------------------------

  // A word that goes straight to the head is not kept in its slot.
  always_ff @(posedge unit_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (write_a_valid & (index_a == SLOT_BITS'(s)) & !(take & from_a)) begin
        slot_valid[s] <= 1'b1;
      end else if (write_b_valid & (index_b == SLOT_BITS'(s))) begin
        slot_valid[s] <= 1'b1;
      end else if (take & from_slot & (head_index == SLOT_BITS'(s))) begin
        slot_valid[s] <= 1'b0;
      end
    end
  end

  // The data loads wherever a word may arrive, so that the late valid
  // only reaches the valid bits. Such a slot holds no word yet. Both
  // segments' next words lie in the window, so they never share a slot,
  // and the choice between them needs only the older one's index.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      load_a[s] = write_a_expected & (index_a == SLOT_BITS'(s));
      load_b[s] = write_b_expected & (index_b == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (load_a[s] | load_b[s]) begin
        slot[s] <= (index_a == SLOT_BITS'(s)) ? word_a : word_b;
      end
    end
  end

  // A word never lands on a slot that still holds one
  always_ff @(posedge unit_clk) begin
    if (rst_n) begin
      assert (!(write_a_valid & slot_valid[index_a]));
      assert (!(write_b_valid & slot_valid[index_b]));
    end
  end

  // ----------------------------------------------------------
  // Header register
  // ----------------------------------------------------------

  assign header_free = !header_valid;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (header_write) begin
      header_valid <= 1'b1;
    end else if (take & from_header) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (header_write) begin
      header_seq_q  <= header_seq;
      header_data_q <= header_data;
    end
  end

  // ----------------------------------------------------------
  // Head register and record status
  // ----------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      rec_last    <= 1'b0;
      rec_header  <= 1'b0;
      rec_status  <= '0;
      head_seq    <= '0;
      sum_overrun <= 1'b0;
      sum_gap     <= 1'b0;
    end else if (advance) begin
      rec_valid <= take;
      if (take) begin
        head_seq <= head_seq + 8'd1;
        if (from_header) begin
          rec_last    <= 1'b0;
          rec_header  <= 1'b1;
          rec_status  <= '0;
          sum_overrun <= 1'b0;
          sum_gap     <= 1'b0;
        end else if (chosen.last) begin
          rec_last    <= 1'b1;
          rec_header  <= 1'b0;
          rec_status  <= {sum_overrun | chosen.overrun, sum_gap | chosen.gap};
          sum_overrun <= 1'b0;
          sum_gap     <= 1'b0;
        end else begin
          rec_last    <= 1'b0;
          rec_header  <= 1'b0;
          rec_status  <= '0;
          sum_overrun <= sum_overrun | chosen.overrun;
          sum_gap     <= sum_gap | chosen.gap;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take) begin
      if (from_header) begin
        rec_data     <= {352'd0, header_data_q};
        head_channel <= header_data_q[0];
      end else begin
        rec_data     <= chosen.data;
        head_channel <= chosen.channel;
      end
    end
  end

  // ----------------------------------------------------------
  // Record events
  // ----------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        record_done[c]    <= 1'b0;
        record_overrun[c] <= 1'b0;
      end else begin
        record_done[c]    <= rec_valid & rec_ready & rec_last & (head_channel == 1'(c));
        record_overrun[c] <= rec_valid & rec_ready & rec_last & (head_channel == 1'(c)) & rec_status[1];
      end
    end
  end

endmodule
