// ============================================================
// smw_band_regs.sv : partition configuration and status registers
// ============================================================

module smw_band_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic [4:0]  entries_used,
  input  logic        overrun_segment,
  input  logic        gap_sent,

  output logic [8:0]  delay
);

  localparam logic [3:0] DELAY_INDEX    = 4'd0;
  localparam logic [3:0] STATUS_INDEX   = 4'd1;
  localparam logic [3:0] OVERRUNS_INDEX = 4'd2;
  localparam logic [3:0] GAPS_INDEX     = 4'd3;

  logic        gated_clk;
  logic        unit_enable;

  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_index;
  logic [8:0]  access_data;

  logic [15:0] overrun_count;
  logic [15:0] gap_count;
  logic [15:0] read_value;
  logic [15:0] read_data;
  logic        read_overruns;
  logic        read_gaps;

  // ------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------

  assign unit_enable = cfg_valid | access_valid | cfg_ack
                     | overrun_segment | gap_sent | ~reset_n;

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------
  // Access pin registers
  // ------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_index <= cfg_addr;
      access_data  <= cfg_wdata[8:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  // ------------------------------------------------------------
  // Delay register
  // ------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      delay <= 9'd0;
    end else if (access_valid && access_write && access_index == DELAY_INDEX) begin
      delay <= access_data;
    end
  end

  // ------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------

  // A read clears its counter, and an event in the same cycle counts
  // towards the next read. The counters stop at their largest value.
  assign read_overruns = access_valid & ~access_write & (access_index == OVERRUNS_INDEX);
  assign read_gaps     = access_valid & ~access_write & (access_index == GAPS_INDEX);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      overrun_count <= 16'd0;
    end else if (read_overruns) begin
      overrun_count <= {15'd0, overrun_segment};
    end else if (overrun_segment && overrun_count != 16'hFFFF) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      gap_count <= 16'd0;
    end else if (read_gaps) begin
      gap_count <= {15'd0, gap_sent};
    end else if (gap_sent && gap_count != 16'hFFFF) begin
      gap_count <= gap_count + 16'd1;
    end
  end

  // ------------------------------------------------------------
  // Read data and acknowledge
  // ------------------------------------------------------------

  always_comb begin
    case (access_index)
      DELAY_INDEX:    read_value = {7'd0, delay};
      STATUS_INDEX:   read_value = {11'd0, entries_used};
      OVERRUNS_INDEX: read_value = overrun_count;
      GAPS_INDEX:     read_value = gap_count;
      default:        read_value = 16'd0;
    endcase
  end

  // Every field lies in bits 15:0, so only those are registers.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read_data <= 16'd0;
    end else if (access_valid) begin
      read_data <= access_write ? 16'd0 : read_value;
    end
  end

  assign cfg_rdata = {16'd0, read_data};

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= access_valid;
    end
  end

endmodule
