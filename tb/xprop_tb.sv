// ============================================================
// xprop_tb.sv : control outputs of a netlist known after reset
// ============================================================

`timescale 1ns / 1ps

module xprop_tb;

  // Clocks, resets, netlist instance and control outputs, written
  // for each netlist
  `include "xprop_setup.svh"

  int first_unknown [CONTROL_BITS];
  int unknown_count [CONTROL_BITS];
  int failures;

  // ------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------

  initial begin
    #(CORE_PERIOD * (RESET_CYCLES + CHECK_CYCLES + 20));
    $display("XPROP FAIL time-out");
    $fatal(1, "four-state run time-out");
  end

  // ------------------------------------------------------------
  // Reset, then every core cycle checked
  // ------------------------------------------------------------

  initial begin
    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
      first_unknown[bit_index] = -1;
    end
    reset_active = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clock);
    @(negedge core_clock);
    reset_active = 1'b0;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clock);
      for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          unknown_count[bit_index]++;
          if (first_unknown[bit_index] < 0) begin
            first_unknown[bit_index] = cycle;
          end
        end
      end
    end

    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
      if (unknown_count[bit_index] != 0) begin
        failures++;
        $display("XPROP UNKNOWN %s from cycle %0d, in %0d of %0d cycles",
                 CONTROL_NAMES[bit_index], first_unknown[bit_index], unknown_count[bit_index], CHECK_CYCLES);
      end
    end
    if (failures == 0) begin
      $display("XPROP PASS %0d control bits known for %0d cycles after reset", CONTROL_BITS, CHECK_CYCLES);
    end else begin
      $error("XPROP FAIL %0d of %0d control bits unknown", failures, CONTROL_BITS);
    end
    $finish;
  end

endmodule
