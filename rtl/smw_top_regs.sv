// ============================================================
// smw_top_regs.sv : control, channel and interrupt registers
// ============================================================

module smw_top_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reg_clk,
  input  logic            reg_rst_n,
  input  logic            scan_en,

  input  logic            access_valid,
  input  logic            access_write,
  input  logic [5:0]      access_index,
  input  logic [31:0]     access_wdata,
  output logic            access_ack,
  output logic [31:0]     access_rdata,

  input  logic [3:0][1:0] state,
  input  logic [3:0][4:0] occupancy,
  input  logic [3:0]      record_done,
  input  logic [3:0]      record_overrun,
  input  logic [3:0]      refuse,

  output logic [3:0]      run,
  output logic [3:0][4:0] length,
  output logic [3:0][6:0] pretrig,
  output logic            irq
);

  // ----------------------------------------------------------
  // Register indexes (byte address / 4)
  // ----------------------------------------------------------

  localparam logic [5:0]  ID_INDEX         = 6'h00;
  localparam logic [5:0]  CONTROL_INDEX    = 6'h01;
  localparam logic [5:0]  STATE_INDEX      = 6'h02;
  localparam logic [5:0]  IRQ_STATUS_INDEX = 6'h03;
  localparam logic [5:0]  IRQ_ENABLE_INDEX = 6'h04;
  localparam logic [31:0] ID_VALUE         = 32'h534D_5701;

  logic             unit_enable;
  logic             unit_clk;
  logic [11:0]      irq_status;
  logic [11:0]      irq_enable;
  logic [11:0]      irq_set;
  logic [3:0][15:0] records;
  logic [3:0][15:0] dropped;
  logic             channel_access;
  logic [1:0]       channel;
  logic [1:0]       field;
  logic             write;
  logic [31:0]      read_value;

  // Unit gate
  assign unit_enable = !rst_n | access_valid | access_ack | (|record_done) | (|refuse);

  smw_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  assign write          = access_valid & access_write;
  assign channel_access = (access_index >= 6'd8) & (access_index < 6'd24);
  assign channel        = 2'(access_index[3:2] - 2'd2);
  assign field          = access_index[1:0];

  // ----------------------------------------------------------
  // Control and channel configuration
  // ----------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      run <= '0;
      for (int c = 0; c < 4; c++) begin
        length[c]  <= 5'd31;
        pretrig[c] <= 7'd0;
      end
    end else if (write) begin
      if (access_index == CONTROL_INDEX) begin
        run <= access_wdata[3:0];
      end
      if (channel_access & (field == 2'd0)) begin
        length[channel]  <= access_wdata[4:0];
        pretrig[channel] <= access_wdata[14:8];
      end
    end
  end

  // ----------------------------------------------------------
  // Counters and interrupt status
  // ----------------------------------------------------------

  assign irq_set = {refuse, record_overrun, record_done};

  // An event in the cycle of a clearing write stays set.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write & (access_index == IRQ_STATUS_INDEX)) begin
        irq_status <= (irq_status & ~access_wdata[11:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write & (access_index == IRQ_ENABLE_INDEX)) begin
        irq_enable <= access_wdata[11:0];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        records[c] <= '0;
        dropped[c] <= '0;
      end else begin
        if (record_done[c]) begin
          records[c] <= records[c] + 1'b1;
        end
        if (refuse[c]) begin
          dropped[c] <= dropped[c] + 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Read data
  // ----------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (channel_access) begin
      case (field)
        2'd0: begin
          read_value[4:0]  = length[channel];
          read_value[14:8] = pretrig[channel];
        end
        2'd1: begin
          read_value[15:0] = records[channel];
        end
        2'd2: begin
          read_value[15:0] = dropped[channel];
        end
        default: begin
          read_value[4:0] = occupancy[channel];
        end
      endcase
    end else begin
      case (access_index)
        ID_INDEX: begin
          read_value = ID_VALUE;
        end
        CONTROL_INDEX: begin
          read_value[3:0] = run;
        end
        STATE_INDEX: begin
          read_value[7:0] = state;
        end
        IRQ_STATUS_INDEX: begin
          read_value[11:0] = irq_status;
        end
        IRQ_ENABLE_INDEX: begin
          read_value[11:0] = irq_enable;
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      access_ack   <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_ack <= access_valid;
      if (access_valid & !access_write) begin
        access_rdata <= read_value;
      end
    end
  end

  // ----------------------------------------------------------
  // Interrupt on the register clock
  // ----------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
