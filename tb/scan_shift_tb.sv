// ============================================================
// scan_shift_tb.sv : shift test of every scan chain in a netlist
// ============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;

  logic clock = 1'b0;

  // Chain table and netlist instance, written for each netlist
  `include "scan_shift_setup.svh"

  localparam int MIN_OVERLAP  = 64;
  localparam int CYCLES       = 2 * MAX_LENGTH + MIN_OVERLAP + 16;
  localparam int REPORT_LIMIT = 5;
  localparam int HELD_SAMPLES = 32;

  bit        stimulus [CHAINS][CYCLES];
  logic      response [CHAINS][CYCLES];
  logic      held     [CHAINS][MAX_LENGTH];
  bit        held_wrong [CHAINS][MAX_LENGTH];
  bit [31:0] state    [CHAINS];
  int        held_errors   [CHAINS];
  int        output_errors [CHAINS];
  int        unknown       [CHAINS];
  int        measured      [CHAINS];
  bit        measured_inverted [CHAINS];
  int        failures;

  // Task sample_held, which reads every listed flop
  `include "scan_shift_probes.svh"

  always #(PERIOD / 2) clock = ~clock;

  // ------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------

  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // ------------------------------------------------------------
  // Flops against the pattern while every chain is full
  // ------------------------------------------------------------

  // Several samples are taken, because two flops that trade places
  // hold the expected values in one cycle with a chance of one in four.
  task automatic check_held(int cycle);
    bit expected;
    sample_held();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        expected = stimulus[chain][cycle - position] ^ POLARITY[chain][position];
        if (held[chain][position] !== expected && !held_wrong[chain][position]) begin
          held_wrong[chain][position] = 1'b1;
          held_errors[chain]++;
          if (held_errors[chain] <= REPORT_LIMIT) begin
            $display("SCAN HELD chain %0d position %0d expected %b got %b",
                     chain, position, expected, held[chain][position]);
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------
  // Scan output against the pattern, and the delay that fits it
  // ------------------------------------------------------------

  function automatic bit delay_fits(int chain, int delay, bit inverted);
    for (int cycle = delay - 1; cycle < CYCLES; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay + 1] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_output(int chain);
    bit expected;
    for (int cycle = LENGTH[chain] - 1; cycle < CYCLES; cycle++) begin
      expected = stimulus[chain][cycle - LENGTH[chain] + 1] ^ POLARITY[chain][LENGTH[chain]];
      if ($isunknown(response[chain][cycle])) begin
        unknown[chain]++;
      end else if (response[chain][cycle] !== expected) begin
        output_errors[chain]++;
      end
    end

    measured[chain] = -1;
    for (int delay = 1; delay <= CYCLES - MIN_OVERLAP && measured[chain] < 0; delay++) begin
      for (int inverted = 0; inverted < 2 && measured[chain] < 0; inverted++) begin
        if (delay_fits(chain, delay, inverted[0])) begin
          measured[chain] = delay;
          measured_inverted[chain] = inverted[0];
        end
      end
    end
  endtask

  // ------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------

  initial begin
    #(PERIOD * (CYCLES + 20));
    $display("SCAN FAIL time-out after %0d cycles", CYCLES + 20);
    $fatal(1, "scan shift time-out");
  end

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
    end
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain][cycle] = next_bit(chain);
        scan_in[PORT[chain]]   = stimulus[chain][cycle];
      end
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[PORT[chain]];
      end
      if (cycle >= MAX_LENGTH - 1 && cycle < MAX_LENGTH - 1 + HELD_SAMPLES) begin
        check_held(cycle);
      end
      @(negedge clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_output(chain);
      if (held_errors[chain] != 0 || output_errors[chain] != 0 || unknown[chain] != 0
          || measured[chain] != LENGTH[chain]) begin
        failures++;
      end
      $display("SCAN CHAIN %0d port %0d listed %0d measured %0d %s held_errors %0d output_errors %0d unknown %0d",
               chain, PORT[chain], LENGTH[chain], measured[chain],
               measured[chain] < 0 ? "none" : (measured_inverted[chain] ? "inverted" : "true"),
               held_errors[chain], output_errors[chain], unknown[chain]);
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
