// ============================================================
// smw_reg_bridge.sv : register access from reg_clk to clk
// ============================================================

module smw_reg_bridge (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             request_valid,
  input  logic             request_write,
  input  logic [11:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             response_valid,
  output logic [31:0]      response_rdata,
  output logic             response_error,
  output logic             bridge_idle,

  output logic             top_valid,
  output logic             top_write,
  output logic [5:0]       top_index,
  output logic [31:0]      top_wdata,
  input  logic             top_ack,
  input  logic [31:0]      top_rdata,

  output logic [7:0]       cfg_open,
  output logic [7:0]       cfg_valid,
  output logic             cfg_write,
  output logic [3:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata
);

  // reg_clk rises with every second clk edge, so both directions are
  // ordinary one-cycle paths. The request and acknowledge sequence
  // bits make each access act once, and both resets clear them.

  typedef enum logic [1:0] {
    CORE_IDLE,
    TOP_WAIT,
    CFG_OPEN,
    CFG_WAIT
  } core_state_t;

  logic              register_enable;
  logic              register_clk;
  logic              core_enable;
  logic              core_clk;
  logic              request_seq;
  logic              pending;
  logic              write_q;
  logic [11:0]       addr_q;
  logic [31:0]       wdata_q;
  logic              seen_seq;
  logic              ack_seq;
  logic              abort;
  logic [31:0]       rdata_q;
  core_state_t       core_state;
  logic [2:0]        band;
  logic              new_request;
  logic [31:0]       cfg_read;

  // ----------------------------------------------------------
  // Register clock side
  // ----------------------------------------------------------

  assign register_enable = !reg_rst_n | request_valid | pending | response_valid | !rst_n;

  smw_clock_gate u_register_gate (
    .clk         (reg_clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // An access open at a core reset ends with an error response.
  always_ff @(posedge register_clk) begin
    if (!reg_rst_n) begin
      request_seq    <= 1'b0;
      pending        <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else if (!rst_n) begin
      request_seq    <= 1'b0;
      pending        <= 1'b0;
      response_valid <= pending | request_valid;
      response_error <= 1'b1;
    end else begin
      response_valid <= 1'b0;
      if (request_valid) begin
        request_seq <= !request_seq;
        pending     <= 1'b1;
      end else if (pending & (ack_seq == request_seq)) begin
        pending        <= 1'b0;
        response_valid <= 1'b1;
        response_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge register_clk) begin
    if (request_valid) begin
      write_q <= request_write;
      addr_q  <= request_addr;
      wdata_q <= request_wdata;
    end
    if (pending & (ack_seq == request_seq)) begin
      response_rdata <= rdata_q;
    end
  end

  assign bridge_idle = !pending & (core_state == CORE_IDLE) & rst_n & !request_valid & !response_valid;

  // ----------------------------------------------------------
  // Core clock side
  // ----------------------------------------------------------

  assign new_request = rst_n & reg_rst_n & (core_state == CORE_IDLE) & (request_seq != seen_seq);
  assign core_enable = !rst_n | !reg_rst_n | new_request | (core_state != CORE_IDLE);

  smw_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // A register reset clears the sequence bits but lets an open
  // partition access finish, so that its acknowledge is dropped and
  // the partition's clock stays on until it comes.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      seen_seq   <= 1'b0;
      ack_seq    <= 1'b0;
      abort      <= 1'b0;
      top_valid  <= 1'b0;
      cfg_open   <= '0;
      cfg_valid  <= '0;
    end else begin
      top_valid <= 1'b0;
      cfg_valid <= '0;
      if (!reg_rst_n) begin
        seen_seq <= 1'b0;
        ack_seq  <= 1'b0;
        abort    <= (core_state != CORE_IDLE);
      end
      case (core_state)
        CORE_IDLE: begin
          if (new_request) begin
            seen_seq <= request_seq;
            if (addr_q[11:8] == 4'h0) begin
              top_valid  <= 1'b1;
              core_state <= TOP_WAIT;
            end else if (addr_q[11:7] == 5'b00010) begin
              cfg_open[addr_q[6:4]] <= 1'b1;
              core_state            <= CFG_OPEN;
            end else begin
              ack_seq <= request_seq;
            end
          end
        end
        TOP_WAIT: begin
          if (top_ack) begin
            core_state <= CORE_IDLE;
            abort      <= 1'b0;
            if (reg_rst_n & !abort) begin
              ack_seq <= seen_seq;
            end
          end
        end
        CFG_OPEN: begin
          cfg_valid[band] <= 1'b1;
          core_state      <= CFG_WAIT;
        end
        default: begin
          if (cfg_ack[band]) begin
            cfg_open   <= '0;
            core_state <= CORE_IDLE;
            abort      <= 1'b0;
            if (reg_rst_n & !abort) begin
              ack_seq <= seen_seq;
            end
          end
        end
      endcase
    end
  end

  // Access fields
  always_ff @(posedge core_clk) begin
    if (new_request) begin
      band      <= addr_q[6:4];
      top_write <= write_q;
      top_index <= addr_q[7:2];
      top_wdata <= wdata_q;
      cfg_write <= write_q;
      cfg_addr  <= {2'b00, addr_q[3:2]};
      cfg_wdata <= wdata_q;
    end
  end

  always_comb begin
    cfg_read = '0;
    for (int b = 0; b < 8; b++) begin
      // The partition's registers are 16 bits wide, and it ties the
      // upper read bits low, so they are not taken from its pins.
      if (cfg_ack[b]) begin
        cfg_read = {16'd0, cfg_rdata[b][15:0]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (new_request) begin
      rdata_q <= '0;
    end else if ((core_state == TOP_WAIT) & top_ack) begin
      rdata_q <= top_rdata;
    end else if ((core_state == CFG_WAIT) & cfg_ack[band]) begin
      rdata_q <= cfg_read;
    end
  end

endmodule
