// ============================================================
// smw_desc_queue.sv : segment descriptors of one record port
// ============================================================

module smw_desc_queue
  import smw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            push,
  input  logic [47:0]           push_count,
  input  logic [BEAT_WIDTH-1:0] push_beat,
  input  logic [1:0][3:0]       push_pos,
  input  logic [1:0][4:0]       push_length,
  input  logic [1:0][6:0]       push_pretrig,

  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_channel,
  output logic [47:0]           head_count,
  output logic [BEAT_WIDTH-1:0] head_beat,
  output logic [3:0]            head_pos,
  output logic [4:0]            head_length,
  output logic [6:0]            head_pretrig,
  output logic [BEAT_WIDTH-2:0] head_first_word,
  output logic                  busy
);

  localparam int ENTRY_BITS  = $clog2(PENDING_ENTRIES);
  localparam int ORDER_DEPTH = 2 * PENDING_ENTRIES;
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);

  typedef struct packed {
    logic [47:0]           count;
    logic [BEAT_WIDTH-1:0] beat;
    logic [3:0]            pos;
    logic [4:0]            length;
    logic [6:0]            pretrig;
  } descriptor_t;

  logic                          unit_enable;
  logic                          unit_clk;
  descriptor_t                   entry [2][PENDING_ENTRIES];
  logic [1:0][ENTRY_BITS-1:0]    write_ptr;
  logic [1:0][ENTRY_BITS-1:0]    read_ptr;
  logic [1:0]                    order [ORDER_DEPTH];
  logic [ORDER_BITS-1:0]         order_write;
  logic [ORDER_BITS-1:0]         order_read;
  logic [ORDER_BITS:0]           order_count;
  logic                          first_served;
  logic                          order_empty;
  logic [1:0]                    order_head;
  logic                          channel;
  logic                          both;
  logic                          load;
  descriptor_t                   selected;
  descriptor_t                   candidate [2];
  logic [1:0][BEAT_WIDTH-2:0]    candidate_first;
  descriptor_t                   incoming [2];
  logic                          order_pop;

  function automatic logic [ENTRY_BITS-1:0] wrap_entry(logic [ENTRY_BITS-1:0] ptr);
    return (ptr == ENTRY_BITS'(PENDING_ENTRIES - 1)) ? '0 : ptr + 1'b1;
  endfunction

  function automatic logic [ORDER_BITS-1:0] wrap_order(logic [ORDER_BITS-1:0] ptr);
    return (ptr == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // Unit gate
  // The depths need not be powers of two, so every pointer wraps at
  // its depth and the order queue keeps a count for its empty flag.
  assign order_empty = (order_count == '0);
  assign busy        = head_valid | !order_empty;
  assign unit_enable = !rst_n | (|push) | busy;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ----------------------------------------------------------
  // Descriptor storage, one queue per channel
  // ----------------------------------------------------------

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      incoming[c].count   = push_count;
      incoming[c].beat    = push_beat;
      incoming[c].pos     = push_pos[c];
      incoming[c].length  = push_length[c];
      incoming[c].pretrig = push_pretrig[c];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < PENDING_ENTRIES; i++) begin
        if (push[c] & (write_ptr[c] == ENTRY_BITS'(i))) begin
          entry[c][i] <= incoming[c];
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Trigger order: one mask per cycle with an accepted trigger
  // ----------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (|push) begin
      order[order_write] <= push;
    end
  end

  // Channel 0 leaves first when both triggered in one cycle.
  assign order_head = order[order_read];
  assign both       = order_head[0] & order_head[1];
  assign channel    = both ? first_served : order_head[1];
  assign load       = !order_empty & (!head_valid | pop);
  assign order_pop  = load & !(both & !first_served);

  // Each channel's candidate gets its first word before the trigger
  // order picks the channel, which keeps the subtraction off the
  // order path.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate[c]       = entry[c][read_ptr[c]];
      candidate_first[c] = candidate[c].beat[BEAT_WIDTH-1:1] - (BEAT_WIDTH-1)'(candidate[c].pretrig);
    end
  end

  assign selected = channel ? candidate[1] : candidate[0];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      order_write  <= '0;
      order_read   <= '0;
      order_count  <= '0;
      first_served <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (push[c]) begin
          write_ptr[c] <= wrap_entry(write_ptr[c]);
        end
      end
      if (|push) begin
        order_write <= wrap_order(order_write);
      end
      order_count <= order_count + (ORDER_BITS+1)'(|push) - (ORDER_BITS+1)'(order_pop);
      if (load) begin
        read_ptr[channel] <= wrap_entry(read_ptr[channel]);
        if (both & !first_served) begin
          first_served <= 1'b1;
        end else begin
          first_served <= 1'b0;
          order_read   <= wrap_order(order_read);
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Head register
  // ----------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load) begin
      head_channel <= channel;
      head_count   <= selected.count;
      head_beat    <= selected.beat;
      head_pos     <= selected.pos;
      head_length  <= selected.length;
      head_pretrig <= selected.pretrig;
      // The record's first word is formed here, beside the entries, so
      // that the header path to the port buffer carries no subtraction.
      head_first_word <= candidate_first[channel];
    end
  end

endmodule
