// ============================================================
// smw_axil_slave.sv : AXI4-Lite slave on the register clock
// ============================================================

module smw_axil_slave (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        ready_rst_n,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        bridge_idle
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_COLLECT,
    WRITE_WAIT,
    WRITE_RESPONSE,
    READ_ADDRESS,
    READ_WAIT,
    READ_RESPONSE
  } state_t;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  state_t state;
  logic   unit_enable;
  logic   unit_clk;
  logic   have_address;
  logic   have_data;
  logic   address_done;
  logic   data_done;
  logic   awready_q;
  logic   wready_q;
  logic   arready_q;
  logic   core_up;

  // Unit gate
  assign unit_enable = !reg_rst_n | (state != IDLE) | axi_awvalid | axi_wvalid | axi_arvalid | request_valid;

  smw_clock_gate u_gate (
    .clk         (reg_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ----------------------------------------------------------
  // Access sequence
  // ----------------------------------------------------------

  // Two reg_clk registers of the core reset mask the readies. One takes
  // the pin through a first stage on clk, so that the readies are low
  // before the first reg_clk edge after the core logic enters reset,
  // whichever clk edges reg_clk rises on. The other takes the core
  // synchronizer's output and keeps them low until the core logic has
  // left reset. Both keep the clk paths off the AXI outputs.
  always_ff @(posedge reg_clk) begin
    core_up <= core_rst_n;
  end

  // A ready is raised the cycle after its valid is seen, and only one
  // access is open at a time. A write seen in the same cycle as a read
  // goes first.
  assign axi_awready  = awready_q & core_up & ready_rst_n;
  assign axi_wready   = wready_q & core_up & ready_rst_n;
  assign axi_arready  = arready_q & core_up & ready_rst_n;
  assign address_done = have_address | (axi_awvalid & axi_awready);
  assign data_done    = have_data | (axi_wvalid & axi_wready);

  always_ff @(posedge unit_clk) begin
    if (!reg_rst_n) begin
      state         <= IDLE;
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      arready_q     <= 1'b0;
      axi_bvalid    <= 1'b0;
      axi_rvalid    <= 1'b0;
      have_address  <= 1'b0;
      have_data     <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (bridge_idle & (axi_awvalid | axi_wvalid)) begin
            awready_q <= axi_awvalid;
            wready_q  <= axi_wvalid;
            state     <= WRITE_COLLECT;
          end else if (bridge_idle & axi_arvalid) begin
            arready_q <= 1'b1;
            state     <= READ_ADDRESS;
          end
        end
        WRITE_COLLECT: begin
          awready_q    <= !address_done & axi_awvalid;
          wready_q     <= !data_done & axi_wvalid;
          have_address <= address_done;
          have_data    <= data_done;
          if (address_done & data_done) begin
            request_valid <= 1'b1;
            state         <= WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          have_address <= 1'b0;
          have_data    <= 1'b0;
          if (response_valid) begin
            axi_bvalid <= 1'b1;
            state      <= WRITE_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state      <= IDLE;
          end
        end
        READ_ADDRESS: begin
          if (axi_arvalid & axi_arready) begin
            arready_q     <= 1'b0;
            request_valid <= 1'b1;
            state         <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (response_valid) begin
            axi_rvalid <= 1'b1;
            state      <= READ_RESPONSE;
          end
        end
        default: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------
  // Address, data and response fields
  // ----------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (axi_awvalid & axi_awready) begin
      request_addr  <= axi_awaddr;
      request_write <= 1'b1;
    end else if (axi_arvalid & axi_arready) begin
      request_addr  <= axi_araddr;
      request_write <= 1'b0;
    end
    if (axi_wvalid & axi_wready) begin
      request_wdata <= axi_wdata;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!reg_rst_n) begin
      axi_bresp <= OKAY;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      if (response_valid & (state == WRITE_WAIT)) begin
        axi_bresp <= response_error ? SLVERR : OKAY;
      end
      if (response_valid & (state == READ_WAIT)) begin
        axi_rdata <= response_rdata;
        axi_rresp <= response_error ? SLVERR : OKAY;
      end
    end
  end

endmodule
