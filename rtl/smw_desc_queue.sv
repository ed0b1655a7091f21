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
  logic [ORDER_BITS:0]           order_write;
  logic [ORDER_BITS:0]           order_read;
  logic                          first_served;
  logic                          order_empty;
  logic [1:0]                    order_head;
  logic                          channel;
  logic                          both;
  logic                          load;
  descriptor_t                   selected;

  // Unit gate
  assign order_empty = (order_write == order_read);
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

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (push[c]) begin
        entry[c][write_ptr[c]].count   <= push_count;
        entry[c][write_ptr[c]].beat    <= push_beat;
        entry[c][write_ptr[c]].pos     <= push_pos[c];
        entry[c][write_ptr[c]].length  <= push_length[c];
        entry[c][write_ptr[c]].pretrig <= push_pretrig[c];
      end
    end
  end

  // ----------------------------------------------------------
  // Trigger order: one mask per cycle with an accepted trigger
  // ----------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (|push) begin
      order[order_write[ORDER_BITS-1:0]] <= push;
    end
  end

  // Channel 0 leaves first when both triggered in one cycle.
  assign order_head = order[order_read[ORDER_BITS-1:0]];
  assign both       = order_head[0] & order_head[1];
  assign channel    = both ? first_served : order_head[1];
  assign load       = !order_empty & (!head_valid | pop);
  assign selected   = channel ? entry[1][read_ptr[1]] : entry[0][read_ptr[0]];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      order_write  <= '0;
      order_read   <= '0;
      first_served <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (push[c]) begin
          write_ptr[c] <= write_ptr[c] + 1'b1;
        end
      end
      if (|push) begin
        order_write <= order_write + 1'b1;
      end
      if (load) begin
        read_ptr[channel] <= read_ptr[channel] + 1'b1;
        if (both & !first_served) begin
          first_served <= 1'b1;
        end else begin
          first_served <= 1'b0;
          order_read   <= order_read + 1'b1;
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
    end
  end

endmodule
