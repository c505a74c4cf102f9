module brc_tb;

  localparam int BANDS = 4;
  localparam int BLOCK_CYCLES = 56;
  localparam int BLOCK_SAMPLES = 224;
  localparam int CANDIDATE_WORDS = BLOCK_SAMPLES + 1;
  localparam int ADC_DEPTH = 65536;
  localparam int SCRIPT_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 262144;
  localparam int ERROR_LIMIT = 10;
  localparam int DISCARD = 4;

  // link timeout window at the pins, in core_clk cycles (doc/specification.rst)
  localparam int LINK_UP_GAP = 158;
  localparam int LINK_DOWN_GAP = 163;
  localparam int LINK_DOWN_FIRST = 165;
  localparam int LINK_DOWN_LAST = 167;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CLOCK = 8'h01;
  localparam logic [7:0] OP_PHASE = 8'h02;
  localparam logic [7:0] OP_DRIFT = 8'h03;
  localparam logic [7:0] OP_OFFSET = 8'h04;
  localparam logic [7:0] OP_START = 8'h05;
  localparam logic [7:0] OP_WATCHDOG = 8'h06;
  localparam logic [7:0] OP_GAPS = 8'h07;
  localparam logic [7:0] OP_WAIT_INDEX = 8'h10;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h11;
  localparam logic [7:0] OP_WAIT_COMMANDS = 8'h12;
  localparam logic [7:0] OP_WAIT_OUTPUT = 8'h13;
  localparam logic [7:0] OP_COMMAND = 8'h20;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_ADC_RESET = 8'h31;
  localparam logic [7:0] OP_FCLK = 8'h32;
  localparam logic [7:0] OP_GAP = 8'h33;
  localparam logic [7:0] OP_SKIP = 8'h34;
  localparam logic [7:0] OP_STATUS = 8'h40;
  localparam logic [7:0] OP_READY = 8'h41;
  localparam logic [7:0] OP_WATCH = 8'h42;
  localparam logic [7:0] OP_CONTIGUOUS = 8'h50;
  localparam logic [7:0] OP_ALLOW = 8'h51;
  localparam logic [7:0] OP_GROW = 8'h52;
  localparam logic [7:0] OP_QUIET = 8'h53;
  localparam logic [7:0] OP_SPACING = 8'h54;
  localparam logic [7:0] OP_VERSION = 8'h55;
  localparam logic [7:0] OP_MARK = 8'h56;
  localparam logic [7:0] OP_BLOCKS = 8'h57;
  localparam logic [7:0] OP_FIGURE = 8'h58;
  localparam logic [7:0] OP_LAST = 8'h59;
  localparam logic [7:0] OP_NEXT = 8'h5A;
  localparam logic [7:0] OP_STILL = 8'h5B;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [BANDS-1:0] fclk = '0;
  logic [BANDS-1:0] adc_rst_n = '0;
  logic [19:0] adc_data [BANDS] = '{default: '0};
  logic [BANDS-1:0] adc_frame = '0;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [23:0] acq_data [BANDS];
  logic [BANDS-1:0] acq_valid;
  logic [7:0] status;
  logic scan_clk = 1'b0;
  logic [7:0] scan_out;

  brc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fclk0      (fclk[0]),
    .fclk1      (fclk[1]),
    .fclk2      (fclk[2]),
    .fclk3      (fclk[3]),
    .adc0_data  (adc_data[0]),
    .adc1_data  (adc_data[1]),
    .adc2_data  (adc_data[2]),
    .adc3_data  (adc_data[3]),
    .adc0_frame (adc_frame[0]),
    .adc1_frame (adc_frame[1]),
    .adc2_frame (adc_frame[2]),
    .adc3_frame (adc_frame[3]),
    .adc0_rst_n (adc_rst_n[0]),
    .adc1_rst_n (adc_rst_n[1]),
    .adc2_rst_n (adc_rst_n[2]),
    .adc3_rst_n (adc_rst_n[3]),
    .acq0_data  (acq_data[0]),
    .acq1_data  (acq_data[1]),
    .acq2_data  (acq_data[2]),
    .acq3_data  (acq_data[3]),
    .acq0_valid (acq_valid[0]),
    .acq1_valid (acq_valid[1]),
    .acq2_valid (acq_valid[2]),
    .acq3_valid (acq_valid[3]),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .status     (status),
    .scan_clk   (scan_clk),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // case files
  string test_name = "workload";
  real period_ns = 0.941;
  logic [83:0] adc_memory [ADC_DEPTH];
  logic [63:0] script_memory [SCRIPT_DEPTH];
  logic [31:0] expect_memory [EXPECT_DEPTH];
  int adc_length = 0;
  int candidates = 0;

  // run state
  int errors = 0;
  longint cycle = 0;
  bit checking = 1'b0;
  real watchdog_ns = 100000.0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $finish;
    end
  endtask

  // core clock, edges placed on an absolute grid so the mean period is exact
  initial begin
    longint half_periods = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    adc_late = $test$plusargs("adc_late");
    forever begin
      half_periods++;
      #(half_periods * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // adc sources
  real fclk_period_ns [BANDS] = '{default: 2.666};
  real fclk_phase_ns [BANDS] = '{default: 1.0};
  real drift_ppm [BANDS] = '{default: 0.0};
  longint index_offset [BANDS] = '{default: 0};
  bit [BANDS-1:0] fclk_running = '1;
  // edges left out of fclk, by the stream index that they would capture
  longint skip_from [BANDS] = '{default: -1};
  longint skip_count [BANDS] = '{default: 0};
  longint sample_index [BANDS] = '{default: -1};
  bit adc_late = 1'b0;

  // a gap after the next rising edge, in core_clk cycles up to the rising edge after it
  int gap_request [BANDS] = '{default: 0};
  int gap_cycles [BANDS] = '{default: 0};
  longint gap_cycle [BANDS] = '{default: -1};

  // words by launching edge, and the edge last driven on each fclk
  logic [20:0] launched [BANDS][4];
  longint fclk_edge [BANDS] = '{default: -1};

  task automatic drive_band(input int band);
    longint edge_number = 0;
    longint origin_edge = 0;
    longint index;
    real period;
    real unit_interval;
    real origin;
    real edge_time;
    logic [20:0] sample;
    logic [20:0] previous = '0;
    period = fclk_period_ns[band];
    unit_interval = period / 2.0 * (1.0 + drift_ppm[band] * 1.0e-6);
    origin = $realtime + fclk_phase_ns[band] + unit_interval;
    forever begin
      // a new period applies from the next edge on, and the stream index goes on
      if (fclk_period_ns[band] != period) begin
        origin = origin + (edge_number - origin_edge - 1) * unit_interval;
        period = fclk_period_ns[band];
        unit_interval = period / 2.0 * (1.0 + drift_ppm[band] * 1.0e-6);
        origin = origin + unit_interval;
        origin_edge = edge_number;
      end

      // the clock holds after a rising edge and the stream goes on where it stopped
      if (gap_request[band] != 0 && edge_number % 2 == 1) begin
        origin = origin + gap_request[band] * period_ns - 2.0 * unit_interval;
        gap_cycles[band] = gap_request[band];
        gap_cycle[band] = cycle;
        gap_request[band] = 0;
      end
      edge_time = origin + (edge_number - origin_edge) * unit_interval;

      // data centred on its edge
      #(edge_time - unit_interval / 2.0 - $realtime);
      index = edge_number + index_offset[band];
      sample = (index >= 0 && index < adc_length) ? adc_memory[index + 1][21*band +: 21] : '0;
      launched[band][(edge_number + 3) % 4] = sample;

      // +adc_late makes a faulty source for the capture check, whose words reach
      // the pins one unit interval late, after the edge meant to capture them
      if (adc_late) begin
        {sample, previous} = {previous, sample};
      end
      adc_data[band] = sample[19:0];
      adc_frame[band] = sample[20];
      sample_index[band] = index;

      #(edge_time - $realtime);
      if (fclk_running[band] && !(index >= skip_from[band] && index < skip_from[band] + skip_count[band])) begin
        fclk_edge[band] = edge_number;
        fclk[band] = (edge_number % 2 == 0);
      end
      edge_number++;
    end
  endtask

  // adc capture
  // The same-edge setup exception at the ADC ports holds while each capture
  // flop takes the word launched on the opposite edge half a period earlier.
  // adc_rx has nothing ahead of its flops, so the pins on an edge show what
  // they take. An edge after a stopped clock has no launching edge and is skipped.
  longint capture_edge [BANDS] = '{default: -1};
  int capture_checks [BANDS][2] = '{default: '{default: 0}};

  task automatic check_capture(input int band);
    longint number;
    logic [20:0] pins;
    logic [20:0] opposite;
    logic [20:0] same;
    string name;
    string other;
    number = fclk_edge[band];
    pins = {adc_frame[band], adc_data[band]};
    name = fclk[band] ? "rising" : "falling";
    other = fclk[band] ? "falling" : "rising";
    if (number >= 2 && capture_edge[band] == number - 1) begin
      opposite = launched[band][(number - 1) % 4];
      same = launched[band][(number - 2) % 4];
      if (pins !== opposite) begin
        fail($sformatf("adc capture band %0d %s edge %0d takes %h, not %h launched on the %s edge before%s",
                       band, name, number, pins, opposite, other,
                       pins === same ? $sformatf(" (it is the word of the %s edge a period earlier)", name) : ""));
      end else if (opposite !== same) begin
        capture_checks[band][fclk[band]]++;
      end
    end
    capture_edge[band] = number;
  endtask

  for (genvar band = 0; band < BANDS; band++) begin : g_capture
    always @(fclk[band]) begin
      check_capture(band);
    end
  end

  task automatic report_captures();
    for (int band = 0; band < BANDS; band++) begin
      $display("adc capture band %0d: %0d rising and %0d falling edges took the word of the opposite edge",
               band, capture_checks[band][1], capture_checks[band][0]);
      if (capture_checks[band][1] == 0 || capture_checks[band][0] == 0) begin
        fail($sformatf("adc capture of band %0d never checked on both edges", band));
      end
    end
  endtask

  // command stream
  logic [31:0] command_queue [$];
  int gap_percent = 0;
  bit ready_seen = 1'b0;
  longint words_accepted = 0;
  logic [31:0] lfsr = 32'h1234_5678;

  always @(negedge core_clk) begin
    if (cmd_valid && ready_seen) begin
      cmd_valid = 1'b0;
      words_accepted++;
    end

    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (!cmd_valid && command_queue.size() > 0 && (lfsr[6:0] % 100) >= gap_percent) begin
      cmd_data = command_queue.pop_front();
      cmd_valid = 1'b1;
    end

    ready_seen = cmd_ready;
  end

  // core reset checks
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = -1;
  bit ready_awaited = 1'b0;

  always @(negedge core_clk) begin
    if (checking && !core_rst_n && cycle >= reset_assert_cycle + 2 && cmd_ready) begin
      fail("cmd_ready high during core reset");
    end
    if (ready_awaited && core_rst_n) begin
      if (cmd_ready) begin
        ready_awaited = 1'b0;
        if (!cmd_valid) begin
          fail("no command word offered in the first ready cycle after core reset");
        end
        $display("core reset released, cmd_ready high after %0d cycles", cycle - reset_release_cycle);
      end else if (cycle > reset_release_cycle + 6) begin
        ready_awaited = 1'b0;
        fail("cmd_ready still low 6 cycles after core reset release");
      end
    end
  end

  // link gaps, judged once the latest edge on which the band may be declared down has passed
  longint link_fall [BANDS] = '{default: -1};
  longint error_rise [BANDS] = '{default: -1};

  task automatic check_gap(input int band);
    longint edges;
    edges = cycle - gap_cycle[band];
    if (link_fall[band] < 0 && !status[band]) begin
      link_fall[band] = edges;
    end
    if (error_rise[band] < 0 && status[4 + band]) begin
      error_rise[band] = edges;
    end
    if (edges <= LINK_DOWN_LAST) begin
      return;
    end

    gap_cycle[band] = -1;
    if (link_fall[band] < 0 && error_rise[band] < 0) begin
      $display("band %0d up after a gap of %0d cycles between rising edges of fclk", band, gap_cycles[band]);
      if (gap_cycles[band] >= LINK_DOWN_GAP) begin
        fail($sformatf("band %0d not declared down by edge %0d after a gap of %0d cycles in fclk",
                       band, LINK_DOWN_LAST, gap_cycles[band]));
      end
    end else begin
      $display("band %0d down after a gap of %0d cycles between rising edges of fclk, link bit low on edge %0d and sticky error on edge %0d after the last",
               band, gap_cycles[band], link_fall[band], error_rise[band]);
      if (gap_cycles[band] <= LINK_UP_GAP) begin
        fail($sformatf("band %0d declared down after a gap of %0d cycles in fclk", band, gap_cycles[band]));
      end else if (link_fall[band] < LINK_DOWN_FIRST || error_rise[band] < LINK_DOWN_FIRST ||
                   link_fall[band] > LINK_DOWN_LAST || error_rise[band] > LINK_DOWN_LAST) begin
        fail($sformatf("band %0d declared down with link bit low on edge %0d and sticky error on edge %0d, expected edges %0d to %0d",
                       band, link_fall[band], error_rise[band], LINK_DOWN_FIRST, LINK_DOWN_LAST));
      end
    end
  endtask

  always @(negedge core_clk) begin
    for (int band = 0; band < BANDS; band++) begin
      if (gap_cycle[band] >= 0) begin
        check_gap(band);
      end
    end
  end

  // output monitor
  logic [23:0] block_data [BLOCK_SAMPLES];
  int block_length = 0;
  longint block_start_cycle = 0;
  longint last_start_cycle = -1000;
  real block_start_ns = 0.0;
  bit discard = 1'b0;
  logic [BANDS*24-1:0] previous_data = '0;
  longint last_valid_cycle = 0;
  longint data_change_cycle = 0;

  // scenario rules
  int last_k = -1;
  int last_version = 0;
  int last_set = 0;
  int blocks = 0;
  int blocks_since_mark = 0;
  int contiguous = 0;
  logic [15:0] allowed_sets = 16'hFFFF;
  bit grow = 1'b0;
  bit quiet = 1'b0;
  bit still = 1'b0;
  int spacing = 0;
  bit spacing_failed = 1'b0;
  int minimum_version = 0;
  int next_limit = -1;
  logic [7:0] watch_mask = 8'h00;
  logic [7:0] watch_value = 8'h00;
  bit watch_ready = 1'b0;
  int figure_state = 0;
  int figure_blocks = 0;
  real figure_start_ns = 0.0;
  real figure_last_ns = 0.0;

  function automatic int compare(input int candidate);
    int base;
    int same;
    base = 1 + candidate * CANDIDATE_WORDS;
    same = 0;
    for (int i = 0; i < BLOCK_SAMPLES; i++) begin
      if (expect_memory[base + 1 + i][23:0] == block_data[i]) begin
        same++;
      end
    end
    return same;
  endfunction

  task automatic report_nearest();
    int best;
    int best_same;
    int same;
    int base;
    best = -1;
    best_same = -1;
    for (int c = 0; c < candidates; c++) begin
      same = compare(c);
      if (same > best_same) begin
        best = c;
        best_same = same;
      end
    end
    if (best < 0) begin
      return;
    end
    base = 1 + best * CANDIDATE_WORDS;
    $display("  nearest: k %0d set %b version %0d, %0d of %0d samples equal",
             expect_memory[base][15:0], expect_memory[base][19:16], expect_memory[base][31:24],
             best_same, BLOCK_SAMPLES);
    for (int i = 0; i < BLOCK_SAMPLES; i++) begin
      if (expect_memory[base + 1 + i][23:0] != block_data[i]) begin
        $display("  first difference at sample %0d (lane %0d, n %0d): expected %h, got %h",
                 i, i % BANDS, i / BANDS + 4, expect_memory[base + 1 + i][23:0], block_data[i]);
        break;
      end
    end
  endtask

  task automatic close_block();
    int found;
    int base;
    int k;
    int set;
    int version;
    found = -1;
    for (int c = 0; c < candidates && found < 0; c++) begin
      base = 1 + c * CANDIDATE_WORDS;
      k = int'(expect_memory[base][15:0]);
      version = int'(expect_memory[base][31:24]);
      if (k > last_k && version >= last_version && compare(c) == BLOCK_SAMPLES) begin
        found = c;
      end
    end

    if (found < 0) begin
      fail($sformatf("output block at cycle %0d matches no expected block after k %0d",
                     block_start_cycle, last_k));
      report_nearest();
      return;
    end

    base = 1 + found * CANDIDATE_WORDS;
    k = int'(expect_memory[base][15:0]);
    set = int'(expect_memory[base][19:16]);
    version = int'(expect_memory[base][31:24]);
    $display("block k %0d set %b version %0d at cycle %0d", k, set[3:0], version, block_start_cycle);

    if (contiguous == 1 && last_k >= 0 && k != last_k + 1) begin
      fail($sformatf("block k %0d follows k %0d", k, last_k));
    end
    if (contiguous == 2) begin
      contiguous = 1;
    end
    if (!allowed_sets[set]) begin
      fail($sformatf("block k %0d has bands %b taking part, allowed sets %h", k, set[3:0], allowed_sets));
    end
    if (grow && blocks > 0 && (set & last_set) != last_set) begin
      fail($sformatf("block k %0d: bands %b after %b", k, set[3:0], last_set[3:0]));
    end
    if (next_limit >= 0 && k > next_limit) begin
      fail($sformatf("block k %0d comes first, expected at most k %0d", k, next_limit));
    end
    next_limit = -1;
    if (version < minimum_version) begin
      fail($sformatf("block k %0d has configuration %0d, expected at least %0d", k, version, minimum_version));
    end

    last_k = k;
    last_set = set;
    last_version = version;
    blocks++;
    blocks_since_mark++;

    if (figure_state == 1) begin
      figure_state = 2;
      figure_blocks = 0;
      figure_start_ns = block_start_ns;
    end else if (figure_state == 2) begin
      figure_blocks++;
      figure_last_ns = block_start_ns;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      // a watch reports its first miss only
      if ((status & watch_mask) != watch_value) begin
        fail($sformatf("status %b, expected %b under mask %b", status, watch_value, watch_mask));
        watch_mask = 8'h00;
        watch_value = 8'h00;
      end
      if (watch_ready && !cmd_ready) begin
        fail("cmd_ready low with no swap pending");
        watch_ready = 1'b0;
      end

      if (scan_out != 8'h00) begin
        fail($sformatf("scan_out %h with test_mode low", scan_out));
      end

      if (!core_rst_n && cycle >= reset_assert_cycle + 4 && acq_valid != '0) begin
        fail("acq_valid high during core reset");
      end

      // acq_data is 0, never unknown, in every cycle without a sample
      for (int lane = 0; lane < BANDS; lane++) begin
        if ($isunknown(acq_valid[lane])) begin
          fail($sformatf("acq%0d_valid unknown at cycle %0d", lane, cycle));
        end else if (!acq_valid[lane] && acq_data[lane] !== '0) begin
          fail($sformatf("acq%0d_data %h at cycle %0d with acq%0d_valid low, expected 0",
                         lane, acq_data[lane], cycle, lane));
        end
      end

      // once the last block has left, the gated back end holds acq_data
      if ({acq_data[3], acq_data[2], acq_data[1], acq_data[0]} != previous_data) begin
        data_change_cycle = cycle;
        if (still) begin
          fail("acq_data changed while no block is in flight and run is low");
          still = 1'b0;
        end
      end
      previous_data = {acq_data[3], acq_data[2], acq_data[1], acq_data[0]};
      if (acq_valid == '1) begin
        last_valid_cycle = cycle;
      end

      if (discard && acq_valid == '0) begin
        discard = 1'b0;
      end

      if (acq_valid != '0 && acq_valid != '1) begin
        fail($sformatf("acq_valid %b, lanes out of step", acq_valid));
      end

      if (acq_valid == '1 && !discard) begin
        if (block_length == 0) begin
          if (quiet) begin
            fail("acq_valid high while no output may come");
          end
          if (spacing != 0 && blocks > 0 && cycle - last_start_cycle != spacing) begin
            if (!spacing_failed) begin
              fail($sformatf("blocks %0d cycles apart, expected %0d", cycle - last_start_cycle, spacing));
            end
            spacing_failed = 1'b1;
          end else if (cycle - last_start_cycle < 64) begin
            fail($sformatf("blocks %0d cycles apart", cycle - last_start_cycle));
          end
          block_start_cycle = cycle;
          block_start_ns = $realtime;
          last_start_cycle = cycle;
        end
        for (int lane = 0; lane < BANDS; lane++) begin
          block_data[block_length * BANDS + lane] = acq_data[lane];
        end
        block_length++;
        if (block_length == BLOCK_CYCLES) begin
          block_length = 0;
          close_block();
        end
      end else if (block_length != 0) begin
        fail($sformatf("output block of %0d cycles", block_length));
        block_length = 0;
      end
    end
  end

  // script
  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic check_deadline();
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog at %0.1f ns", watchdog_ns));
      $display("BENCH FAIL: run %s did not finish", test_name);
      $finish;
    end
  endtask

  initial begin
    int pointer;
    logic [7:0] op;
    logic [7:0] field_a;
    logic [15:0] field_b;
    logic [31:0] value;

    @(negedge core_clk);
    $display("run %s, core_clk period %0.4f ns", test_name, period_ns);
    $readmemh({"tests/cases/", test_name, "_script.hex"}, script_memory);
    $readmemh({"tests/cases/", test_name, "_adc.hex"}, adc_memory);
    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expect_memory);
    adc_length = int'(adc_memory[0][31:0]);
    candidates = int'(expect_memory[0]);
    $display("%0d samples per band, %0d expected blocks", adc_length, candidates);

    // reset acts before anything is judged
    wait_cycles(4);
    checking = 1'b1;

    pointer = 0;
    forever begin
      {op, field_a, field_b, value} = script_memory[pointer];
      pointer++;
      check_deadline();
      case (op)
        OP_END: begin
          if (block_length != 0) begin
            $display("run ends inside an output block of %0d cycles", block_length);
          end
          $display("%0d blocks, %0d command words accepted", blocks, words_accepted);
          report_captures();
          if (errors == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
          end
          $finish;
        end
        OP_CLOCK: fclk_period_ns[field_a] = real'(value) / 1.0e6;
        OP_PHASE: fclk_phase_ns[field_a] = real'(value) / 1.0e6;
        OP_DRIFT: drift_ppm[field_a] = real'($signed(value));
        OP_OFFSET: index_offset[field_a] = longint'($signed(value));
        OP_START: begin
          for (int band = 0; band < BANDS; band++) begin
            fork
              automatic int source = band;
              drive_band(source);
            join_none
          end
        end
        OP_WATCHDOG: watchdog_ns = real'(value);
        OP_GAPS: gap_percent = int'(value);
        OP_WAIT_INDEX: begin
          if (field_b != 0 && sample_index[field_a] > longint'(value) + longint'(field_b)) begin
            fail($sformatf("script late, band %0d at index %0d waiting for %0d",
                           field_a, sample_index[field_a], value));
          end
          while (sample_index[field_a] < longint'(value)) begin
            @(negedge core_clk);
            check_deadline();
          end
        end
        OP_WAIT_CYCLES: wait_cycles(value);
        OP_WAIT_COMMANDS: begin
          while (command_queue.size() > 0 || cmd_valid) begin
            @(negedge core_clk);
            check_deadline();
          end
        end
        OP_WAIT_OUTPUT: begin
          while (block_length != int'(value)) begin
            @(negedge core_clk);
            check_deadline();
          end
        end
        OP_COMMAND: command_queue.push_back(value);
        OP_CORE_RESET: begin
          #(period_ns * 0.3);
          core_rst_n = value[0];
          if (!value[0]) begin
            reset_assert_cycle = cycle;
            block_length = 0;
            discard = 1'b1;
          end else begin
            reset_release_cycle = cycle;
            ready_awaited = 1'b1;
          end
          @(negedge core_clk);
        end
        OP_ADC_RESET: begin
          #(period_ns * 0.3);
          adc_rst_n[field_a] = value[0];
          @(negedge core_clk);
        end
        OP_FCLK: fclk_running[field_a] = value[0];
        OP_SKIP: begin
          skip_from[field_a] = longint'(value);
          skip_count[field_a] = longint'(field_b);
        end
        OP_GAP: begin
          if (!status[field_a] || status[4 + field_a]) begin
            fail($sformatf("gap in fclk of band %0d while its status is not up without error", field_a));
          end
          link_fall[field_a] = -1;
          error_rise[field_a] = -1;
          gap_request[field_a] = int'(value);
        end
        OP_STATUS: begin
          if ((status & field_b[7:0]) != field_a) begin
            fail($sformatf("status %b, expected %b under mask %b", status, field_a, field_b[7:0]));
          end
        end
        OP_READY: begin
          if (cmd_ready != value[0]) begin
            fail($sformatf("cmd_ready %b, expected %b", cmd_ready, value[0]));
          end
        end
        OP_WATCH: begin
          watch_value = field_a;
          watch_mask = field_b[7:0];
          watch_ready = value[0];
        end
        OP_CONTIGUOUS: contiguous = int'(value);
        OP_ALLOW: allowed_sets = value[15:0];
        OP_GROW: grow = value[0];
        OP_QUIET: quiet = value[0];
        OP_STILL: begin
          if (value[0] && data_change_cycle > last_valid_cycle + DISCARD) begin
            fail($sformatf("acq_data changed %0d cycles after the last valid cycle",
                           data_change_cycle - last_valid_cycle));
          end
          still = value[0];
        end
        OP_SPACING: spacing = int'(value);
        OP_VERSION: minimum_version = int'(value);
        OP_MARK: blocks_since_mark = 0;
        OP_BLOCKS: begin
          if (blocks_since_mark < int'(value)) begin
            fail($sformatf("%0d blocks since mark, expected at least %0d", blocks_since_mark, value));
          end
        end
        OP_LAST: begin
          if (last_k < int'(value)) begin
            fail($sformatf("last block k %0d, expected at least %0d", last_k, value));
          end
        end
        OP_NEXT: next_limit = int'(value);
        OP_FIGURE: begin
          if (value == 0) begin
            figure_state = 1;
          end else if (figure_blocks == 0) begin
            fail("no blocks for the figure");
          end else begin
            $display("FIGURE capacity_gsps %0.4f", BLOCK_SAMPLES * figure_blocks / (figure_last_ns - figure_start_ns));
            figure_state = 0;
          end
        end
        default: begin
          fail($sformatf("unknown script operation %h at line %0d", op, pointer - 1));
          $finish;
        end
      endcase
    end
  end

  initial begin
    forever begin
      #1000.0;
      check_deadline();
    end
  end

endmodule
