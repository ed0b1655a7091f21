// ============================================================
// smw_tb.sv : self-checking testbench of the record writer
// ============================================================

module smw_tb;

  import smw_pkg::*;

  // ------------------------------------------------------------
  // Bench constants
  // ------------------------------------------------------------

  localparam int PORTS         = 2;
  localparam int CHANNELS      = 4;
  localparam int BANDS         = 8;
  localparam int HISTORY       = 4096;
  localparam int SCAN_WIDTH    = TOP_SCAN_CHAINS + 8 * BAND_SCAN_CHAINS;
  localparam int LATENCY_LIMIT = 11;
  localparam int ERROR_PRINTS  = 40;
  localparam int ERROR_ABORT   = 200;

  // The instant at which a run starts is known only to lie between the
  // CONTROL write and its response, so words whose beats arrive within this
  // many cycles of that window may hold either data or zeros.
  localparam int RUN_MARGIN      = 8;

  // A first word counts as in the ring for the latency limit when its last
  // beat arrived at least this many cycles before the trigger.
  localparam int WRITE_MARGIN    = 12;

  // The overrun expectation assumes that fewer than 24 words of one band
  // sit between its ring and the record port, well above the planned
  // capture register, prefetch buffer, link register and port buffer.
  localparam int BUFFER_BOUND    = 24;
  localparam int OVERWRITE_SLACK = 10;

  // Headers already formed when a trigger is refused may leave without the
  // DROPPED flag, so the flag must appear within this many headers.
  localparam int DROPPED_LAG     = 4;

  // Record beats may still leave for this many cycles after rst_n falls,
  // before the synchronized reset reaches the port registers.
  localparam int RESET_GRACE     = 6;

  localparam int CLASS_DATA   = 0;
  localparam int CLASS_UNSURE = 1;
  localparam int CLASS_GAP    = 2;
  localparam int CLASS_FUTURE = 3;

  localparam int MODE_OFF    = 0;
  localparam int MODE_RUN    = 1;
  localparam int MODE_UNSURE = 2;

  localparam int EXPECT_AUTO   = 0;
  localparam int EXPECT_ACCEPT = 1;
  localparam int EXPECT_REFUSE = 2;

  localparam int DECIDE_ACCEPT = 0;
  localparam int DECIDE_MAYBE  = 1;

  localparam int AXI_WRITE          = 0;
  localparam int AXI_READ           = 1;
  localparam int AXI_PAIR           = 2;
  localparam int AXI_WRITE_W_FIRST  = 3;
  localparam int AXI_WRITE_AW_FIRST = 4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATE      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [31:0] ID_VALUE        = 32'h534D_5701;

  function automatic logic [11:0] addr_config(int channel);
    return 12'(12'h020 + 16 * channel);
  endfunction

  function automatic logic [11:0] addr_records(int channel);
    return 12'(12'h024 + 16 * channel);
  endfunction

  function automatic logic [11:0] addr_dropped(int channel);
    return 12'(12'h028 + 16 * channel);
  endfunction

  function automatic logic [11:0] addr_occupancy(int channel);
    return 12'(12'h02C + 16 * channel);
  endfunction

  function automatic logic [11:0] addr_band(int band, int index);
    return 12'(12'h100 + 16 * band + 4 * index);
  endfunction

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------

  logic                  clk       = 1'b0;
  logic                  reg_clk   = 1'b0;
  logic                  rst_n     = 1'b0;
  logic                  reg_rst_n = 1'b0;
  logic [7:0]            band_valid;
  logic [255:0]          band_data [BANDS];
  logic [3:0]            trig_valid;
  logic [15:0]           trig_pos;
  logic                  ts_load;
  logic [47:0]           ts_value;
  logic                  rec_valid  [PORTS];
  logic                  rec_ready  [PORTS];
  logic [511:0]          rec_data   [PORTS];
  logic                  rec_last   [PORTS];
  logic                  rec_header [PORTS];
  logic [1:0]            rec_status [PORTS];
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [11:0]           axi_awaddr;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [31:0]           axi_wdata;
  logic [3:0]            axi_wstrb;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [11:0]           axi_araddr;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  irq;
  logic                  scan_en   = 1'b0;
  logic                  test_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in   = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  smw_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .band0_valid  (band_valid[0]),
    .band0_data   (band_data[0]),
    .band1_valid  (band_valid[1]),
    .band1_data   (band_data[1]),
    .band2_valid  (band_valid[2]),
    .band2_data   (band_data[2]),
    .band3_valid  (band_valid[3]),
    .band3_data   (band_data[3]),
    .band4_valid  (band_valid[4]),
    .band4_data   (band_data[4]),
    .band5_valid  (band_valid[5]),
    .band5_data   (band_data[5]),
    .band6_valid  (band_valid[6]),
    .band6_data   (band_data[6]),
    .band7_valid  (band_valid[7]),
    .band7_data   (band_data[7]),
    .trig_valid   (trig_valid),
    .trig_pos     (trig_pos),
    .ts_load      (ts_load),
    .ts_value     (ts_value),
    .rec0_valid   (rec_valid[0]),
    .rec0_ready   (rec_ready[0]),
    .rec0_data    (rec_data[0]),
    .rec0_last    (rec_last[0]),
    .rec0_header  (rec_header[0]),
    .rec0_status  (rec_status[0]),
    .rec1_valid   (rec_valid[1]),
    .rec1_ready   (rec_ready[1]),
    .rec1_data    (rec_data[1]),
    .rec1_last    (rec_last[1]),
    .rec1_header  (rec_header[1]),
    .rec1_status  (rec_status[1]),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  real period_ns = 1.0;

  // Both clocks change in one step, so reg_clk rises exactly with every
  // second rising edge of clk.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0 * 1ns);
      clk     = 1'b0;
    end
  end

  // Cycle t is the interval after the t-th rising edge of clk that follows
  // the release of rst_n. The bench drives and samples at falling edges.
  int cycle    = 0;
  bit counting = 1'b0;

  always @(posedge clk) begin
    if (counting) cycle <= cycle + 1;
  end

  // ------------------------------------------------------------
  // Run control, errors and random numbers
  // ------------------------------------------------------------

  string       test_name = "";
  int unsigned seed      = 1;
  int unsigned rng_state = 1;
  int          errors    = 0;
  int          watchdog  = 1000;

  function automatic int unsigned random_next();
    rng_state = rng_state * 32'd1664525 + 32'd1013904223;
    return rng_state >> 7;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_PRINTS) $display("ERROR further errors are counted only");
    if (errors >= ERROR_ABORT) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  always @(negedge clk) begin
    if (counting && cycle > watchdog) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  // ------------------------------------------------------------
  // Bench model of the block
  // ------------------------------------------------------------

  typedef struct {
    int          id;
    int          channel;
    int          cycle;
    int          pos;
    int          length;
    int          pretrig;
    int          decision;
    int          run_low;
    int          run_high;
    bit          run_prior_unsure;
    int          delay_low;
    int          delay_high;
    bit          ts_known;
    logic [47:0] ts;
    int          round;
    bit          uncontended;
  } trigger_t;

  trigger_t port_queue [PORTS][$];

  int  ch_mode          [CHANNELS];
  bit  run_bits         [CHANNELS];
  int  run_low          [CHANNELS];
  int  run_high         [CHANNELS];
  bit  run_prior_unsure [CHANNELS];
  int  start_low        [CHANNELS];
  int  cfg_length       [CHANNELS];
  int  write_stop       [CHANNELS];
  int  cfg_pretrig      [CHANNELS];
  int  band_delay       [BANDS];

  int  accepted_count   [CHANNELS];
  int  completed_count  [CHANNELS];
  int  refused_count    [CHANNELS];
  int  seq_next         [CHANNELS];
  int  refusal_pending  [CHANNELS];
  int  refusal_headers  [CHANNELS];
  int  dropped_seen     [CHANNELS];
  bit  irq_done         [CHANNELS];
  bit  irq_overrun      [CHANNELS];
  bit  irq_refused      [CHANNELS];
  int  gap_min          [BANDS];
  int  gap_max          [BANDS];
  int  overrun_min      [BANDS];
  int  overrun_max      [BANDS];
  int  irq_enable_bits  = 0;

  bit  k_known        = 1'b0;
  int  k_value        = 0;
  int  epoch_release  = 0;
  int  trigger_ids    = 0;

  bit          ts_known       = 1'b0;
  int          ts_base_cycle  = 0;
  logic [47:0] ts_base_value  = '0;
  bit          ts_prev_known  = 1'b0;
  int          ts_prev_cycle  = 0;
  logic [47:0] ts_prev_value  = '0;

  // figures
  int  latency_max       = -1;
  int  latency_records   = 0;
  int  overrun_records   = 0;
  int  round9_header     [PORTS];
  int  round48_last      [PORTS];
  bit  require_streaming = 1'b0;
  int  records_total     = 0;
  int  words_unchecked   = 0;
  int  words_late        = 0;
  int  words_either      = 0;

  // record port state
  bit          rx_busy            [PORTS];
  bit          rx_unexpected      [PORTS];
  trigger_t    rx_entry           [PORTS];
  int          rx_index           [PORTS];
  int          rx_words           [PORTS];
  int          rx_w0              [PORTS];
  int          rx_seq             [PORTS];
  int          rx_header_cycle    [PORTS];
  int          rx_first_cycle     [PORTS];
  int          rx_cycles          [PORTS][64];
  bit          rx_zero_safe       [PORTS];
  bit          rx_maybe_overrun   [PORTS];
  bit          rx_certain_overrun [PORTS];
  bit          rx_band_maybe      [PORTS][2];
  bit          rx_band_certain    [PORTS][2];
  bit          rx_in_ring         [PORTS];
  bit          rx_all_in_ring     [PORTS];
  int          rx_data_words      [PORTS];
  int          rx_early_gaps      [PORTS];
  int          rx_late_words      [PORTS];
  string       rx_late_error      [PORTS];
  int          port_done_cycle    [PORTS];
  int          port_started       [PORTS];
  int          last_ready_low     [PORTS];
  int          ready_low_from     [PORTS];
  int          ready_low_until    [PORTS];
  int          random_from        [PORTS];
  int          random_until       [PORTS];
  int          ready_percent      [PORTS];
  int          lap_hold_beat      [PORTS];
  int          lap_hold_margin    [PORTS];
  bit          hold_check         [PORTS];
  logic [511:0] hold_data         [PORTS];
  logic [3:0]  hold_side          [PORTS];
  int          stall_plan         [int];
  int          invalid_after_header [CHANNELS];
  int          flush_cycle        = -1;
  logic [1:0]  status_by_trigger  [int];
  bit          late_by_trigger    [int];
  int          data_by_trigger    [int];
  int          early_gap_by_trigger [int];
  bit          phase_seen         [8];

  function automatic void reset_model();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_mode[c]          = MODE_OFF;
      run_bits[c]         = 1'b0;
      run_low[c]          = 0;
      run_high[c]         = 0;
      run_prior_unsure[c] = 1'b0;
      start_low[c]        = -1;
      cfg_length[c]       = 31;
      write_stop[c]       = -1;
      cfg_pretrig[c]      = 0;
      accepted_count[c]   = 0;
      completed_count[c]  = 0;
      refused_count[c]    = 0;
      seq_next[c]         = 0;
      refusal_pending[c]  = 0;
      refusal_headers[c]  = 0;
      dropped_seen[c]     = -1;
      irq_done[c]         = 1'b0;
      irq_overrun[c]      = 1'b0;
      irq_refused[c]      = 1'b0;
    end
    for (int b = 0; b < BANDS; b++) begin
      band_delay[b]  = 0;
      gap_min[b]     = 0;
      gap_max[b]     = 0;
      overrun_min[b] = 0;
      overrun_max[b] = 0;
    end
    for (int p = 0; p < PORTS; p++) port_queue[p].delete();
    irq_enable_bits = 0;
    k_known         = 1'b0;
    ts_known        = 1'b0;
    ts_prev_known   = 1'b0;
  endfunction

  function automatic int modulo(int value, int base);
    int result = value % base;
    if (result < 0) result += base;
    return result;
  endfunction

  // Cycle of the arrival beat with instant `beat`, taken nearest to `reference`.
  function automatic int cycle_of_beat(int beat, int reference);
    int offset = modulo(beat - k_value - reference, 2048);
    if (offset >= 1024) offset -= 2048;
    return reference + offset;
  endfunction

  function automatic logic [15:0] sample_value(int band, int arrival, int lane);
    return {3'(band), 13'((16 * arrival + lane) & 8191)};
  endfunction

  // ------------------------------------------------------------
  // Band streams, triggers and timestamp load
  // ------------------------------------------------------------

  bit          valid_history [BANDS][HISTORY];
  bit          invalid_beats [int];
  logic [3:0]  trig_mask_at  [int];
  logic [15:0] trig_pos_at   [int];
  logic [7:0]  trig_expect_at[int];
  int          trig_round_at [int];
  logic [47:0] ts_value_at   [int];

  always @(negedge clk) begin
    logic        valid;
    logic [3:0]  mask;
    for (int b = 0; b < BANDS; b++) begin
      valid = 1'b1;
      if (counting && invalid_beats.exists(cycle * BANDS + b)) valid = 1'b0;
      band_valid[b] = valid;
      for (int k = 0; k < 16; k++) begin
        band_data[b][16*k +: 16] = counting ? sample_value(b, cycle, k) : 16'h0000;
      end
      // An invalid beat carries other data, which the block must not write.
      if (!valid) band_data[b] = ~band_data[b];
      if (counting) valid_history[b][cycle % HISTORY] = valid;
    end

    mask = 4'b0000;
    if (counting && trig_mask_at.exists(cycle)) mask = trig_mask_at[cycle];
    trig_valid = mask;
    if (mask != 4'b0000) begin
      trig_pos = trig_pos_at[cycle];
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c]) log_trigger(cycle, c, int'(trig_pos[4*c +: 4]), int'(trig_expect_at[cycle][2*c +: 2]),
                                 trig_round_at.exists(cycle) ? trig_round_at[cycle] : 0);
      end
    end else begin
      trig_pos = 16'(random_next());
    end

    if (counting && ts_value_at.exists(cycle)) begin
      ts_load        = 1'b1;
      ts_value       = ts_value_at[cycle];
      ts_prev_known  = ts_known;
      ts_prev_cycle  = ts_base_cycle;
      ts_prev_value  = ts_base_value;
      ts_known       = 1'b1;
      ts_base_cycle  = cycle + 2;
      ts_base_value  = ts_value_at[cycle];
    end else begin
      ts_load  = 1'b0;
      ts_value = {16'(random_next()), 32'(random_next())};
    end
  end

  function automatic logic [47:0] timestamp_at(int at, output bit known);
    if (ts_known && at >= ts_base_cycle) begin
      known = 1'b1;
      return ts_base_value + 48'(at - ts_base_cycle);
    end
    if (ts_prev_known && at >= ts_prev_cycle) begin
      known = 1'b1;
      return ts_prev_value + 48'(at - ts_prev_cycle);
    end
    known = 1'b0;
    return '0;
  endfunction

  function automatic int port_outstanding(int port);
    return port_queue[port].size() + (rx_busy[port] ? 1 : 0);
  endfunction

  // A refusal that the bench resolves only after a DROPPED header has left
  // may already be flagged by that header, so it is not awaited again.
  function automatic void note_refusal(int channel, int at);
    refused_count[channel]++;
    irq_refused[channel] = 1'b1;
    if (at < dropped_seen[channel]) return;
    if (refusal_pending[channel] == 0) refusal_headers[channel] = 0;
    refusal_pending[channel]++;
  endfunction

  function automatic void log_trigger(int at, int channel, int pos, int outcome, int round);
    trigger_t entry;
    int       port = channel / 2;
    int       decision;
    if (outcome == EXPECT_REFUSE) begin
      decision = -1;
    end else if (outcome == EXPECT_ACCEPT) begin
      decision = DECIDE_ACCEPT;
    end else if (ch_mode[channel] == MODE_OFF) begin
      decision = -1;
    end else if (ch_mode[channel] == MODE_UNSURE) begin
      decision = DECIDE_MAYBE;
    end else if (accepted_count[channel] - completed_count[channel] < PENDING_ENTRIES) begin
      decision = DECIDE_ACCEPT;
    end else begin
      decision = DECIDE_MAYBE;
    end
    if (decision < 0) begin
      note_refusal(channel, at);
      $display("TRIG cycle=%0d ch=%0d pos=%0d refused", at, channel, pos);
      return;
    end
    entry.id               = trigger_ids++;
    entry.channel          = channel;
    entry.cycle            = at;
    entry.pos              = pos;
    entry.length           = cfg_length[channel];
    entry.pretrig          = cfg_pretrig[channel];
    entry.decision         = decision;
    entry.run_low          = run_low[channel];
    entry.run_high         = run_high[channel];
    entry.run_prior_unsure = run_prior_unsure[channel];
    // A trigger accepted while its run start is in flight proves that the
    // run began by the cycle after it.
    if (start_low[channel] >= 0) begin
      entry.run_low          = start_low[channel];
      entry.run_high         = at + 1;
      entry.run_prior_unsure = 1'b0;
    end
    entry.delay_low        = band_delay[2 * channel];
    entry.delay_high       = band_delay[2 * channel + 1];
    entry.ts               = timestamp_at(at, entry.ts_known);
    entry.round            = round;
    entry.uncontended      = (port_outstanding(port) == 0) && (port_done_cycle[port] < at - 1);
    accepted_count[channel]++;
    port_queue[port].push_back(entry);
  endfunction

  // ------------------------------------------------------------
  // Record port monitor
  // ------------------------------------------------------------


  function automatic void clear_monitor();
    for (int p = 0; p < PORTS; p++) begin
      rx_busy[p]         = 1'b0;
      rx_unexpected[p]   = 1'b0;
      port_done_cycle[p] = -100;
      port_started[p]    = 0;
      last_ready_low[p]  = -100;
      ready_low_from[p]  = 0;
      ready_low_until[p] = 0;
      random_from[p]     = 0;
      random_until[p]    = 0;
      ready_percent[p]   = 100;
      lap_hold_beat[p]   = -1;
      lap_hold_margin[p] = 0;
      hold_check[p]      = 1'b0;
      round9_header[p]   = -1;
      round48_last[p]    = -1;
    end
    for (int c = 0; c < CHANNELS; c++) invalid_after_header[c] = -1;
    for (int i = 0; i < 8; i++) phase_seen[i] = 1'b0;
  endfunction

  function automatic logic port_ready_now(int port);
    if (cycle >= ready_low_from[port] && cycle < ready_low_until[port]) return 1'b0;
    if (cycle >= random_from[port] && cycle < random_until[port]) begin
      return (random_next() % 100) < ready_percent[port];
    end
    return 1'b1;
  endfunction

  function automatic int arrival_class(int band, int arrival, trigger_t entry);
    if (arrival >= cycle) return CLASS_FUTURE;
    if (arrival < entry.run_low - RUN_MARGIN) return entry.run_prior_unsure ? CLASS_UNSURE : CLASS_GAP;
    if (arrival <= cycle - HISTORY) return CLASS_UNSURE;
    if (!valid_history[band][arrival % HISTORY]) return CLASS_GAP;
    if (arrival <= entry.run_high + RUN_MARGIN) return CLASS_UNSURE;
    return CLASS_DATA;
  endfunction

  // Expected content of ring word `position` of `band` for a record, and
  // whether it must hold data, must be a gap word, or may be either.
  function automatic int expect_word(int band, int position, trigger_t entry, output logic [511:0] value);
    int delay      = (band % 2 == 0) ? entry.delay_low : entry.delay_high;
    int word_class = CLASS_DATA;
    int address;
    int sample;
    int arrival;
    int sample_class;
    value = '0;
    for (int i = 0; i < 32; i++) begin
      address = modulo(32 * position + i, 32768);
      sample  = modulo(address + delay, 32768);
      arrival = cycle_of_beat(sample / 16, entry.cycle);
      value[16*i +: 16] = sample_value(band, arrival, sample % 16);
      sample_class = arrival_class(band, arrival, entry);
      if (sample_class > word_class) word_class = sample_class;
    end
    return word_class;
  endfunction

  // Cycle in which the last beat of ring word `position` arrives.
  function automatic int word_arrival(int position, int delay, int reference);
    int sample = modulo(32 * position + 31 + delay, 32768);
    return cycle_of_beat(sample / 16, reference);
  endfunction

  function automatic string describe_sample(logic [15:0] value);
    return $sformatf("%04h (band %0d index %0d)", value, value[15:13], value[12:0]);
  endfunction

  function automatic void report_word(int port, int band, int position, int index,
                                      logic [511:0] seen, logic [511:0] expected, string what);
    int first = -1;
    for (int i = 0; i < 32; i++) begin
      if (first < 0 && seen[16*i +: 16] != expected[16*i +: 16]) first = i;
    end
    if (first < 0) first = 0;
    fail($sformatf("port %0d ch %0d seq %0d trig %0d: %s, band %0d word %0d (beat %0d), sample %0d expected %s seen %s",
                   port, rx_entry[port].channel, rx_seq[port], rx_entry[port].cycle, what, band, position,
                   index + 1, first, describe_sample(expected[16*first +: 16]),
                   describe_sample(seen[16*first +: 16])));
  endfunction

  // A word that left after its overwrite and still differs was read from the
  // lapped ring, so its record must carry the overrun status.
  function automatic string late_word(int band, int position, int index, logic [511:0] seen, logic [511:0] expected);
    int first = 0;
    for (int i = 31; i >= 0; i--) if (seen[16*i +: 16] != expected[16*i +: 16]) first = i;
    return $sformatf("band %0d word %0d (beat %0d), which left after its overwrite, holds sample %0d %s instead of %s",
                     band, position, index + 1, first, describe_sample(seen[16*first +: 16]),
                     describe_sample(expected[16*first +: 16]));
  endfunction

  function automatic bit maybe_refusal_waiting(int channel);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < port_queue[p].size(); i++) begin
        if (port_queue[p][i].channel == channel && port_queue[p][i].decision == DECIDE_MAYBE &&
            port_queue[p][i].cycle < cycle) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void resolve_refused(trigger_t entry);
    accepted_count[entry.channel]--;
    note_refusal(entry.channel, entry.cycle);
    $display("TRIG cycle=%0d ch=%0d pos=%0d refused (no record)", entry.cycle, entry.channel, entry.pos);
  endfunction

  function automatic void check_field(int port, string name, logic [63:0] seen, logic [63:0] expected);
    if (seen != expected) begin
      fail($sformatf("port %0d header of ch %0d trig %0d: %s expected %0d seen %0d",
                     port, rx_entry[port].channel, rx_entry[port].cycle, name, expected, seen));
    end
  endfunction

  function automatic void open_record(int port, logic [511:0] data);
    int           channel = int'(data[1:0]);
    int           found   = -1;
    int           beat;
    int           instant;
    int           offset;
    int           first_word;
    int           relative;
    trigger_t     entry;
    logic [511:0] reserved;

    while (port_queue[port].size() > 0) begin
      entry = port_queue[port][0];
      if (entry.channel == channel &&
          (!k_known || modulo(entry.cycle + k_value, 2048) == int'(data[138:128]) || entry.decision != DECIDE_MAYBE)) begin
        found = 0;
        break;
      end
      if (entry.decision == DECIDE_MAYBE) begin
        resolve_refused(entry);
        void'(port_queue[port].pop_front());
        continue;
      end
      break;
    end

    if (found < 0) begin
      for (int i = 0; i < port_queue[port].size(); i++) begin
        if (found < 0 && port_queue[port][i].channel == channel) found = i;
      end
      if (found < 0) begin
        fail($sformatf("port %0d: record of ch %0d with no trigger waiting for it (header beat %0d)",
                       port, channel, int'(data[138:128])));
        rx_busy[port]       = !rec_last[port];
        rx_unexpected[port] = 1'b1;
        return;
      end
      fail($sformatf("port %0d: record order, ch %0d of trig cycle %0d left before ch %0d of trig cycle %0d",
                     port, channel, port_queue[port][found].cycle, port_queue[port][0].channel,
                     port_queue[port][0].cycle));
    end
    entry = port_queue[port][found];
    port_queue[port].delete(found);

    // instant offset, learned once per core reset
    if (!k_known) begin
      k_value  = modulo(int'(data[138:128]) - entry.cycle, 2048);
      k_known  = 1'b1;
      relative = modulo(k_value + epoch_release, 2048);
      if (relative >= 1024) relative -= 2048;
      $display("NOTE instant B(t) = t %s %0d, counting from %0d cycles after the reset release",
               k_value >= 1024 ? "-" : "+", k_value >= 1024 ? 2048 - k_value : k_value, -relative);
      if (relative > 4 || relative < -32) begin
        fail($sformatf("instant counter is %0d beats off the core reset release", relative));
      end
    end

    rx_entry[port]           = entry;
    rx_busy[port]            = 1'b1;
    rx_unexpected[port]      = 1'b0;
    rx_index[port]           = 0;
    rx_words[port]           = entry.length + 1;
    rx_seq[port]             = int'(data[15:8]);
    rx_header_cycle[port]    = cycle;
    rx_first_cycle[port]     = -1;
    rx_zero_safe[port]       = 1'b0;
    rx_data_words[port]      = 0;
    rx_early_gaps[port]      = 0;
    rx_late_words[port]      = 0;
    rx_late_error[port]      = "";
    rx_maybe_overrun[port]   = 1'b0;
    rx_certain_overrun[port] = 1'b0;
    for (int part = 0; part < 2; part++) begin
      rx_band_maybe[port][part]   = 1'b0;
      rx_band_certain[port][part] = 1'b0;
    end
    port_started[port]++;

    beat       = modulo(entry.cycle + k_value, 2048);
    instant    = 16 * beat + entry.pos;
    offset     = instant % 32;
    first_word = modulo(instant / 32 - entry.pretrig, 1024);
    rx_w0[port] = first_word;

    check_field(port, "channel", data[1:0], channel);
    check_field(port, "sequence", data[15:8], seq_next[channel]);
    if (entry.ts_known) check_field(port, "timestamp", data[63:16], entry.ts);
    check_field(port, "trigger position", data[67:64], entry.pos);
    check_field(port, "offset", data[72:68], offset);
    check_field(port, "LENGTH", data[84:80], entry.length);
    check_field(port, "PRETRIG", data[94:88], entry.pretrig);
    check_field(port, "trigger beat", data[138:128], beat);
    check_field(port, "first word", data[159:144], first_word);
    reserved = data;
    reserved[1:0]     = '0;
    reserved[15:8]    = '0;
    reserved[63:16]   = '0;
    reserved[67:64]   = '0;
    reserved[72:68]   = '0;
    reserved[84:80]   = '0;
    reserved[94:88]   = '0;
    reserved[96]      = 1'b0;
    reserved[138:128] = '0;
    reserved[159:144] = '0;
    if (reserved != '0) fail($sformatf("port %0d header of ch %0d: bits outside the fields are set (%h)",
                                       port, channel, reserved));
    seq_next[channel] = (int'(data[15:8]) + 1) % 256;

    // DROPPED flag
    if (data[96]) begin
      if (refusal_pending[channel] == 0 && !maybe_refusal_waiting(channel)) begin
        fail($sformatf("port %0d header of ch %0d trig %0d: DROPPED set with no refused trigger",
                       port, channel, entry.cycle));
      end
      refusal_pending[channel] = 0;
      refusal_headers[channel] = 0;
      dropped_seen[channel]    = cycle;
    end else if (refusal_pending[channel] > 0) begin
      refusal_headers[channel]++;
      if (refusal_headers[channel] > DROPPED_LAG) begin
        fail($sformatf("ch %0d: refused trigger not flagged by DROPPED within %0d headers",
                       channel, DROPPED_LAG));
        refusal_pending[channel] = 0;
      end
    end

    // latency qualification
    rx_in_ring[port] =
      word_arrival(first_word, entry.delay_low, entry.cycle) + WRITE_MARGIN <= entry.cycle &&
      word_arrival(first_word, entry.delay_high, entry.cycle) + WRITE_MARGIN <= entry.cycle;
    rx_all_in_ring[port] =
      word_arrival(first_word + entry.length, entry.delay_low, entry.cycle) + WRITE_MARGIN <= entry.cycle &&
      word_arrival(first_word + entry.length, entry.delay_high, entry.cycle) + WRITE_MARGIN <= entry.cycle;

    if (entry.round == 9 && round9_header[port] < 0) round9_header[port] = cycle;
    phase_seen[4 * (beat % 2) + first_word % 4] = 1'b1;

    // gap after the header has left
    if (invalid_after_header[channel] >= 0) begin
      invalid_beats[(cycle + 2) * BANDS + invalid_after_header[channel]] = 1'b1;
      invalid_after_header[channel] = -1;
    end
  endfunction

  function automatic void close_record(int port, logic [1:0] status);
    trigger_t entry   = rx_entry[port];
    int       channel = entry.channel;
    int       words   = rx_words[port];
    int       latency;
    bit       gap_expected;

    if (rx_certain_overrun[port] && !status[1]) begin
      fail($sformatf("port %0d ch %0d trig %0d: overrun status missing, the writer lapped unread words",
                     port, channel, entry.cycle));
    end
    if (!rx_maybe_overrun[port] && status[1]) begin
      fail($sformatf("port %0d ch %0d trig %0d: overrun status set although every word left before it was overwritten",
                     port, channel, entry.cycle));
    end
    if (!status[1] && rx_late_error[port] != "") begin
      fail($sformatf("port %0d ch %0d trig %0d: overrun status clear, but %s",
                     port, channel, entry.cycle, rx_late_error[port]));
    end
    if (status[1]) words_unchecked += rx_late_words[port];
    else words_late += rx_late_words[port];
    gap_expected = rx_zero_safe[port];
    if (rx_maybe_overrun[port]) begin
      if (gap_expected && !status[0]) fail($sformatf("port %0d ch %0d trig %0d: gap status missing",
                                                     port, channel, entry.cycle));
    end else if (gap_expected != status[0]) begin
      fail($sformatf("port %0d ch %0d trig %0d: gap status %0d, expected %0d from the words sent",
                     port, channel, entry.cycle, status[0], gap_expected));
    end

    for (int part = 0; part < 2; part++) begin
      if (rx_band_certain[port][part]) overrun_min[2 * channel + part]++;
      if (rx_band_maybe[port][part])   overrun_max[2 * channel + part]++;
    end
    if (status[1]) begin
      overrun_records++;
      irq_overrun[channel] = 1'b1;
    end
    irq_done[channel] = 1'b1;
    completed_count[channel]++;
    records_total++;
    port_done_cycle[port] = cycle;
    rx_busy[port]         = 1'b0;
    status_by_trigger[entry.cycle * CHANNELS + channel]    = status;
    late_by_trigger[entry.cycle * CHANNELS + channel]      = rx_maybe_overrun[port];
    data_by_trigger[entry.cycle * CHANNELS + channel]      = rx_data_words[port];
    early_gap_by_trigger[entry.cycle * CHANNELS + channel] = rx_early_gaps[port];

    $display("REC port=%0d ch=%0d seq=%0d trig_cycle=%0d hdr_cycle=%0d first_cycle=%0d last_cycle=%0d words=%0d status=%0d",
             port, channel, rx_seq[port], entry.cycle, rx_header_cycle[port], rx_first_cycle[port], cycle,
             words, status);

    latency = rx_first_cycle[port] - entry.cycle;
    if (entry.uncontended && rx_in_ring[port] && last_ready_low[port] < entry.cycle) begin
      latency_records++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("port %0d ch %0d trig %0d: latency %0d cycles, limit %0d",
                       port, channel, entry.cycle, latency, LATENCY_LIMIT));
      end
    end
    if (require_streaming && rx_all_in_ring[port] && last_ready_low[port] < rx_first_cycle[port] &&
        cycle - rx_first_cycle[port] != 2 * words - 1) begin
      fail($sformatf("port %0d ch %0d trig %0d: %0d data words took %0d cycles, a sequential read must not stall",
                     port, channel, entry.cycle, 2 * words, cycle - rx_first_cycle[port] + 1));
    end
    if (entry.round == 48 && cycle > round48_last[port]) round48_last[port] = cycle;
  endfunction

  function automatic void record_word(int port, logic [511:0] data, logic last, logic [1:0] status);
    trigger_t     entry = rx_entry[port];
    int           words = rx_words[port];
    int           index = rx_index[port];
    int           part  = (index < words) ? 0 : 1;
    int           word  = index - part * words;
    int           band  = 2 * entry.channel + part;
    int           delay = (part != 0) ? entry.delay_high : entry.delay_low;
    int           position = modulo(rx_w0[port] + word, 1024);
    int           word_class;
    int           overwrite;
    bit           safe;
    bit           certain;
    logic [511:0] expected;

    word_class = expect_word(band, position, entry, expected);
    overwrite  = word_arrival(position + 256, delay, entry.cycle + 512);
    safe       = (cycle <= overwrite) || (write_stop[entry.channel] >= 0 && overwrite > write_stop[entry.channel]);
    certain    = (word >= BUFFER_BOUND) && (rx_cycles[port][index - BUFFER_BOUND] > overwrite + OVERWRITE_SLACK);
    rx_cycles[port][index] = cycle;
    if (index == 0) rx_first_cycle[port] = cycle;

    if (!safe) begin
      rx_maybe_overrun[port]    = 1'b1;
      rx_band_maybe[port][part] = 1'b1;
      if (certain) begin
        rx_certain_overrun[port]    = 1'b1;
        rx_band_certain[port][part] = 1'b1;
      end
      gap_max[band]++;
      rx_late_words[port]++;
      if (word_class == CLASS_GAP) expected = '0;
      if (rx_late_error[port] == "" && data != expected && !(word_class == CLASS_UNSURE && data == '0)) begin
        rx_late_error[port] = late_word(band, position, index, data, expected);
      end
    end else begin
      if (word_class == CLASS_UNSURE) words_either++;
      case (word_class)
        CLASS_FUTURE: report_word(port, band, position, index, data, expected, "word left before its samples arrived");
        CLASS_GAP:    if (data != '0) report_word(port, band, position, index, data, '0, "gap word not zero");
        CLASS_UNSURE: if (data != '0 && data != expected) report_word(port, band, position, index, data, expected, "wrong data");
        default:      if (data != expected) report_word(port, band, position, index, data, expected, "wrong data");
      endcase
      if (word_class == CLASS_DATA) rx_data_words[port]++;
      if (word_class == CLASS_GAP && data == '0 && word < entry.pretrig) rx_early_gaps[port]++;
      if (data == '0) begin
        rx_zero_safe[port] = 1'b1;
        gap_min[band]++;
        gap_max[band]++;
      end
    end

    if (index == 2 * words - 1) begin
      if (!last) fail($sformatf("port %0d ch %0d trig %0d: last missing on beat %0d",
                                port, entry.channel, entry.cycle, index + 1));
      rx_index[port]++;
      close_record(port, status);
    end else begin
      if (last) begin
        fail($sformatf("port %0d ch %0d trig %0d: last on beat %0d of %0d",
                       port, entry.channel, entry.cycle, index + 1, 2 * words));
        rx_busy[port] = 1'b0;
        completed_count[entry.channel]++;
      end
      if (status != 2'b00) fail($sformatf("port %0d ch %0d trig %0d: status %0d before the last beat",
                                          port, entry.channel, entry.cycle, status));
      rx_index[port]++;
    end
  endfunction

  function automatic void port_beat(int port);
    logic [511:0] data   = rec_data[port];
    logic         last   = rec_last[port];
    logic         header = rec_header[port];
    logic [1:0]   status = rec_status[port];
    int           key;

    if (!rx_busy[port]) begin
      if (!header) begin
        fail($sformatf("port %0d: data beat with no record open", port));
        return;
      end
      if (last || status != 2'b00) fail($sformatf("port %0d: header beat with last or status set", port));
      open_record(port, data);
    end else if (rx_unexpected[port]) begin
      if (last) rx_busy[port] = 1'b0;
    end else begin
      if (header) fail($sformatf("port %0d ch %0d trig %0d: header flag on data beat %0d",
                                 port, rx_entry[port].channel, rx_entry[port].cycle, rx_index[port] + 1));
      record_word(port, data, last, status);
    end

    // planned stalls, keyed by record and beat
    key = port * 1000000 + (port_started[port] - 1) * 1000 + (rx_busy[port] ? rx_index[port] : 999);
    if (stall_plan.exists(key)) begin
      ready_low_from[port]  = cycle + 1;
      ready_low_until[port] = cycle + 1 + stall_plan[key];
    end

    // stall each record after a given beat until its low band's first word
    // has been overwritten
    if (lap_hold_beat[port] >= 0 && rx_busy[port] && !rx_unexpected[port] && rx_index[port] == lap_hold_beat[port]) begin
      ready_low_from[port]  = cycle + 1;
      ready_low_until[port] = word_arrival(rx_w0[port] + 256, rx_entry[port].delay_low, rx_entry[port].cycle + 512) +
                              lap_hold_margin[port];
    end
  endfunction

  always @(negedge clk) begin
    logic ready;
    if (counting && cycle == flush_cycle) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rx_busy[p] && !rx_unexpected[p]) begin
          $display("NOTE port %0d: record of ch %0d trig %0d cut by the core reset after %0d beats",
                   p, rx_entry[p].channel, rx_entry[p].cycle, rx_index[p] + 1);
        end
        rx_busy[p] = 1'b0;
        port_queue[p].delete();
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      ready = counting ? port_ready_now(p) : 1'b1;
      rec_ready[p] = ready;
      if (!ready) last_ready_low[p] = cycle;
      if (counting) begin
        if (hold_check[p] && rst_n) begin
          if (!rec_valid[p]) begin
            fail($sformatf("port %0d: valid dropped while ready was low", p));
          end else if (rec_data[p] != hold_data[p] ||
                       {rec_last[p], rec_header[p], rec_status[p]} != hold_side[p]) begin
            fail($sformatf("port %0d: beat changed while ready was low", p));
          end
        end
        hold_check[p] = rec_valid[p] && !ready;
        hold_data[p]  = rec_data[p];
        hold_side[p]  = {rec_last[p], rec_header[p], rec_status[p]};
        if (rec_valid[p] && ready) port_beat(p);
      end
    end
  end

  // ------------------------------------------------------------
  // Record capture and exact word checks
  // ------------------------------------------------------------

  typedef struct {
    logic [511:0] data;
    logic         header;
    logic         last;
    logic [1:0]   status;
  } port_beat_t;

  bit         capture_on [PORTS];
  port_beat_t captured   [PORTS][$];

  // Sampled a quarter period after the monitor has driven recN_ready
  always @(negedge clk) begin
    port_beat_t beat;
    #(period_ns * 0.25 * 1ns);
    for (int p = 0; p < PORTS; p++) begin
      if (counting && capture_on[p] && rec_valid[p] && rec_ready[p]) begin
        beat.data   = rec_data[p];
        beat.header = rec_header[p];
        beat.last   = rec_last[p];
        beat.status = rec_status[p];
        captured[p].push_back(beat);
      end
    end
  end

  function automatic void start_capture(int port);
    captured[port].delete();
    capture_on[port] = 1'b1;
  endfunction

  // First trigger of `channel` in cycles `from` to `latest` that left a record.
  function automatic int first_record(int channel, int from, int latest);
    for (int at = from; at <= latest; at++) begin
      if (status_by_trigger.exists(at * CHANNELS + channel)) return at;
    end
    return -1;
  endfunction

  // First ring word of the record of a trigger of `channel` in cycle `at`
  function automatic int record_first_word(int channel, int at);
    int instant = 16 * modulo(at + k_value, 2048) + int'(trig_pos_at[at][4*channel +: 4]);
    return modulo(instant / 32 - cfg_pretrig[channel], 1024);
  endfunction

  // Cycle in which sample `index` of ring word `position` of `band` arrived,
  // taken nearest to `reference`.
  function automatic int sample_arrival(int band, int position, int index, int reference);
    int sample = modulo(32 * position + index + band_delay[band], 32768);
    return cycle_of_beat(sample / 16, reference);
  endfunction

  // Checks a captured record word by word once the run start is known. A
  // word must hold exactly its samples when every one of them arrived valid
  // in a cycle from `first_write` on, and zeros otherwise. The status must
  // show gap exactly when some word is zero, and no overrun. The monitor
  // accepts data or zeros next to a run start, which it knows only to lie
  // within the CONTROL write, so those words are judged here. A record held
  // past the valid history takes the validity of its beats from the planned
  // invalid beats instead (long_hold).
  function automatic void check_exact(int channel, int at, int first_write, string what, bit long_hold = 1'b0);
    int           port  = channel / 2;
    int           beat  = modulo(at + k_value, 2048);
    int           words = cfg_length[channel] + 1;
    int           start = -1;
    int           first_word;
    int           band;
    int           position;
    int           sample;
    int           arrival;
    int           first;
    int           differ;
    int           zero_words = 0;
    bit           written;
    bit           valid;
    logic [511:0] expected;
    logic [511:0] seen;
    port_beat_t   closing;

    for (int i = 0; i < captured[port].size() && start < 0; i++) begin
      if (captured[port][i].header && int'(captured[port][i].data[1:0]) == channel &&
          int'(captured[port][i].data[138:128]) == beat) start = i;
    end
    if (start < 0 || start + 2 * words >= captured[port].size()) begin
      fail($sformatf("%s: record of ch %0d trig %0d not captured", what, channel, at));
      return;
    end
    if (!long_hold && at + 200 <= cycle - HISTORY) begin
      fail($sformatf("bench: %s checked after its beats left the valid history", what));
      return;
    end

    first_word = record_first_word(channel, at);
    for (int index = 0; index < 2 * words; index++) begin
      band     = 2 * channel + index / words;
      position = modulo(first_word + index % words, 1024);
      written  = 1'b1;
      for (int i = 0; i < 32; i++) begin
        sample  = modulo(32 * position + i + band_delay[band], 32768);
        arrival = sample_arrival(band, position, i, at);
        expected[16*i +: 16] = sample_value(band, arrival, sample % 16);
        valid = long_hold ? !invalid_beats.exists(arrival * BANDS + band) : valid_history[band][arrival % HISTORY];
        if (arrival < first_write || arrival >= cycle || !valid) written = 1'b0;
      end
      if (!written) begin
        expected = '0;
        zero_words++;
      end
      seen = captured[port][start + 1 + index].data;
      if (seen !== expected) begin
        first   = -1;
        differ  = 0;
        for (int i = 0; i < 32; i++) begin
          if (seen[16*i +: 16] !== expected[16*i +: 16]) begin
            if (first < 0) first = i;
            differ++;
          end
        end
        if (!written) begin
          fail($sformatf("%s: ch %0d trig %0d, band %0d word %0d must be zeros, %0d samples are not, the first sample %0d %s",
                         what, channel, at, band, index % words, differ, first, describe_sample(seen[16*first +: 16])));
        end else begin
          fail($sformatf("%s: ch %0d trig %0d, band %0d word %0d differs in %0d samples, sample %0d expected %s seen %s",
                         what, channel, at, band, index % words, differ, first,
                         describe_sample(expected[16*first +: 16]), describe_sample(seen[16*first +: 16])));
        end
      end
    end

    closing = captured[port][start + 2 * words];
    if (!closing.last) fail($sformatf("%s: ch %0d trig %0d, last missing", what, channel, at));
    if (closing.status !== {1'b0, zero_words != 0}) begin
      fail($sformatf("%s: ch %0d trig %0d left with status %0d, expected %0d from %0d zero words of %0d",
                     what, channel, at, closing.status, {1'b0, zero_words != 0}, zero_words, 2 * words));
    end
    $display("NOTE %s: ch %0d trig %0d, %0d words checked exactly, %0d of them zeros, status %0d",
             what, channel, at, 2 * words, zero_words, closing.status);
  endfunction

  // ------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    int          id;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_issued        = 0;
  int           axi_accepted      = -1;
  int           axi_completed     = -1;
  bit           axi_hold          = 1'b0;
  bit           axi_ready_low     = 1'b0;
  int           axi_stall_max     = 0;
  logic [31:0]  axi_result_data   [int];
  logic [1:0]   axi_result_resp   [int];

  // Requests run one at a time. Valids change at the falling clk edge
  // before a reg_clk edge, and handshakes are judged a quarter period
  // before that edge.
  initial begin : axi_engine
    axi_request_t current;
    bit           busy;
    bit           is_write;
    bit           is_read;
    bit           aw_done;
    bit           w_done;
    bit           ar_done;
    bit           b_done;
    bit           r_done;
    bit           aw_started;
    bit           w_started;
    bit           expect_b;
    bit           expect_r;
    int           age;
    int           grace;
    bit           in_reset_seen;
    int           stall;
    bit           b_held;
    bit           r_held;
    logic [1:0]   b_held_resp;
    logic [33:0]  r_held_value;

    busy          = 1'b0;
    grace         = 0;
    in_reset_seen = 1'b0;
    stall         = 0;
    b_held        = 1'b0;
    r_held        = 1'b0;
    b_held_resp   = '0;
    r_held_value  = '0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b1;
    current     = '{default: 0};
    is_write    = 1'b0;
    is_read     = 1'b0;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    ar_done     = 1'b0;
    b_done      = 1'b0;
    r_done      = 1'b0;
    aw_started  = 1'b0;
    w_started   = 1'b0;
    age         = 0;

    forever begin
      @(negedge clk);
      if (reg_clk) continue;

      // register reset: the master drops its valids and forgets the access
      if (!reg_rst_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready  = 1'b1;
        axi_rready  = 1'b1;
        b_held      = 1'b0;
        r_held      = 1'b0;
        if (busy) begin
          $display("NOTE AXI access %0d to %03h abandoned by the register reset", current.id, current.address);
          axi_result_resp[current.id] = 2'bxx;
          axi_result_data[current.id] = '0;
          if (current.id > axi_accepted) axi_accepted = current.id;
          axi_completed = current.id;
          busy = 1'b0;
        end
        if (!in_reset_seen) grace = 3;
        in_reset_seen = 1'b1;
        #(period_ns * 0.25 * 1ns);
        if (counting && grace == 0) begin
          if (axi_awready || axi_wready || axi_arready) fail("AXI ready high during the register reset");
          if (axi_bvalid || axi_rvalid) fail("AXI response valid during the register reset");
          if (irq) fail("irq high during the register reset");
        end
        if (grace > 0) grace--;
        continue;
      end
      in_reset_seen = 1'b0;

      // drive
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      if (busy && stall > 0 && ((is_write && aw_done && w_done) || (is_read && ar_done))) begin
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        stall--;
      end
      if (busy) begin
        age++;
        if (aw_done) axi_awvalid = 1'b0;
        if (w_done)  axi_wvalid  = 1'b0;
        if (ar_done) axi_arvalid = 1'b0;
        if (current.kind == AXI_WRITE_W_FIRST && !aw_started && age >= 2) begin
          axi_awvalid = 1'b1;
          aw_started  = 1'b1;
        end
        if (current.kind == AXI_WRITE_AW_FIRST && !w_started && age >= 2) begin
          axi_wvalid = 1'b1;
          w_started  = 1'b1;
        end
        if ((!is_write || b_done) && (!is_read || r_done)) begin
          axi_completed = current.id;
          busy = 1'b0;
        end else if (age > 400) begin
          fail($sformatf("AXI access %0d to %03h got no response", current.id, current.address));
          axi_awvalid = 1'b0;
          axi_wvalid  = 1'b0;
          axi_arvalid = 1'b0;
          axi_result_resp[current.id] = 2'bxx;
          if (current.id > axi_accepted) axi_accepted = current.id;
          axi_completed = current.id;
          busy = 1'b0;
        end
      end
      if (!busy && !axi_hold && axi_requests.size() > 0) begin
        current    = axi_requests.pop_front();
        busy       = 1'b1;
        age        = 0;
        is_write   = current.kind != AXI_READ;
        is_read    = current.kind == AXI_READ || current.kind == AXI_PAIR;
        aw_done    = !is_write;
        w_done     = !is_write;
        ar_done    = !is_read;
        b_done     = 1'b0;
        r_done     = 1'b0;
        aw_started = current.kind != AXI_WRITE_W_FIRST;
        w_started  = current.kind != AXI_WRITE_AW_FIRST;
        axi_awaddr = current.address;
        axi_araddr = current.address;
        axi_wdata  = current.data;
        axi_awvalid = is_write && aw_started;
        axi_wvalid  = is_write && w_started;
        axi_arvalid = is_read;
        stall       = axi_stall_max > 0 ? random_range(0, axi_stall_max) : 0;
      end

      // sample
      #(period_ns * 0.25 * 1ns);
      expect_b = busy && is_write && aw_done && w_done && !b_done;
      expect_r = busy && is_read && ar_done && !r_done;
      if (axi_bvalid && !expect_b && counting) fail("AXI write response with no write open");
      if (axi_rvalid && !expect_r && counting) fail("AXI read response with no read open");
      if (b_held && (!axi_bvalid || axi_bresp != b_held_resp)) fail("AXI write response changed before bready");
      if (r_held && (!axi_rvalid || {axi_rresp, axi_rdata} != r_held_value)) fail("AXI read response changed before rready");
      b_held       = axi_bvalid && !axi_bready;
      r_held       = axi_rvalid && !axi_rready;
      b_held_resp  = axi_bresp;
      r_held_value = {axi_rresp, axi_rdata};
      if (busy) begin
        if (current.kind == AXI_PAIR && axi_arvalid && axi_arready && !b_done) begin
          fail("AXI read accepted before the response of the write offered with it");
        end
        if (axi_awvalid && axi_awready) aw_done = 1'b1;
        if (axi_wvalid && axi_wready)   w_done  = 1'b1;
        if (axi_arvalid && axi_arready) ar_done = 1'b1;
        if (expect_b && axi_bvalid && axi_bready) begin
          b_done = 1'b1;
          if (current.kind == AXI_PAIR && axi_bresp != RESP_OKAY) fail("AXI write of a pair not OKAY");
          if (current.kind != AXI_PAIR && axi_bresp != current.response) begin
            fail($sformatf("AXI write %03h: response %0d, expected %0d", current.address, axi_bresp, current.response));
          end
          axi_result_resp[current.id] = axi_bresp;
        end
        if (expect_r && axi_rvalid && axi_rready) begin
          r_done = 1'b1;
          if (axi_rresp != current.response) begin
            fail($sformatf("AXI read %03h: response %0d, expected %0d", current.address, axi_rresp, current.response));
          end
          axi_result_resp[current.id] = axi_rresp;
          axi_result_data[current.id] = axi_rdata;
        end
        if (aw_done && w_done && ar_done && current.id > axi_accepted) axi_accepted = current.id;
      end
      if (axi_ready_low && (axi_awready || axi_wready || axi_arready)) begin
        fail("AXI ready high while the core reset is in progress");
      end
    end
  end

  function automatic int axi_submit(int kind, logic [11:0] address, logic [31:0] data, logic [1:0] response);
    axi_request_t request;
    request.kind     = kind;
    request.address  = address;
    request.data     = data;
    request.response = response;
    request.id       = axi_issued++;
    axi_requests.push_back(request);
    return request.id;
  endfunction

  task automatic axi_wait(input int id);
    wait (axi_completed >= id);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int id = axi_submit(AXI_WRITE, address, data, RESP_OKAY);
    axi_wait(id);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int id = axi_submit(AXI_READ, address, '0, RESP_OKAY);
    axi_wait(id);
    data = axi_result_data.exists(id) ? axi_result_data[id] : '0;
  endtask

  task automatic axi_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("register %s (%03h) reads %h, expected %h", name, address, data, expected));
  endtask

  // ------------------------------------------------------------
  // AXI handshakes and core reset entry
  // ------------------------------------------------------------

  // A handshake is named by the clk edge that completes it, which is
  // always a reg_clk edge.
  int   aw_taken_edge = -1;
  int   w_taken_edge  = -1;
  event write_taken;

  always @(negedge clk) begin
    #(period_ns * 0.25 * 1ns);
    if (counting && !reg_clk) begin
      if (axi_awvalid && axi_awready) aw_taken_edge = cycle + 1;
      if (axi_wvalid && axi_wready)   w_taken_edge  = cycle + 1;
      if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)) ->write_taken;
    end
  end

  // While entry_watch is set, every ready must be low from the third cycle
  // after rst_n falls until the core logic has left reset, on the third
  // edge after rst_n rises.
  bit entry_watch = 1'b0;
  int entry_fall  = -1;
  int entry_rise  = -1;

  always @(negedge clk) begin
    string taken;
    #(period_ns * 0.25 * 1ns);
    if (counting && entry_watch) begin
      if (!rst_n && entry_fall < 0) entry_fall = cycle;
      if (rst_n && entry_fall >= 0 && entry_rise < 0) entry_rise = cycle;
      if (entry_fall >= 0 && cycle >= entry_fall + 3 && (entry_rise < 0 || cycle <= entry_rise + 2)) begin
        taken = "";
        if (axi_awvalid && axi_awready) taken = {taken, " AW"};
        if (axi_wvalid && axi_wready)   taken = {taken, " W"};
        if (axi_arvalid && axi_arready) taken = {taken, " AR"};
        if (!reg_clk && taken != "") begin
          fail($sformatf("AXI%s handshake on reg_clk edge %0d, edge f+%0d of a core reset with rst_n low from cycle f = %0d",
                         taken, cycle + 1, cycle + 1 - entry_fall, entry_fall));
        end else if (axi_awready || axi_wready || axi_arready) begin
          fail($sformatf("AXI ready high (aw %0b w %0b ar %0b) in cycle f+%0d of a core reset with rst_n low from cycle f = %0d",
                         axi_awready, axi_wready, axi_arready, cycle - entry_fall, entry_fall));
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------

  // First cycle from `from` on after which reg_clk rises. The AXI master
  // drives a new access only in such a cycle, and only once it is idle.
  function automatic int offer_cycle(int from);
    return (((from - cycle) % 2 == 0) == !reg_clk) ? from : from + 1;
  endfunction

  task automatic initial_reset();
    reset_model();
    clear_monitor();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    while (!reg_clk) @(negedge clk);
    rst_n         = 1'b1;
    reg_rst_n     = 1'b1;
    cycle         = 0;
    counting      = 1'b1;
    epoch_release = 0;
  endtask

  // Holds rst_n low for `hold` cycles from the next falling edge and rebuilds
  // the model at the release.
  task automatic core_reset(input int hold);
    int start;
    @(negedge clk);
    rst_n       = 1'b0;
    start       = cycle;
    flush_cycle = start + RESET_GRACE;
    begin
      int later [$];
      foreach (trig_mask_at[key]) if (key > start) later.push_back(key);
      foreach (later[i]) trig_mask_at.delete(later[i]);
    end
    for (int c = 0; c < CHANNELS; c++) ch_mode[c] = MODE_OFF;
    $display("NOTE core reset from cycle %0d", start);
    wait_cycles(4);
    axi_ready_low = 1'b1;
    wait_until(start + hold);
    while (!reg_clk) @(negedge clk);
    axi_ready_low = 1'b0;
    rst_n         = 1'b1;
    reset_model();
    epoch_release = cycle;
    $display("NOTE core reset released at cycle %0d", cycle);
  endtask

  task automatic reg_reset(input int hold);
    @(negedge clk);
    reg_rst_n = 1'b0;
    $display("NOTE register reset from cycle %0d", cycle);
    wait_cycles(2 * hold);
    while (!reg_clk) @(negedge clk);
    reg_rst_n = 1'b1;
    $display("NOTE register reset released at cycle %0d", cycle);
  endtask

  task automatic trigger_at(input int at, input logic [3:0] mask, input logic [15:0] pos,
                            input int round = 0, input logic [7:0] outcome = 8'h00);
    if (at <= cycle) fail($sformatf("bench: trigger planned for past cycle %0d", at));
    trig_mask_at[at]   = mask;
    trig_pos_at[at]    = pos;
    trig_expect_at[at] = outcome;
    if (round != 0) trig_round_at[at] = round;
  endtask

  function automatic logic [15:0] random_positions();
    return 16'(random_next());
  endfunction

  task automatic load_timestamp();
    logic [47:0] value = {16'(random_next()), 32'(random_next())};
    ts_value_at[cycle + 1] = value;
    wait_cycles(4);
  endtask

  task automatic configure(input int channel, input int length, input int pretrig);
    axi_write(addr_config(channel), {17'd0, 7'(pretrig), 3'd0, 5'(length)});
    cfg_length[channel]  = length;
    cfg_pretrig[channel] = pretrig;
  endtask

  task automatic set_delay(input int band, input int delay);
    axi_write(addr_band(band, 0), 32'(delay));
    band_delay[band] = delay;
  endtask

  task automatic random_delays();
    for (int b = 0; b < BANDS; b++) set_delay(b, random_range(0, 511));
  endtask

  // Writes CONTROL. A channel that leaves IDLE starts its run somewhere
  // between the write and its response.
  task automatic set_run(input logic [3:0] mask, input logic [3:0] continuing = 4'b0000);
    int low;
    for (int c = 0; c < CHANNELS; c++) if (mask[c] != run_bits[c]) ch_mode[c] = MODE_UNSURE;
    low = cycle;
    for (int c = 0; c < CHANNELS; c++) if (mask[c] && !run_bits[c] && !continuing[c]) start_low[c] = low;
    axi_write(ADDR_CONTROL, {28'd0, mask});
    for (int c = 0; c < CHANNELS; c++) begin
      start_low[c] = -1;
      if (mask[c] && !run_bits[c] && continuing[c]) begin
        ch_mode[c] = MODE_RUN;
      end else if (mask[c] && !run_bits[c]) begin
        ch_mode[c]          = MODE_RUN;
        write_stop[c]       = -1;
        run_low[c]          = low;
        run_high[c]         = cycle;
        run_prior_unsure[c] = 1'b0;
      end else if (!mask[c] && run_bits[c]) begin
        ch_mode[c] = MODE_OFF;
      end
      run_bits[c] = mask[c];
    end
  endtask

  // Polls STATE until the channels in `mask` are IDLE. After a stop a
  // channel passes DRAIN_WRITE and DRAIN_READ in that order.
  task automatic wait_idle(input logic [3:0] mask);
    logic [31:0] state;
    int          order [4] = '{2, 0, 0, 1};
    int          last  [CHANNELS];
    bit          done;
    for (int c = 0; c < CHANNELS; c++) last[c] = 0;
    do begin
      axi_read(ADDR_STATE, state);
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c]) begin
          if (order[state[2*c +: 2]] < last[c]) begin
            fail($sformatf("ch %0d: STATE went back to %0d after a stop", c, state[2*c +: 2]));
          end
          if (state[2*c +: 2] == 2'd1) fail($sformatf("ch %0d: STATE is RUN after a stop", c));
          last[c] = order[state[2*c +: 2]];
          if (state[2*c +: 2] != 2'd0) done = 1'b0;
        end
      end
      if (!done) wait_cycles(16);
    end while (!done);
  endtask

  // Polls STATE until the channels in `mask` have left DRAIN_WRITE, after
  // which their rings keep every word until the next run start.
  task automatic wait_writes_off(input logic [3:0] mask);
    logic [31:0] state;
    logic [3:0]  left;
    do begin
      axi_read(ADDR_STATE, state);
      left = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c] && (state[2*c +: 2] == 2'd1 || state[2*c +: 2] == 2'd2)) left[c] = 1'b1;
        if (mask[c] && !left[c] && write_stop[c] < 0) write_stop[c] = cycle;
      end
      if (left != '0) wait_cycles(16);
    end while (left != '0);
  endtask

  // Waits until every accepted trigger has its record and both ports are idle.
  task automatic wait_drain(input int limit = 2000);
    int deadline = cycle + limit;
    bit busy;
    foreach (trig_mask_at[key]) if (key + limit > deadline) deadline = key + limit;
    do begin
      @(negedge clk);
      busy = trig_pending_after(cycle);
      for (int p = 0; p < PORTS; p++) begin
        if (rx_busy[p]) busy = 1'b1;
        for (int i = 0; i < port_queue[p].size(); i++) if (port_queue[p][i].decision != DECIDE_MAYBE) busy = 1'b1;
      end
    end while (busy && cycle < deadline);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_busy[p]) fail($sformatf("port %0d: record of ch %0d trig %0d not finished", p,
                                     rx_entry[p].channel, rx_entry[p].cycle));
      while (port_queue[p].size() > 0) begin
        if (port_queue[p][0].decision == DECIDE_MAYBE) begin
          resolve_refused(port_queue[p][0]);
        end else begin
          fail($sformatf("port %0d: no record for the trigger of ch %0d at cycle %0d", p,
                         port_queue[p][0].channel, port_queue[p][0].cycle));
          accepted_count[port_queue[p][0].channel]--;
        end
        void'(port_queue[p].pop_front());
      end
    end
  endtask

  function automatic bit trig_pending_after(int now);
    foreach (trig_mask_at[key]) if (key >= now) return 1'b1;
    return 1'b0;
  endfunction

  // Counters, occupancy, state and interrupt status against the model.
  task automatic check_registers();
    logic [31:0] data;
    logic [31:0] expected_irq = '0;
    logic [3:0]  stopped = '0;
    for (int c = 0; c < CHANNELS; c++) if (!run_bits[c]) stopped[c] = 1'b1;
    wait_idle(stopped);
    axi_read(ADDR_STATE, data);
    for (int c = 0; c < CHANNELS; c++) begin
      if (data[2*c +: 2] != (run_bits[c] ? 2'd1 : 2'd0)) begin
        fail($sformatf("ch %0d: STATE %0d, expected %0d", c, data[2*c +: 2], run_bits[c]));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      axi_check(addr_records(c), 32'(completed_count[c] % 65536), $sformatf("CH_RECORDS(%0d)", c));
      axi_check(addr_dropped(c), 32'(refused_count[c] % 65536), $sformatf("CH_DROPPED(%0d)", c));
      axi_check(addr_occupancy(c), 32'd0, $sformatf("CH_OCCUPANCY(%0d)", c));
      expected_irq[c]     = irq_done[c];
      expected_irq[4 + c] = irq_overrun[c];
      expected_irq[8 + c] = irq_refused[c];
    end
    axi_check(ADDR_IRQ_STATUS, expected_irq, "IRQ_STATUS");
    if (irq !== |(expected_irq & 32'(irq_enable_bits))) begin
      fail($sformatf("irq is %0b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, expected_irq, irq_enable_bits));
    end
    for (int b = 0; b < BANDS; b++) begin
      axi_read(addr_band(b, 3), data);
      if (data[31:16] != 0 || int'(data[15:0]) < gap_min[b] || int'(data[15:0]) > gap_max[b]) begin
        fail($sformatf("band %0d: GAPS reads %0d, expected %0d to %0d", b, data, gap_min[b], gap_max[b]));
      end
      gap_min[b] = 0;
      gap_max[b] = 0;
      axi_read(addr_band(b, 2), data);
      if (data[31:16] != 0 || int'(data[15:0]) < overrun_min[b] || int'(data[15:0]) > overrun_max[b]) begin
        fail($sformatf("band %0d: OVERRUNS reads %0d, expected %0d to %0d", b, data, overrun_min[b], overrun_max[b]));
      end
      overrun_min[b] = 0;
      overrun_max[b] = 0;
      axi_check(addr_band(b, 3), 32'd0, $sformatf("band %0d GAPS after its read", b));
      axi_check(addr_band(b, 2), 32'd0, $sformatf("band %0d OVERRUNS after its read", b));
      axi_check(addr_band(b, 1), 32'd0, $sformatf("band %0d STATUS", b));
    end
  endtask

  // Reset, then a timestamp load once the synchronized reset has ended.
  task automatic start_test(input int limit);
    watchdog = limit;
    initial_reset();
    $display("TEST %s seed %0d", test_name, seed);
    wait_cycles(16);
    load_timestamp();
  endtask

  // ------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------

  task automatic test_workload();
    int   first;
    real  figure;
    real  port_figure;
    start_test(9000);
    for (int c = 0; c < CHANNELS; c++) configure(c, 31, 64);
    random_delays();
    set_run(4'hF);
    first = cycle + 180;
    for (int k = 0; k < 48; k++) trigger_at(first + 130 * k, 4'hF, random_positions(), k + 1);
    wait_drain();
    figure = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      if (round9_header[p] < 0 || round48_last[p] < 0) begin
        fail($sformatf("port %0d: segment 9 or 48 missing, no throughput figure", p));
      end else begin
        port_figure = real'(round48_last[p] - round9_header[p] + 1) / 40.0;
        $display("NOTE port %0d: %0.3f cycles per segment", p, port_figure);
        if (port_figure > figure) figure = port_figure;
      end
    end
    $display("FIGURE segment_cycles %0.3f", figure);
    $display("FIGURE overruns %0d", overrun_records);
    check_registers();
  endtask

  task automatic test_idle();
    start_test(4000);
    axi_check(ADDR_ID, ID_VALUE, "ID");
    wait_until(2400);
    axi_check(ADDR_STATE, 32'd0, "STATE");
    check_registers();
    if (records_total != 0) fail("records left while acquisition was stopped");
  endtask

  task automatic test_partial();
    int first;
    start_test(4800);
    configure(0, 31, 64);
    configure(1, 31, 64);
    for (int b = 0; b < 4; b++) set_delay(b, random_range(0, 511));
    set_run(4'b0011);
    first = cycle + 180;
    for (int k = 0; k < 12; k++) trigger_at(first + 260 * k, 4'b0011, random_positions());
    wait_drain();
    check_registers();
  endtask

  task automatic test_latency();
    int first;
    start_test(2000);
    for (int c = 0; c < CHANNELS; c++) configure(c, 7, 60);
    random_delays();
    set_run(4'hF);
    first = cycle + 160;
    trigger_at(first,       4'b0001, random_positions());
    trigger_at(first + 60,  4'b0010, random_positions());
    trigger_at(first + 120, 4'b0100, random_positions());
    trigger_at(first + 180, 4'b1000, random_positions());
    trigger_at(first + 240, 4'b0101, random_positions());
    trigger_at(first + 300, 4'b1010, random_positions());
    wait_drain();
    if (latency_records == 0) fail("no record qualified for the latency figure");
    $display("NOTE %0d records measured for latency", latency_records);
    $display("FIGURE latency_cycles %0d", latency_max);
    check_registers();
  endtask

  task automatic test_core_reset();
    int          first;
    int          id;
    logic [31:0] data;
    start_test(3400);
    for (int c = 0; c < CHANNELS; c++) configure(c, 7, 16);
    for (int b = 0; b < BANDS; b++) set_delay(b, 40 + 50 * b);
    set_run(4'hF);
    first = cycle + 100;
    for (int k = 0; k < 5; k++) trigger_at(first + 40 * k, 4'hF, random_positions());

    // partition read in flight when the reset starts
    wait_until(first + 4 * 40 + 8);
    id = axi_submit(AXI_READ, addr_band(5, 0), '0, RESP_SLVERR);
    wait (axi_accepted >= id);
    fork
      core_reset(16);
    join_none
    wait (rst_n == 1'b0);
    trigger_at(cycle + 3, 4'hF, random_positions());
    axi_wait(id);

    // a write offered during the reset is taken only after it
    id = axi_submit(AXI_WRITE, addr_config(3), 32'h0000_0505, RESP_OKAY);
    wait (rst_n == 1'b1);
    axi_wait(id);
    cfg_length[3]  = 5;
    cfg_pretrig[3] = 5;
    axi_check(addr_config(3), 32'h0000_0505, "CH_CONFIG(3) written across the core reset");
    axi_check(addr_config(1), 32'h0000_001F, "CH_CONFIG(1) after core reset");
    axi_check(addr_band(5, 0), 32'd0, "band 5 DELAY after core reset");
    axi_check(ADDR_STATE, 32'd0, "STATE after core reset");
    axi_check(addr_records(0), 32'd0, "CH_RECORDS(0) after core reset");
    axi_check(addr_dropped(0), 32'd0, "CH_DROPPED(0) after a trigger during the core reset");

    // channels are IDLE after the reset, so a trigger is refused
    trigger_at(cycle + 2, 4'b0100, random_positions());
    wait_cycles(10);

    // partition write in flight when a second reset starts
    wait_cycles(20);
    id = axi_submit(AXI_WRITE, addr_band(2, 0), 32'd99, RESP_SLVERR);
    wait (axi_accepted >= id);
    fork
      core_reset(12);
    join_none
    wait (rst_n == 1'b0);
    axi_wait(id);
    wait (rst_n == 1'b1);
    axi_check(addr_band(2, 0), 32'd0, "band 2 DELAY after a core reset cut its write");

    // acquisition again
    load_timestamp();
    for (int c = 0; c < CHANNELS; c++) configure(c, 7, 16);
    random_delays();
    set_run(4'hF);
    first = cycle + 100;
    for (int k = 0; k < 6; k++) trigger_at(first + 40 * k, 4'hF, random_positions());
    wait_drain();
    check_registers();
  endtask

  task automatic test_reg_reset();
    int          first;
    int          id;
    int          first_id;
    int          at;
    logic [31:0] data;
    start_test(3200);
    for (int c = 0; c < CHANNELS; c++) configure(c, 7, 16 + c);
    for (int b = 0; b < BANDS; b++) set_delay(b, 17 + 61 * b);
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_000F);
    irq_enable_bits = 32'h0000_000F;
    set_run(4'hF);
    first = cycle + 100;
    for (int k = 0; k < 16; k++) trigger_at(first + 40 * k, 4'hF, random_positions());

    // partition read in flight when the reset starts
    wait_until(first + 6 * 40 + 10);
    id = axi_submit(AXI_READ, addr_band(6, 0), '0, RESP_OKAY);
    wait (axi_accepted >= id);
    fork
      reg_reset(8);
    join_none
    wait (reg_rst_n == 1'b0);

    // offered in the first register cycle after the release
    id = axi_submit(AXI_READ, addr_config(2), '0, RESP_OKAY);
    axi_wait(id);
    if (axi_result_data[id] !== 32'h0000_1207) begin
      fail($sformatf("first read after the register reset: CH_CONFIG(2) reads %h, expected 00001207", axi_result_data[id]));
    end
    axi_check(addr_band(6, 0), 32'(band_delay[6]), "band 6 DELAY after register reset");
    axi_check(ADDR_STATE, 32'h0000_0055, "STATE after register reset");
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_0003);
    irq_enable_bits = 32'h0000_0003;
    axi_check(ADDR_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE");

    // top register write in flight; it rewrites the value held, so either
    // outcome leaves the register as it was
    axi_stall_max = 2;
    id = axi_submit(AXI_WRITE, ADDR_IRQ_ENABLE, 32'h0000_0003, RESP_OKAY);
    wait (axi_accepted >= id);
    fork
      reg_reset(8);
    join_none
    wait (reg_rst_n == 1'b0);
    id = axi_submit(AXI_READ, addr_band(6, 0), '0, RESP_OKAY);
    first_id = id;
    axi_wait(id);
    if (axi_result_data[id] !== 32'(band_delay[6])) begin
      fail($sformatf("first read after the second register reset: band 6 DELAY reads %h", axi_result_data[id]));
    end
    axi_check(ADDR_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE after a write cut by the register reset");
    axi_stall_max = 0;
    wait_drain();

    // a clearing read just before a register reset is not repeated by it;
    // the read is the odd access since the last reset, so that its
    // sequence bit is still set when the reset clears the core side's bit
    if ((axi_issued - first_id) % 2 == 1) axi_check(ADDR_ID, ID_VALUE, "ID");
    axi_read(addr_band(0, 3), data);
    gap_min[0] = 0;
    gap_max[0] = 0;
    at = cycle + 40;
    invalid_beats[(at - 24) * BANDS + 0] = 1'b1;
    trigger_at(at, 4'b0001, random_positions());
    wait_drain();
    expect_status(at, 0, 2'b01, "gap counted after a clearing read");
    reg_reset(8);
    check_registers();
  endtask

  task automatic test_backpressure();
    int         first;
    logic [3:0] mask;
    start_test(5000);
    for (int c = 0; c < CHANNELS; c++) configure(c, 31, 64);
    random_delays();
    set_run(4'hF);
    first = cycle + 180;
    for (int k = 0; k < 6; k++) trigger_at(first + 170 * k, 4'hF, random_positions());

    // record n of a port is stalled after beat b (0 is the header)
    stall_plan[0 * 1000000 + 0 * 1000 + 10] = 1;
    stall_plan[0 * 1000000 + 1 * 1000 + 0]  = 3;
    stall_plan[0 * 1000000 + 2 * 1000 + 32] = 3;
    stall_plan[0 * 1000000 + 3 * 1000 + 20] = 50;
    stall_plan[0 * 1000000 + 5 * 1000 + 33] = 1;
    stall_plan[0 * 1000000 + 6 * 1000 + 63] = 50;
    stall_plan[1 * 1000000 + 0 * 1000 + 5]  = 3;
    stall_plan[1 * 1000000 + 1 * 1000 + 31] = 1;
    stall_plan[1 * 1000000 + 2 * 1000 + 40] = 50;
    stall_plan[1 * 1000000 + 4 * 1000 + 1]  = 1;
    stall_plan[1 * 1000000 + 5 * 1000 + 62] = 3;
    stall_plan[1 * 1000000 + 7 * 1000 + 12] = 50;

    // random ready for the last two rounds
    for (int p = 0; p < PORTS; p++) begin
      random_from[p]   = first + 170 * 4;
      random_until[p]  = first + 170 * 6 + 100;
      ready_percent[p] = 65;
    end
    wait_drain();

    // random short records, ready and invalid beats on every channel
    for (int c = 0; c < CHANNELS; c++) configure(c, random_range(0, 7), random_range(0, 40));
    first = cycle + 10;
    for (int p = 0; p < PORTS; p++) begin
      random_from[p]   = first;
      random_until[p]  = first + 1600;
      ready_percent[p] = 85;
    end
    for (int at = first; at < first + 1500; at++) begin
      mask = 4'b0000;
      for (int c = 0; c < CHANNELS; c++) if (random_range(0, 39) == 0) mask[c] = 1'b1;
      if (mask != 4'b0000) trigger_at(at, mask, random_positions());
      for (int b = 0; b < BANDS; b++) if (random_range(0, 699) == 0) invalid_beats[at * BANDS + b] = 1'b1;
    end
    wait_drain();
    check_registers();
  endtask

  // Checks that a scenario produced the status it was built for.
  function automatic void expect_status(int at, int channel, logic [1:0] status, string what);
    int key = at * CHANNELS + channel;
    if (!status_by_trigger.exists(key)) begin
      fail($sformatf("%s: no record of ch %0d trig %0d", what, channel, at));
    end else if (status_by_trigger[key] != status) begin
      fail($sformatf("%s: ch %0d trig %0d left with status %0d, expected %0d",
                     what, channel, at, status_by_trigger[key], status));
    end
  endfunction

  // Checks that a record held words whose data the bench compared.
  function automatic void expect_data(int at, int channel, string what);
    int key = at * CHANNELS + channel;
    if (!data_by_trigger.exists(key)) begin
      fail($sformatf("%s: no record of ch %0d trig %0d", what, channel, at));
    end else if (data_by_trigger[key] == 0) begin
      fail($sformatf("%s: ch %0d trig %0d left with no word of known data", what, channel, at));
    end else begin
      $display("NOTE %s: ch %0d trig %0d, %0d words of data checked", what, channel, at, data_by_trigger[key]);
    end
  endfunction

  // Checks that a record sent zero gap words ahead of its trigger word.
  function automatic void expect_early_gaps(int at, int channel, string what);
    int key = at * CHANNELS + channel;
    if (!early_gap_by_trigger.exists(key)) begin
      fail($sformatf("%s: no record of ch %0d trig %0d", what, channel, at));
    end else if (early_gap_by_trigger[key] == 0) begin
      fail($sformatf("%s: ch %0d trig %0d sent no gap word before its trigger word", what, channel, at));
    end else begin
      $display("NOTE %s: ch %0d trig %0d, %0d gap words of zeros before the trigger word",
               what, channel, at, early_gap_by_trigger[key]);
    end
  endfunction

  task automatic test_status();
    int first;
    int at;
    int stop_call;
    int reader_word;
    int writer_word;
    int delay_max;
    int last_at;
    int lead;
    int position;
    start_test(26000);
    configure(0, 31, 4);
    configure(1, 15, 40);
    configure(2, 15, 32);
    configure(3, 31, 32);
    random_delays();
    set_delay(1, 21);
    set_delay(4, 325);
    set_run(4'hF);
    first = cycle + 150;

    // gap after the header on rec0, invalid beat inside the pre-trigger window on rec1
    invalid_after_header[0] = 1;
    trigger_at(first, 4'b0001, random_positions());
    invalid_beats[(first + 20) * BANDS + 4] = 1'b1;
    invalid_beats[(first + 20) * BANDS + 0] = 1'b1;
    trigger_at(first + 40, 4'b0100, random_positions());
    trigger_at(first + 150, 4'b0011, random_positions());
    wait_drain();
    expect_status(first, 0, 2'b01, "band_valid low after the header");
    expect_status(first + 40, 2, 2'b01, "band_valid low before the trigger");
    expect_early_gaps(first + 40, 2, "band_valid low before the trigger");
    expect_status(first + 150, 0, 2'b00, "clean record");

    // overrun under long back-pressure on both ports
    configure(0, 31, 32);
    at = cycle + 20;
    for (int p = 0; p < PORTS; p++) begin
      ready_low_from[p]  = at - 2;
      ready_low_until[p] = at + 720;
    end
    trigger_at(at, 4'b1001, random_positions());
    wait_drain();
    expect_status(at, 0, 2'b10, "back-pressure past a ring lap");
    expect_status(at, 3, 2'b10, "back-pressure past a ring lap");
    at = cycle + 10;
    trigger_at(at, 4'b1001, random_positions());
    wait_drain();
    expect_status(at, 0, 2'b00, "record after an overrun");
    expect_status(at, 3, 2'b00, "record after an overrun");

    // an invalid beat in ring row 117 of band 0, which no other scenario
    // fixes, read back as a gap word
    position = modulo((16 * modulo(cycle + k_value, 2048) - band_delay[0]) / 32 + 24, 1024);
    position = position + modulo(117 - position, 256);
    at = word_arrival(position, band_delay[0], cycle + 300);
    invalid_beats[at * BANDS + 0] = 1'b1;
    trigger_at(at + 20, 4'b0001, random_positions());
    wait_drain();
    expect_status(at + 20, 0, 2'b01, "band_valid low in ring row 117");
    expect_early_gaps(at + 20, 0, "band_valid low in ring row 117");

    // every channel stops and restarts with a changed coarse delay, and
    // triggers right after the start reach back over the end of the run
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < BANDS; b++) set_delay(b, (band_delay[b] + 16) % 512);
      wait_cycles(150);
      for (int c = 0; c < CHANNELS; c++) configure(c, 31, 44);
      stop_call = cycle;
      set_run(4'b0000);
      wait_idle(4'hF);
      set_run(4'hF);
      at = cycle + 1;
      trigger_at(at, 4'hF, random_positions());
      trigger_at(at + 200, 4'hF, random_positions());
      $display("NOTE all channels stopped at cycle %0d and triggered %0d cycles later, right after the restart",
               stop_call, at - stop_call);
      wait_drain();
      for (int c = 0; c < CHANNELS; c++) begin
        expect_status(at, c, 2'b01, "trigger right after the run start");
        expect_early_gaps(at, c, "trigger right after the run start");
        expect_status(at + 200, c, 2'b00, "record inside the run");
      end
    end
    configure(0, 31, 32);

    // every pending entry of ch 0 is lapped twice behind a stalled port,
    // then the channel stops and the port resumes
    at = cycle + 20;
    ready_low_from[0]  = at - 2;
    ready_low_until[0] = at + 1350;
    for (int k = 0; k < PENDING_ENTRIES; k++) trigger_at(at + 4 * k, 4'b0001, random_positions());
    wait_until(at + 1250);
    stop_call = cycle;
    set_run(4'b1110);
    last_at     = at + 4 * (PENDING_ENTRIES - 1);
    reader_word = modulo((16 * modulo(last_at + k_value, 2048) + 15) / 32 - 32 + BUFFER_BOUND, 1024);
    delay_max   = (band_delay[0] > band_delay[1]) ? band_delay[0] : band_delay[1];
    writer_word = modulo((16 * modulo(stop_call + k_value, 2048) - delay_max) / 32 - 4, 1024);
    lead        = modulo(writer_word - reader_word, 1024);
    $display("NOTE writer at least %0d words past every stalled reader of ch 0 at the stop", lead);
    if (lead <= 512) fail("bench: the writer did not lap the stalled readers twice");
    wait_idle(4'b0001);
    wait_drain();
    for (int k = 0; k < PENDING_ENTRIES; k++) expect_status(at + 4 * k, 0, 2'b10, "reader lapped twice before a stop");

    // records held at the ports after their channels stopped keep their words
    set_run(4'b1111);
    configure(0, 31, 0);
    configure(2, 31, 0);
    at = cycle + 4;
    for (int p = 0; p < PORTS; p++) begin
      ready_low_from[p]  = at - 2;
      ready_low_until[p] = at + 900;
    end
    trigger_at(at, 4'b0101, random_positions());
    wait_until(at + 1);
    set_run(4'b1010);
    wait_writes_off(4'b0101);
    wait_idle(4'b0101);
    wait_drain();
    for (int c = 0; c < CHANNELS; c += 2) begin
      expect_status(at, c, 2'b00, "record held at the port after a stop");
      expect_data(at, c, "record held at the port after a stop");
    end

    // each pending entry of ch 0 in turn stalls after its 12th beat until
    // the writer overwrites the segment's first word, and no word leaves
    // after its own overwrite, so no record may carry overrun. Band 1 lags
    // by 511 samples, so that its words are overwritten 32 cycles later.
    configure(0, 31, 127);
    set_delay(0, 0);
    set_delay(1, 511);
    set_run(4'b1011);
    first = cycle + 300;
    lap_hold_beat[0]   = 12;
    lap_hold_margin[0] = 8;
    for (int k = 0; k < PENDING_ENTRIES; k++) trigger_at(first + 70 * k, 4'b0001, random_positions());
    wait_drain();
    lap_hold_beat[0] = -1;
    for (int k = 0; k < PENDING_ENTRIES; k++) begin
      expect_status(first + 70 * k, 0, 2'b00, "first word overwritten while its entry reads on");
      if (late_by_trigger.exists((first + 70 * k) * CHANNELS) && late_by_trigger[(first + 70 * k) * CHANNELS]) begin
        fail("bench: a word left after its overwrite in the stalled entries");
      end
    end

    // one-word segments of ch 0, 23 a round behind a port that resumes as
    // the writer reaches their words. Reads then take one segment every three
    // cycles and the writer laps one every two, so each round has one read in
    // the cycle after its word is overwritten, one entry earlier each round.
    // The samples repeat every lap, so the beats that overwrite the round's
    // words are invalid and a lapped word reads as zeros.
    configure(0, 0, 127);
    for (int round = 0; round < PENDING_ENTRIES; round++) begin
      int flagged = -1;
      at = cycle + 10;
      while (modulo(at + k_value, 8) != 0) at++;
      position = modulo(modulo(at + k_value, 2048) / 2 - 127 + 256, 1024);
      for (int c = word_arrival(position, band_delay[0], at + 264) - 1;
           c <= word_arrival(position + PENDING_ENTRIES - 2, band_delay[0], at + 264); c++) begin
        invalid_beats[c * BANDS + 0] = 1'b1;
      end
      ready_low_from[0]  = at - 2;
      ready_low_until[0] = at + 268;
      for (int k = 0; k < PENDING_ENTRIES - 1; k++) trigger_at(at + 2 * k, 4'b0001, random_positions());
      wait_drain();
      for (int k = PENDING_ENTRIES - 2; k >= 0; k--) begin
        if (status_by_trigger.exists((at + 2 * k) * CHANNELS) && status_by_trigger[(at + 2 * k) * CHANNELS][1]) flagged = k;
      end
      if (flagged <= 0) begin
        fail($sformatf("bench: lap round %0d, the writer lapped %s", round, flagged < 0 ? "no segment" : "every segment"));
      end
      if (round == 0) begin
        $display("NOTE lap rounds of ch 0: the first overrun of round 0 is segment %0d of %0d", flagged, PENDING_ENTRIES - 1);
      end
    end
    check_registers();
  endtask

  task automatic test_burst();
    logic [31:0] data;
    int          occupancy;
    int          at;
    int          refused  [CHANNELS];
    int          accepted [CHANNELS];
    logic [3:0]  mask;
    start_test(5400);
    configure(0, 0, 2);
    configure(1, 0, 3);
    configure(2, 0, 4);
    random_delays();
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    irq_enable_bits = 32'h0000_0F00;
    set_run(4'b0111);
    at = cycle + 80;
    ready_low_from[0]  = at - 5;
    ready_low_until[0] = 1 << 30;
    ready_low_from[1]  = at - 5;
    ready_low_until[1] = 1 << 30;
    // channel 2 starts one short, so that it can accept in the cycle of a refusal
    for (int k = 0; k < PENDING_ENTRIES; k++) begin
      trigger_at(at + 4 * k, (k == 0) ? 4'b0001 : (k % 3 == 0) ? 4'b0111 : 4'b0101, random_positions());
      if (k % 3 != 0) trigger_at(at + 4 * k + 1 + (k % 2), 4'b0010, random_positions());
    end
    trigger_at(at + 1, 4'b0010, random_positions());
    wait_until(at + 4 * PENDING_ENTRIES + 60);

    // the partitions answer while their links are stalled
    axi_read(addr_occupancy(0), data);
    occupancy = int'(data);
    for (int b = 0; b < 2; b++) begin
      axi_read(addr_band(b, 1), data);
      if (int'(data) > occupancy || data == 0) begin
        fail($sformatf("band %0d STATUS %0d while the port is stalled with occupancy %0d", b, data, occupancy));
      end
    end

    // fill every queue to its limit, then one trigger more is refused
    for (int c = 0; c < 3; c++) begin
      axi_read(addr_occupancy(c), data);
      occupancy = int'(data);
      if (occupancy > PENDING_ENTRIES || occupancy < PENDING_ENTRIES - 9) begin
        fail($sformatf("ch %0d: CH_OCCUPANCY %0d with up to %0d records waiting", c, occupancy, PENDING_ENTRIES));
      end
      while (occupancy < PENDING_ENTRIES && occupancy >= 0) begin
        trigger_at(cycle + 2, 4'(1 << c), random_positions(), 0, 8'(EXPECT_ACCEPT << (2 * c)));
        wait_cycles(30);
        axi_read(addr_occupancy(c), data);
        if (int'(data) != occupancy + 1) fail($sformatf("ch %0d: CH_OCCUPANCY %0d after an accepted trigger, expected %0d",
                                                        c, data, occupancy + 1));
        occupancy = int'(data);
      end
      if (c == 0) begin
        axi_read(addr_occupancy(2), data);
        if (int'(data) >= PENDING_ENTRIES) fail("ch 2: queue full before the mixed trigger");
        trigger_at(cycle + 2, 4'b0101, random_positions(), 0, 8'(EXPECT_REFUSE | (EXPECT_ACCEPT << 4)));
        wait_cycles(30);
        axi_check(addr_occupancy(2), data + 1, "CH_OCCUPANCY(2) after accepting beside a refusal");
      end else begin
        trigger_at(cycle + 2, 4'(1 << c), random_positions(), 0, 8'(EXPECT_REFUSE << (2 * c)));
        wait_cycles(30);
      end
      axi_check(addr_occupancy(c), 32'(PENDING_ENTRIES), $sformatf("CH_OCCUPANCY(%0d) after a refusal", c));
      axi_check(addr_dropped(c), 32'd1, $sformatf("CH_DROPPED(%0d)", c));
      $display("NOTE ch %0d: %0d triggers with its port stalled, %0d refused", c,
               accepted_count[c] + refused_count[c], refused_count[c]);
      if (accepted_count[c] + refused_count[c] <= PENDING_ENTRIES) begin
        fail($sformatf("ch %0d: no more triggers than pending entries while the port was stalled", c));
      end
    end
    axi_check(ADDR_IRQ_STATUS, 32'h0000_0700, "IRQ_STATUS after the refusals");
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low after refused triggers with their enables set");

    // ports ready again, every record leaves in order
    ready_low_until[0] = cycle + 1;
    ready_low_until[1] = cycle + 1;
    wait_drain();
    trigger_at(cycle + 5, 4'b0111, random_positions());
    wait_drain();
    check_registers();
    axi_write(ADDR_IRQ_STATUS, 32'h0000_0FFF);
    for (int c = 0; c < CHANNELS; c++) begin
      irq_done[c]    = 1'b0;
      irq_overrun[c] = 1'b0;
      irq_refused[c] = 1'b0;
    end
    axi_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing");
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");

    // two-word segments at full occupancy, each high-band word crossing
    // long before its low-band word, which the larger group delay holds
    // back: channel 0 alone, then all four
    set_run(4'b0000);
    wait_idle(4'hF);
    for (int c = 0; c < CHANNELS; c++) begin
      configure(c, 1, 0);
      set_delay(2 * c, 511);
      set_delay(2 * c + 1, 0);
    end
    set_run(4'hF);
    for (int round = 0; round < 2; round++) begin
      mask = (round == 0) ? 4'b0001 : 4'hF;
      for (int c = 0; c < CHANNELS; c++) begin
        refused[c]  = refused_count[c];
        accepted[c] = accepted_count[c];
      end
      at = cycle + 10;
      for (int k = 0; k < 3 * PENDING_ENTRIES; k++) trigger_at(at + k, mask, random_positions());
      wait_drain();
      for (int c = 0; c < CHANNELS; c++) begin
        if (!mask[c]) continue;
        refused[c]  = refused_count[c] - refused[c];
        accepted[c] = accepted_count[c] - accepted[c];
        $display("NOTE ch %0d: %0d two-word records and %0d refusals in %0d triggers on consecutive cycles",
                 c, accepted[c], refused[c], 3 * PENDING_ENTRIES);
        if (refused[c] == 0 || accepted[c] < PENDING_ENTRIES) begin
          fail($sformatf("ch %0d: the queue never filled in the burst of two-word records", c));
        end
        for (int k = 0; k < 3 * PENDING_ENTRIES; k++) begin
          if (status_by_trigger.exists((at + k) * CHANNELS + c)) expect_status(at + k, c, 2'b00, "two-word record at full occupancy");
        end
      end
    end
    check_registers();
  endtask

  task automatic test_phases();
    int first;
    start_test(3200);
    for (int c = 0; c < CHANNELS; c++) configure(c, 31, 60);
    for (int b = 0; b < BANDS; b++) set_delay(b, random_range(0, 511));
    set_run(4'hF);
    first = cycle + 200;
    require_streaming = 1'b1;
    // 101 cycles apart, so the trigger beat takes every value modulo 8
    for (int k = 0; k < 8; k++) trigger_at(first + 101 * k, 4'hF, random_positions());
    wait_drain();
    for (int i = 0; i < 8; i++) begin
      if (!phase_seen[i]) fail($sformatf("no record started at word phase %0d with beat parity %0d", i % 4, i / 4));
    end
    check_registers();
  endtask

  task automatic test_config();
    logic [31:0] data;
    int          id;
    int          at;
    int          expect_gap_at;
    int          later_at;
    start_test(5000);

    // registers while stopped
    axi_check(ADDR_ID, ID_VALUE, "ID");
    axi_check(12'h003, ID_VALUE, "ID at byte address 003");
    axi_check(addr_config(3), 32'h0000_001F, "CH_CONFIG(3) reset value");
    axi_check(addr_band(0, 0), 32'd0, "band 0 DELAY reset value");
    axi_check(addr_band(2, 5), 32'd0, "band 2 index 5");
    axi_stall_max = 3;
    axi_check(12'h060, 32'd0, "unmapped 060");
    axi_check(12'h180, 32'd0, "unmapped 180");
    axi_check(12'hFFC, 32'd0, "unmapped ffc");
    axi_write(12'h060, 32'hFFFF_FFFF);
    axi_check(12'h060, 32'd0, "unmapped 060 after a write");
    axi_write(addr_config(1), 32'hFFFF_FFFF);
    axi_check(addr_config(1), 32'h0000_7F1F, "CH_CONFIG(1) all ones");

    id = axi_submit(AXI_WRITE_AW_FIRST, addr_config(0), 32'h0000_140F, RESP_OKAY);
    axi_wait(id);
    cfg_length[0]  = 15;
    cfg_pretrig[0] = 20;
    id = axi_submit(AXI_WRITE_W_FIRST, addr_config(1), 32'h0000_0A0F, RESP_OKAY);
    axi_wait(id);
    cfg_length[1]  = 15;
    cfg_pretrig[1] = 10;
    id = axi_submit(AXI_PAIR, addr_config(2), 32'h0000_0909, RESP_OKAY);
    axi_wait(id);
    if (axi_result_data[id] !== 32'h0000_0909) begin
      fail($sformatf("read offered with a write returned %h, expected the written 00000909", axi_result_data[id]));
    end
    cfg_length[2]  = 9;
    cfg_pretrig[2] = 9;
    axi_check(addr_config(0), 32'h0000_140F, "CH_CONFIG(0)");
    axi_check(addr_config(1), 32'h0000_0A0F, "CH_CONFIG(1)");
    set_delay(0, 3);
    set_delay(1, 77);
    set_delay(2, 200);
    set_delay(3, 466);
    axi_write(addr_band(3, 1), 32'hFFFF_FFFF);
    axi_check(addr_band(3, 0), 32'd466, "band 3 DELAY");
    axi_check(addr_band(1, 0), 32'd77, "band 1 DELAY");
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    axi_check(ADDR_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE");
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
    axi_stall_max = 0;

    // stop in the middle of a record
    set_run(4'b0011);
    at = cycle + 120;
    trigger_at(at, 4'b0001, random_positions());
    wait (rx_busy[0] && rx_entry[0].channel == 0 && rx_index[0] >= 8);
    set_run(4'b0010);
    trigger_at(cycle + 3, 4'b0001, random_positions());
    wait_idle(4'b0001);
    wait_drain();
    expect_status(at, 0, 2'b00, "stop in the middle of a record");

    // stop right after a trigger whose later words are not yet written
    configure(1, 31, 1);
    at = cycle + 20;
    trigger_at(at, 4'b0010, random_positions());
    wait_until(at + 1);
    set_run(4'b0000);

    // a run request while still writing continues the run without a new start
    axi_read(ADDR_STATE, data);
    if (data[3:2] != 2'd2) begin
      fail($sformatf("ch 1: STATE %0d %0d cycles after a stop, the segment of trig %0d is not yet written",
                     data[3:2], cycle - at, at));
    end
    set_run(4'b0010, 4'b0010);
    axi_check(ADDR_STATE, 32'h0000_0004, "STATE after a run request in DRAIN_WRITE");
    configure(1, 15, 40);
    trigger_at(cycle + 30, 4'b0010, random_positions());
    wait_cycles(40);
    set_run(4'b0000);
    wait_idle(4'b0010);
    wait_drain();
    expect_status(at, 1, 2'b00, "stop right after a trigger");

    // new configuration while stopped, then a restart
    configure(0, 7, 30);
    set_delay(0, 511);
    set_delay(1, 16);
    axi_check(addr_config(0), 32'h0000_1E07, "CH_CONFIG(0) while stopped");
    axi_check(addr_band(0, 0), 32'd511, "band 0 DELAY while stopped");
    set_run(4'b0011);
    trigger_at(cycle + 1, 4'b0001, random_positions());
    expect_gap_at = cycle + 1;
    at = cycle + 120;
    trigger_at(at, 4'b0011, random_positions());
    trigger_at(at + 60, 4'b0001, random_positions());
    trigger_at(at + 61, 4'b0010, random_positions());
    wait_drain();
    expect_status(expect_gap_at, 0, 2'b01, "trigger right after a restart reaches the previous run");

    // stop soon after a trigger with no pre-trigger, while the other channel
    // of the port runs on and the port is stalled until the segment is written
    configure(1, 31, 0);
    at = cycle + 4;
    trigger_at(at, 4'b0010, random_positions());
    trigger_at(at + 6, 4'b0001, random_positions());
    ready_low_from[0]  = at - 2;
    ready_low_until[0] = at + 400;
    wait_until(at + 1);
    set_run(4'b0001);
    axi_read(ADDR_STATE, data);
    if (data[3:0] != 4'b1001) begin
      fail($sformatf("STATE %h %0d cycles after stopping ch 1, expected ch 1 DRAIN_WRITE and ch 0 RUN",
                     data, cycle - at));
    end
    later_at = cycle + 2;
    trigger_at(later_at, 4'b0001, random_positions());
    wait_idle(4'b0010);
    wait_drain();
    expect_status(at, 1, 2'b00, "stop soon after a trigger with no pre-trigger");
    expect_data(at, 1, "stop soon after a trigger with no pre-trigger");
    expect_status(at + 6, 0, 2'b00, "other channel behind the stopped one");
    expect_status(later_at, 0, 2'b00, "other channel after the stop");

    // a configuration that ends later segments earlier, then a stop; the
    // first word has bit 6 set, so that an end off by 64 words is early
    configure(0, 31, 0);
    at = cycle + 4;
    while (modulo(at + k_value, 2048) % 256 < 128) at++;
    trigger_at(at, 4'b0001, random_positions());
    wait_until(at + 1);
    configure(0, 0, 127);
    later_at = cycle + 2;
    trigger_at(later_at, 4'b0001, random_positions());
    wait_cycles(3);
    set_run(4'b0000);
    $display("NOTE ch 0 stopped %0d cycles after a 32-word segment and %0d after a segment ending 126 words earlier",
             cycle - at, cycle - later_at);
    wait_idle(4'b0001);
    wait_drain();
    expect_status(at, 0, 2'b00, "drain after a configuration that ends later segments earlier");
    expect_data(at, 0, "drain after a configuration that ends later segments earlier");
    expect_status(later_at, 0, 2'b00, "segment ending 126 words before the trigger");

    // ch 3, idle until now, behind a stalled port: a five-word record whose
    // last low-band word waits in the link's output register, then a record
    // whose first low-band words queue behind it in the link buffer and
    // whose last one passes the emptied buffer as it is written
    configure(3, 4, 0);
    set_delay(6, 0);
    set_delay(7, 0);
    set_run(4'b1000);
    at = cycle + 40;
    ready_low_from[1]  = at - 2;
    ready_low_until[1] = 1 << 30;
    trigger_at(at, 4'b1000, random_positions());
    wait_until(at + 1);
    configure(3, 31, 0);
    later_at = cycle + 2;
    trigger_at(later_at, 4'b1000, random_positions());
    ready_low_until[1] = later_at + 12;
    wait_drain();
    expect_data(at, 3, "last low-band word held in the link register");
    expect_data(later_at, 3, "low-band words queued in the link buffer");
    axi_check(addr_occupancy(3), 32'd0, "CH_OCCUPANCY(3) after records with low-band words held in the link");
    set_run(4'b0000);
    check_registers();
  endtask

  task automatic test_restart();
    int first;
    int at;
    int base;
    start_test(13000);
    for (int c = 0; c < 3; c++) configure(c, 3, 24);
    configure(3, 5, 80);
    random_delays();
    set_run(4'b0111);
    first = cycle + 80;
    for (int k = 0; k < 24; k++) begin
      base = first + 100 * k;
      case (k % 4)
        0: trigger_at(base, 4'b0111, random_positions());
        1: begin
          trigger_at(base,     4'b0010, random_positions());
          trigger_at(base + 1, 4'b0001, random_positions());
          trigger_at(base + 2, 4'b0100, random_positions());
        end
        2: begin
          trigger_at(base,     4'b0001, random_positions());
          trigger_at(base + 1, 4'b0011, random_positions());
        end
        default: begin
          trigger_at(base,     4'b0100, random_positions());
          trigger_at(base + 2, 4'b0011, random_positions());
          trigger_at(base + 3, 4'b0100, random_positions());
        end
      endcase
    end

    // timestamp reload between triggers, and triggers in the cycles of a load
    wait_until(first + 100 * 12 + 40);
    ts_value_at[cycle + 1] = {24'(random_next()), 24'hFF_FFE0};
    wait_cycles(4);
    base = first + 100 * 16 + 50;
    ts_value_at[base] = {24'(random_next()), 24'hFF_FFFF};
    trigger_at(base,     4'b0001, random_positions());
    trigger_at(base + 1, 4'b0010, random_positions());
    trigger_at(base + 2, 4'b0100, random_positions());
    wait_until(first + 100 * 24);

    // channel 3 joins after the instant has wrapped
    set_run(4'b1111);
    at = cycle + 1;
    trigger_at(at,       4'b1000, random_positions());
    trigger_at(at + 200, 4'b1100, random_positions());
    trigger_at(at + 300, 4'b1000, random_positions());
    trigger_at(at + 301, 4'b0100, random_positions());
    trigger_at(at + 400, 4'b1000, random_positions());
    $display("NOTE ch 3 started at cycle %0d, its partitions idle since the delay writes, channels 0 to 2 running since cycle %0d",
             at - 1, first - 80);
    wait_drain();
    expect_status(at, 3, 2'b01, "first run of ch 3 since reset, trigger right after its start");
    expect_early_gaps(at, 3, "first run of ch 3 since reset, trigger right after its start");
    expect_data(at + 200, 3, "ch 3 started while channels 0 to 2 run");
    expect_data(at + 300, 3, "ch 3 started while channels 0 to 2 run");
    expect_data(at + 400, 3, "ch 3 started while channels 0 to 2 run");

    // records read as their words are written, first on their ports, with
    // stalls of 16 cycles while the readers keep pace with the writers, and
    // then with both ports ready
    for (int c = 0; c < CHANNELS; c++) configure(c, 31, 0);
    for (int round = 0; round < 4; round++) begin
      at = cycle + 4;
      trigger_at(at, (round % 2 == 0) ? 4'b1010 : 4'b0101, random_positions());
      for (int p = 0; p < PORTS; p++) begin
        for (int beat = 4 + round; beat < 64 && round < 2; beat += 12) begin
          stall_plan[p * 1000000 + port_started[p] * 1000 + beat] = 16;
        end
      end
      wait_drain();
      for (int c = 1 - round % 2; c < CHANNELS; c += 2) expect_data(at, c, "record read as it is written");
    end

    // after them, records whose words are all in the ring still stream
    // without a bubble
    for (int c = 0; c < CHANNELS; c++) configure(c, 15, 40);
    require_streaming = 1'b1;
    for (int round = 0; round < 2; round++) begin
      at = cycle + 4;
      trigger_at(at, (round == 0) ? 4'b1010 : 4'b0101, random_positions());
      wait_drain();
    end
    require_streaming = 1'b0;

    // ch 2 restarts 1,500 cycles after each stop, with a trigger in each of
    // the first cycles of the run, so that the first commands meet the
    // write position left by the previous run. Band 5's coarse delay of 31
    // and then 30 beats puts its first words after the run start and
    // alternates the parity of the beat at which its writes stopped.
    configure(2, 3, 0);
    set_delay(4, 0);
    for (int round = 0; round < 3; round++) begin
      set_run(4'b1011);
      wait_writes_off(4'b0100);
      base = cycle;
      wait_idle(4'b0100);
      set_delay(5, (round % 2 == 0) ? 496 : 480);
      wait_until(base + 1500);
      for (int k = 1; k <= 20; k++) trigger_at(cycle + k, 4'b0100, random_positions());
      set_run(4'b1111);
      wait_drain();
    end
    check_registers();
  endtask

  // A record of channel 2 gives the bench the instant offset, so that the
  // triggers refused before a later run start are told from the first one
  // accepted.
  task automatic learn_instant();
    configure(2, 0, 0);
    set_run(4'b0100);
    trigger_at(cycle + 40, 4'b0100, random_positions());
    wait_drain();
    set_run(4'b0000);
    wait_idle(4'b0100);
  endtask

  // Channel 1 stops with every band invalid from 4 to 19 cycles after the
  // stop's handshake, so that the last beats before its writes end are
  // invalid, and restarts with a trigger in every cycle from the CONTROL
  // write on. The first accepted trigger is judged in the first RUN cycle,
  // whose beat is the first one written, so its record is known word by
  // word: PRETRIG 0 takes it from the new run, PRETRIG 116 from before the
  // run start.
  task automatic test_restart_invalid();
    int stop_edge;
    int offer;
    int at;
    start_test(12000);
    learn_instant();
    set_delay(2, 511);
    set_delay(3, 331);
    for (int phase = 0; phase < 2; phase++) begin
      configure(1, 24, (phase == 0) ? 0 : 116);
      set_run(4'b0010);
      wait_cycles(200);

      // stop with invalid beats around the end of the writes
      fork
        set_run(4'b0000);
        begin
          @(write_taken);
          stop_edge = w_taken_edge;
          for (int c = stop_edge + 4; c <= stop_edge + 19; c++) begin
            for (int b = 0; b < BANDS; b++) invalid_beats[c * BANDS + b] = 1'b1;
          end
        end
      join
      wait_idle(4'b0010);

      // restart with a trigger in every cycle from the write on
      //
      // The restart distance sets where the first record lies against the
      // last word that the old run wrote: 64 to 194 words behind it with
      // PRETRIG 0, and 316 to 446 words behind it with PRETRIG 116. A write
      // position kept from the old run would therefore make the first words
      // look already written, or already overwritten.
      offer = offer_cycle(stop_edge + ((phase == 0) ? random_range(1640, 1900) : random_range(1360, 1620)));
      wait_until(offer - 1);
      for (int k = 0; k < 30; k++) trigger_at(offer + k, 4'b0010, random_positions());
      start_capture(0);
      set_run(4'b0010);
      $display("NOTE ch 1 stopped on edge %0d, restart offered in cycle %0d", stop_edge, offer);
      wait_drain();
      capture_on[0] = 1'b0;

      // first record, word by word
      at = first_record(1, offer, offer + 29);
      if (at <= offer) begin
        fail($sformatf("bench: first record of the restart at trig %0d, no refused trigger before it", at));
      end else begin
        check_exact(1, at, at + 1, $sformatf("restart after invalid beats, PRETRIG %0d", cfg_pretrig[1]));
      end
      set_run(4'b0000);
      wait_idle(4'b0010);
    end
    check_registers();
  endtask

  // Channel 1 restarts exactly 2,048 and then 4,096 cycles after a stop,
  // counted between the CONTROL handshakes, so that the first beat written
  // in the new run has the instant after that of the last beat written in
  // the old one. Band 2's coarse delay of 7 beats puts the two into the odd
  // and even half of one ring word, which must leave as a gap word.
  task automatic test_restart_lap();
    int stop_edge;
    int offer;
    int at;
    int split;
    int position;
    start_test(14000);
    learn_instant();
    set_delay(2, 112);
    set_delay(3, random_range(0, 511));
    configure(1, 21, 18);
    set_run(4'b0010);
    wait_cycles(random_range(500, 900));
    for (int laps = 1; laps <= 2; laps++) begin
      fork
        set_run(4'b0000);
        begin
          @(write_taken);
          stop_edge = w_taken_edge;
        end
      join
      wait_idle(4'b0010);

      // restart, a write offered in cycle o being taken on edge o + 3
      offer = stop_edge + 2048 * laps - 3;
      if (offer_cycle(offer) != offer || cycle >= offer - 1) begin
        fail($sformatf("bench: no offer in cycle %0d for a restart %0d cycles after the stop", offer, 2048 * laps));
      end
      wait_until(offer - 1);
      for (int k = 0; k < 40; k++) trigger_at(offer + k, 4'b0010, random_positions());
      start_capture(0);
      fork
        set_run(4'b0010);
        begin
          @(write_taken);
          if (aw_taken_edge != stop_edge + 2048 * laps || w_taken_edge != aw_taken_edge) begin
            fail($sformatf("bench: restart taken on edges %0d and %0d, planned %0d",
                           aw_taken_edge, w_taken_edge, stop_edge + 2048 * laps));
          end
        end
      join
      wait_drain();
      capture_on[0] = 1'b0;

      // band 2 word with the first written beat as its odd half
      at    = first_record(1, offer, offer + 39);
      split = -1;
      for (int word = 0; word <= cfg_length[1] && at > offer; word++) begin
        position = modulo(record_first_word(1, at) + word, 1024);
        if (sample_arrival(2, position, 0, at) <= at && sample_arrival(2, position, 31, at) > at) split = word;
      end
      if (split < 0) begin
        fail($sformatf("bench: the restart %0d cycles after the stop split no band 2 word", 2048 * laps));
      end else begin
        $display("NOTE restart %0d cycles after the stop: band 2 word %0d holds the first written beat as its odd half",
                 2048 * laps, split);
        check_exact(1, at, at + 1, $sformatf("restart %0d cycles after the stop", 2048 * laps));
      end
    end
    set_run(4'b0000);
    wait_idle(4'b0010);
    check_registers();
  endtask

  // A write, and then a read, is offered one to five cycles after rst_n
  // falls, which covers both reg_clk phases. Each access must wait through
  // the reset and then be served normally. An offer in the cycle in which
  // rst_n falls may still be taken on the third edge, which the interface
  // allows, and then ends with SLVERR, so the window stops short of it.
  task automatic test_reset_entry();
    int          offer;
    int          fall;
    int          id;
    string       kind_name;
    logic [31:0] value;
    start_test(3000);
    for (int kind = 0; kind < 2; kind++) begin
      kind_name = (kind == 0) ? "write" : "read";
      for (int lead = 5; lead >= 1; lead--) begin
        value       = {17'd0, 7'(lead + 1), 3'd0, 5'(lead + 2)};
        offer       = offer_cycle(cycle + 8);
        fall        = offer - lead;
        entry_watch = 1'b1;
        entry_fall  = -1;
        entry_rise  = -1;
        fork
          begin
            wait_until(fall - 1);
            core_reset(12);
          end
          begin
            wait_until(offer - 1);
            id = axi_submit((kind == 0) ? AXI_WRITE : AXI_READ, addr_config(2), value, RESP_OKAY);
          end
        join

        // watched until the core logic has left reset
        wait_cycles(4);
        axi_wait(id);
        entry_watch = 1'b0;
        if (entry_fall != fall) fail($sformatf("bench: rst_n fell in cycle %0d, planned %0d", entry_fall, fall));
        $display("NOTE %s offered in cycle %0d, rst_n low in cycles %0d to %0d, response %0d",
                 kind_name, offer, entry_fall, entry_rise - 1, axi_result_resp[id]);

        // served after the reset
        if (axi_result_resp[id] !== RESP_OKAY) begin
          fail($sformatf("%s offered in cycle f+%0d of a core reset ended with response %0d",
                         kind_name, lead, axi_result_resp[id]));
        end
        if (kind == 0) begin
          axi_check(addr_config(2), value, $sformatf("CH_CONFIG(2) written in cycle f+%0d of a core reset", lead));
        end else if (axi_result_data[id] !== 32'h0000_001F) begin
          fail($sformatf("read offered in cycle f+%0d of a core reset: CH_CONFIG(2) reads %h, expected the reset value 0000001f",
                         lead, axi_result_data[id]));
        end
        wait_cycles(20);
      end
    end
    check_registers();
  endtask

  // Every channel queues six records behind stalled ports and stops while
  // its last segment is still being written, which ends its writes on the
  // drain's rule. The ports then stay stalled for 5,000 cycles. Each band's
  // coarse delay plus straddle bit (its lag) is odd, so the last beat
  // written is the even half of a word whose odd half arrives after the
  // writes end. That word must stay unwritten, because its ring slot holds
  // the oldest whole word, the first word of a pending segment. The segment
  // one word older is lapped by the last word written, and its overrun
  // status confirms the boundary. A head entry ahead of both takes the
  // reads that fill the link buffer.
  task automatic test_drain_hold();
    int          lag     [CHANNELS];
    int          oldest  [CHANNELS];
    int          offsets [3] = '{3, 2, 0};
    logic [3:0]  masks   [int];
    int          first_at;
    int          last_at;
    int          written_from;
    logic [31:0] data;
    start_test(12000);

    // delays with an odd lag, equal in both bands of a channel
    for (int c = 0; c < CHANNELS; c++) begin
      lag[c] = 2 * random_range(0, 15) + 1;
      for (int part = 0; part < 2; part++) begin
        if (random_range(0, 1) == 0) set_delay(2 * c + part, 16 * lag[c]);
        else set_delay(2 * c + part, 16 * (lag[c] - 1) + random_range(1, 15));
      end
      configure(c, 15, 8);
    end

    // run with both ports stalled
    set_run(4'hF);
    written_from = cycle + RUN_MARGIN;
    first_at     = cycle + 100;
    last_at      = first_at + 500;
    for (int p = 0; p < PORTS; p++) begin
      ready_low_from[p]  = first_at - 2;
      ready_low_until[p] = 1 << 30;
    end

    // head entry, segment one word older than the oldest whole word, and
    // the oldest whole segment
    //
    // Writes end with arrival beat 2 * (E + 24) + 3 for the latest end word
    // E. With an odd lag that beat is the even half of word
    // E + 24 + (3 - lag) / 2, which stays unwritten, and the oldest whole
    // word lies 256 words before it, 216 + (lag - 1) / 2 words before the
    // first word of the last trigger.
    for (int c = 0; c < CHANNELS; c++) begin
      oldest[c] = last_at - 2 * (216 + (lag[c] - 1) / 2);
      foreach (offsets[i]) begin
        if (!masks.exists(oldest[c] - offsets[i])) masks[oldest[c] - offsets[i]] = 4'b0000;
        masks[oldest[c] - offsets[i]][c] = 1'b1;
      end
    end
    foreach (masks[at]) trigger_at(at, masks[at], random_positions());

    // later segments
    trigger_at(last_at - 200, 4'hF, random_positions());
    trigger_at(last_at - 100, 4'hF, random_positions());
    trigger_at(last_at,       4'hF, random_positions());
    wait_until(last_at + 1);

    // stop while the last segments are still written
    set_run(4'b0000);
    axi_read(ADDR_STATE, data);
    if (data != 32'h0000_00AA) begin
      fail($sformatf("bench: STATE %h after the stop, expected DRAIN_WRITE on every channel", data));
    end
    wait_writes_off(4'hF);
    $display("NOTE writes off by cycle %0d, ports stalled from cycle %0d", cycle, first_at - 2);

    // ports held, then every record leaves
    for (int p = 0; p < PORTS; p++) start_capture(p);
    wait_cycles(5000);
    for (int p = 0; p < PORTS; p++) ready_low_until[p] = cycle + 1;
    $display("NOTE ports resumed at cycle %0d", cycle);
    wait_drain();
    for (int p = 0; p < PORTS; p++) capture_on[p] = 1'b0;

    // records against the ring as written
    for (int c = 0; c < CHANNELS; c++) begin
      expect_status(oldest[c] - 2, c, 2'b10, "segment one word older than the oldest whole word");
      check_exact(c, oldest[c] - 3, written_from, "head entry held past the stop", 1'b1);
      check_exact(c, oldest[c], written_from, "oldest whole segment held past the stop", 1'b1);
      check_exact(c, last_at - 200, written_from, "segment held past the stop", 1'b1);
      check_exact(c, last_at - 100, written_from, "segment held past the stop", 1'b1);
      check_exact(c, last_at, written_from, "last segment held past the stop", 1'b1);
    end
    check_registers();
  endtask

  // ------------------------------------------------------------
  // Main
  // ------------------------------------------------------------

  initial begin : main
    band_valid = '1;
    trig_valid = '0;
    trig_pos   = '0;
    ts_load    = 1'b0;
    ts_value   = '0;
    for (int p = 0; p < PORTS; p++) rec_ready[p] = 1'b1;
    reset_model();
    clear_monitor();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = seed * 32'd2654435761 + 32'd12345;
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "partial":      test_partial();
      "latency":      test_latency();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "backpressure": test_backpressure();
      "status":       test_status();
      "burst":        test_burst();
      "phases":       test_phases();
      "config":       test_config();
      "restart":      test_restart();
      "restart_invalid": test_restart_invalid();
      "restart_lap":     test_restart_lap();
      "reset_entry":     test_reset_entry();
      "drain_hold":      test_drain_hold();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("NOTE %0d records checked in %0d cycles", records_total, cycle);
    if (words_unchecked != 0) $display("NOTE %0d words left after a possible overwrite in records flagged overrun, data not checked", words_unchecked);
    if (words_late != 0) $display("NOTE %0d words left after a possible overwrite in records without overrun, data checked", words_late);
    if (words_either != 0) $display("NOTE %0d words next to a run start, data or zeros accepted", words_either);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
