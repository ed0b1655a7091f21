// ============================================================
// smw_root_gates.sv : root clock gates and acquisition control
// ============================================================

module smw_root_gates
  import smw_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_in_n,
  input  logic                       scan_en,

  input  logic [3:0]                 run,
  input  logic [3:0]                 accept,
  input  logic [3:0]                 refuse,
  input  logic [3:0][POS_WIDTH-1:0]  segment_end,
  input  logic [BEAT_WIDTH-1:0]      instant,
  input  logic [3:0]                 last_low,
  input  logic [3:0]                 last_high,
  input  logic [7:0]                 cfg_open,
  input  logic [1:0]                 port_busy,

  output logic                       core_rst_n,
  output logic [7:0]                 band_clk,
  output logic [1:0]                 port_clk,
  output logic [3:0][1:0]            state,
  output logic [3:0][4:0]            occupancy,
  output logic [3:0]                 open,
  output logic [7:0]                 acq_write,
  output logic [7:0]                 acq_start,
  output logic [7:0]                 stream_open
);

  localparam logic [1:0] IDLE        = 2'd0;
  localparam logic [1:0] RUN         = 2'd1;
  localparam logic [1:0] DRAIN_WRITE = 2'd2;
  localparam logic [1:0] DRAIN_READ  = 2'd3;

  // Words that the instant must pass a segment's end by before its
  // last word is surely in the ring: 16 for the largest coarse delay
  // and the rest for the partition's pipeline.
  localparam logic [POS_WIDTH-1:0] WRITE_MARGIN = POS_WIDTH'(24);

  logic                      reset_q;
  logic [3:0]                stretch;
  logic                      reset_active;
  logic                      unit_enable;
  logic                      unit_clk;
  logic [3:0][1:0]           state_next;
  logic [3:0]                writing;
  logic [3:0][POS_WIDTH-1:0] end_word;
  logic [3:0][POS_WIDTH-1:0] past_end;
  logic [3:0][POS_WIDTH-1:0] beyond;
  logic [3:0]                later;
  logic [3:0][5:0]           lead;
  logic [3:0]                retire;
  logic [3:0]                written;
  logic [7:0]                band_enable;
  logic [1:0]                port_enable;
  logic [1:0]                port_busy_q;

  // ----------------------------------------------------------
  // Core reset and its stretch
  // ----------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_q <= reset_in_n;
  end

  assign core_rst_n = reset_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stretch <= 4'd8;
    end else if (stretch != 4'd0) begin
      stretch <= stretch - 1'b1;
    end
  end

  // reset_active is registered on its own, away from the reset tree,
  // because it feeds the root gates' enables.
  always_ff @(posedge clk) begin
    reset_active <= !reset_in_n | !core_rst_n | (stretch > 4'd1);
  end

  // ----------------------------------------------------------
  // Channel states
  // ----------------------------------------------------------

  assign unit_enable = reset_active | (|run) | (|state);

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      past_end[c] = instant[BEAT_WIDTH-1:1] - end_word[c];
      written[c]  = !past_end[c][POS_WIDTH-1] & (past_end[c] >= WRITE_MARGIN);
      open[c]     = (state[c] == RUN) & (occupancy[c] < 5'(PENDING_ENTRIES));
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      state_next[c] = state[c];
      case (state[c])
        IDLE: begin
          if (run[c]) begin
            state_next[c] = RUN;
          end
        end
        RUN: begin
          if (!run[c]) begin
            state_next[c] = DRAIN_WRITE;
          end
        end
        DRAIN_WRITE: begin
          if (run[c]) begin
            state_next[c] = RUN;
          end else if (!writing[c]) begin
            state_next[c] = DRAIN_READ;
          end
        end
        default: begin
          if (occupancy[c] == 5'd0) begin
            state_next[c] = IDLE;
          end
        end
      endcase
    end
  end

  // stream_open holds the same value as acq_write, in registers of its
  // own: each one opens its band's stream at the top's pins, where the
  // layout places it, far from the partition that acq_write feeds. A
  // beat that arrives while acq_write is low is written as zeros, so
  // the stream is held only where no beat is taken from it.
  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!core_rst_n) begin
        state[c]             <= IDLE;
        acq_write[2*c]       <= 1'b0;
        acq_write[2*c+1]     <= 1'b0;
        acq_start[2*c]       <= 1'b0;
        acq_start[2*c+1]     <= 1'b0;
        stream_open[2*c]     <= 1'b0;
        stream_open[2*c+1]   <= 1'b0;
      end else begin
        state[c]             <= state_next[c];
        acq_write[2*c]       <= (state_next[c] == RUN) | (state_next[c] == DRAIN_WRITE);
        acq_write[2*c+1]     <= (state_next[c] == RUN) | (state_next[c] == DRAIN_WRITE);
        acq_start[2*c]       <= (state[c] == IDLE) & (state_next[c] == RUN);
        acq_start[2*c+1]     <= (state[c] == IDLE) & (state_next[c] == RUN);
        stream_open[2*c]     <= (state_next[c] == RUN) | (state_next[c] == DRAIN_WRITE);
        stream_open[2*c+1]   <= (state_next[c] == RUN) | (state_next[c] == DRAIN_WRITE);
      end
    end
  end

  // ----------------------------------------------------------
  // Segments still being written, and occupancy
  // ----------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!core_rst_n) begin
        writing[c] <= 1'b0;
      end else if (accept[c]) begin
        writing[c] <= 1'b1;
      end else if (written[c]) begin
        writing[c] <= 1'b0;
      end
    end
  end

  // The drain waits for the latest end of the accepted segments, which
  // is not always the end of the segment accepted last: a CH_CONFIG
  // write during a run can give a later segment an earlier end.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beyond[c] = segment_end[c] - end_word[c];
      later[c]  = !writing[c] | !beyond[c][POS_WIDTH-1];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (accept[c] & later[c]) begin
        end_word[c] <= segment_end[c];
      end
    end
  end

  // A record leaves the occupancy once the last words of both bands
  // have crossed their links. lead counts the band whose last words
  // are ahead (positive: the low band), so a last word of the band
  // behind completes the oldest record still open.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      retire[c] = (last_low[c] & last_high[c])
                | (last_low[c] & lead[c][5])
                | (last_high[c] & !lead[c][5] & (lead[c] != '0));
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!core_rst_n) begin
        lead[c] <= '0;
      end else begin
        lead[c] <= lead[c] + 6'(last_low[c]) - 6'(last_high[c]);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!core_rst_n) begin
        occupancy[c] <= '0;
      end else if (accept[c] & !retire[c]) begin
        occupancy[c] <= occupancy[c] + 1'b1;
      end else if (retire[c] & !accept[c]) begin
        occupancy[c] <= occupancy[c] - 1'b1;
      end
    end
  end

  // ----------------------------------------------------------
  // Root gates
  // ----------------------------------------------------------

  // The record ports' busy flags come from units up to 300 um away, so
  // they reach the port gates through a register. A unit turns busy
  // only on a clock edge that a direct term (reset, an accepted or
  // refused trigger, or occupancy) has let through, so the register
  // only keeps a port's clock running one cycle longer.
  always_ff @(posedge clk) begin
    port_busy_q <= port_busy;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      band_enable[b] = reset_active | (state[b/2] != IDLE) | cfg_open[b] | (occupancy[b/2] != 5'd0);
    end
    for (int p = 0; p < 2; p++) begin
      port_enable[p] = reset_active | port_busy_q[p] | (|accept[2*p +: 2]) | (|refuse[2*p +: 2]) | (occupancy[2*p] != 5'd0) | (occupancy[2*p+1] != 5'd0);
    end
  end

  smw_clock_gate u_band0_gate (.clk(clk), .enable(band_enable[0]), .test_enable(scan_en), .gated_clk(band_clk[0]));
  smw_clock_gate u_band1_gate (.clk(clk), .enable(band_enable[1]), .test_enable(scan_en), .gated_clk(band_clk[1]));
  smw_clock_gate u_band2_gate (.clk(clk), .enable(band_enable[2]), .test_enable(scan_en), .gated_clk(band_clk[2]));
  smw_clock_gate u_band3_gate (.clk(clk), .enable(band_enable[3]), .test_enable(scan_en), .gated_clk(band_clk[3]));
  smw_clock_gate u_band4_gate (.clk(clk), .enable(band_enable[4]), .test_enable(scan_en), .gated_clk(band_clk[4]));
  smw_clock_gate u_band5_gate (.clk(clk), .enable(band_enable[5]), .test_enable(scan_en), .gated_clk(band_clk[5]));
  smw_clock_gate u_band6_gate (.clk(clk), .enable(band_enable[6]), .test_enable(scan_en), .gated_clk(band_clk[6]));
  smw_clock_gate u_band7_gate (.clk(clk), .enable(band_enable[7]), .test_enable(scan_en), .gated_clk(band_clk[7]));

  smw_clock_gate u_port0_gate (.clk(clk), .enable(port_enable[0]), .test_enable(scan_en), .gated_clk(port_clk[0]));
  smw_clock_gate u_port1_gate (.clk(clk), .enable(port_enable[1]), .test_enable(scan_en), .gated_clk(port_clk[1]));

endmodule
