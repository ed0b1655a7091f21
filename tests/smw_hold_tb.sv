// ============================================================
// smw_hold_tb.sv : stream hold checks around the testbench
// ============================================================

// The testbench runs as it is, and this wrapper compares each
// partition's band pins with the top's band inputs in every cycle:
// zero while the partition's acq_write is low, the inputs unchanged
// while it is high.
module smw_hold_tb;

  smw_tb bench ();

  int  closed [8];
  int  opened [8];
  int  faults;
  bit  started;

  // ------------------------------------------------------------
  // One band's pins
  // ------------------------------------------------------------

`define SMW_HOLD_CHECK(BAND)                                                              \
  always @(negedge bench.clk) begin                                                       \
    if (started) begin                                                                    \
      if ($isunknown({bench.dut.u_band``BAND.acq_write, bench.dut.u_band``BAND.band_valid, \
                      bench.dut.u_band``BAND.band_data})) begin                           \
        faults++;                                                                         \
        $error("hold: band %0d pins unknown at cycle %0d", BAND, bench.cycle);             \
      end else if (!bench.dut.u_band``BAND.acq_write) begin                               \
        closed[BAND]++;                                                                   \
        if (bench.dut.u_band``BAND.band_valid !== 1'b0 ||                                 \
            bench.dut.u_band``BAND.band_data !== '0) begin                                \
          faults++;                                                                       \
          $error("hold: band %0d stream moves while acq_write is low at cycle %0d",        \
                 BAND, bench.cycle);                                                      \
        end                                                                               \
      end else begin                                                                      \
        opened[BAND]++;                                                                   \
        if (bench.dut.u_band``BAND.band_valid !== bench.dut.band``BAND``_valid ||         \
            bench.dut.u_band``BAND.band_data !== bench.dut.band``BAND``_data) begin       \
          faults++;                                                                       \
          $error("hold: band %0d stream differs from its inputs at cycle %0d",             \
                 BAND, bench.cycle);                                                      \
        end                                                                               \
      end                                                                                 \
    end                                                                                   \
  end

  `SMW_HOLD_CHECK(0)
  `SMW_HOLD_CHECK(1)
  `SMW_HOLD_CHECK(2)
  `SMW_HOLD_CHECK(3)
  `SMW_HOLD_CHECK(4)
  `SMW_HOLD_CHECK(5)
  `SMW_HOLD_CHECK(6)
  `SMW_HOLD_CHECK(7)

  // ------------------------------------------------------------
  // Start
  // ------------------------------------------------------------

  // Checks begin once the first core reset has cleared the channel
  // states, and an unknown pin is a fault from then on.
  always @(negedge bench.clk) begin
    if (!started && bench.dut.core_rst_n === 1'b0 && bench.dut.acq_write === 8'h00) begin
      started = 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Result
  // ------------------------------------------------------------

  final begin
    int total;
    total = 0;
    for (int band = 0; band < 8; band++) begin
      $display("NOTE hold: band %0d closed %0d cycles, open %0d cycles", band, closed[band], opened[band]);
      total += closed[band];
    end
    if (!started || total == 0) begin
      $error("hold: no cycle checked");
      $display("HOLD FAIL no cycle checked");
    end else if (faults != 0) begin
      $display("HOLD FAIL %0d faults", faults);
    end else begin
      $display("HOLD PASS");
    end
  end

endmodule
