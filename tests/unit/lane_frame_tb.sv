`timescale 1ps / 1ps

module lane_frame_tb;
  import brc_pkg::*;

  localparam int MARKER_PHASE = 5;
  localparam int SAMPLE_MASK = (1 << 20) - 1;

  logic        core_clk = 1'b0;
  logic        fclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_arst_n = 1'b0;
  logic        core_srst_n = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic [19:0] adc_data = '0;
  logic        adc_frame = 1'b0;
  logic        band_enable = 1'b0;
  logic        run = 1'b0;
  logic        block_start = 1'b0;
  logic        block_drop = 1'b0;
  logic        block_ready;
  logic        link_up;
  logic        lane_error;
  logic        bin_we;
  logic [5:0]  bin_addr;
  logic [27:0] bin_data;
  logic        bin_ok;
  logic [31:0] corr_data;
  logic [23:0] acq_data;
  logic        acq_valid;
  logic [1:0]  scan_out;
  logic        bfly_valid = 1'b0;
  logic [5:0]  bfly_index = '0;
  logic [35:0] bfly_data = '0;

  brc_lane dut (
    .core_clk    (core_clk),
    .fclk        (fclk),
    .scan_clk    (scan_clk),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .core_arst_n (core_arst_n),
    .core_srst_n (core_srst_n),
    .adc_rst_n   (adc_rst_n),
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .lane_index  (2'd1),
    .band_enable (band_enable),
    .run         (run),
    .block_start (block_start),
    .block_drop  (block_drop),
    .block_ready (block_ready),
    .link_up     (link_up),
    .lane_error  (lane_error),
    .bin_we      (bin_we),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .bin_ok      (bin_ok),
    .own_data    ('0),
    .pair_data   ('0),
    .own_flip    (1'b0),
    .pair_flip   (1'b0),
    .own_zero    (1'b1),
    .pair_zero   (1'b1),
    .coef_data   ('0),
    .corr_data   (corr_data),
    .bfly_data   (bfly_data),
    .bfly_valid  (bfly_valid),
    .bfly_index  (bfly_index),
    .acq_data    (acq_data),
    .acq_valid   (acq_valid)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // clocks
  bit fclk_running = 1'b1;
  int fclk_half = 1333;

  always #470.5 core_clk = ~core_clk;
  always #5000 scan_clk = ~scan_clk;

  always begin
    #fclk_half;
    if (fclk_running) begin
      fclk = ~fclk;
    end
  end

  // adc, sample n carries n and a marker every ADVANCE samples
  int  sample_number = 0;
  int  extra_marker_at = -1;
  int  missing_from = -1;
  int  missing_to = -1;

  always @(fclk) begin
    #(fclk_half / 2);
    adc_data  <= 20'(sample_number);
    adc_frame <= (sample_number % ADVANCE == MARKER_PHASE && !(sample_number >= missing_from && sample_number < missing_to))
                 || sample_number == extra_marker_at;
    sample_number <= sample_number + 1;
  end

  // scheduler
  int  cycle = 0;
  int  last_start = -1000;
  int  start_cycles [$];
  int  bfly_starts [$];
  bit  drop_next = 1'b0;
  bit  scheduler_on = 1'b1;
  int  drops_since_start = 0;
  int  ready_since = -1;
  int  wait_cycles = 3;
  bit  shortest_wait = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    block_start <= 1'b0;
    block_drop  <= 1'b0;
    if (!block_ready || block_start || block_drop) begin
      ready_since <= -1;
    end else if (ready_since < 0) begin
      ready_since <= cycle;
    end else if (scheduler_on && run && cycle - ready_since >= wait_cycles && cycle - last_start >= BLOCK_SPACING) begin
      if (drop_next) begin
        block_drop <= 1'b1;
        drop_next <= 1'b0;
        drops_since_start++;
      end else begin
        block_start <= 1'b1;
        last_start <= cycle;
        start_cycles.push_back(cycle);
        bfly_starts.push_back(cycle + 1 + LANE_WRITE_DELAY + POINTS + 2 + CORRECT_LATENCY);
      end
      ready_since <= -1;
      wait_cycles = shortest_wait ? 2 : $urandom_range(2, 14);
    end
  end

  // butterfly input as the top presents it, read window plus correction and butterfly registers
  function automatic logic [5:0] bit_reverse(input int value);
    logic [5:0] forward;
    forward = 6'(value);
    return {forward[0], forward[1], forward[2], forward[3], forward[4], forward[5]};
  endfunction

  always @(posedge core_clk) begin
    int offset;
    bfly_valid <= 1'b0;
    if (bfly_starts.size() != 0) begin
      offset = cycle + 1 - bfly_starts[0];
      if (offset >= 0 && offset < POINTS) begin
        bfly_valid <= 1'b1;
        bfly_index <= bit_reverse(offset);
        bfly_data  <= {$urandom, $urandom};
      end
      if (offset == POINTS - 1) begin
        void'(bfly_starts.pop_front());
      end
    end
  end

  // block_ready low in the second cycle after a start or drop
  int  taken_at = -10;

  always @(negedge core_clk) begin
    if (block_start === 1'b1 || block_drop === 1'b1) begin
      taken_at = cycle;
    end
    if (cycle == taken_at + 2 && block_ready !== 1'b0) begin
      fail("block_ready still high two cycles after block_start or block_drop");
    end
  end

  // output runs, one of DISCARD-trimmed length for every started block
  int  acq_run = 0;
  int  acq_blocks = 0;

  always @(negedge core_clk) begin
    if (core_srst_n && $isunknown(acq_valid)) begin
      fail("acq_valid unknown");
    end
    if (acq_valid === 1'b1) begin
      acq_run++;
    end else if (acq_run != 0) begin
      if (acq_run != POINTS - 2 * DISCARD) begin
        fail($sformatf("output run of %0d samples", acq_run));
      end
      acq_run = 0;
      acq_blocks++;
    end
  end

  // fft input monitor, sampled mid-cycle
  int  feed_count = -1;
  int  feed_samples [64];
  int  blocks_seen = 0;
  int  previous_marker = -1;
  int  drops_before_block = 0;
  int  stale_floor = 0;
  bit  expect_broken = 1'b0;
  bit  expected_ok [$];
  int  zero_from = -1;
  int  first_at = -1000;
  int  adjacent_blocks = 0;

  task automatic check_block();
    int first;
    int marker;
    bit broken;
    first = feed_samples[0];
    broken = 1'b0;
    for (int i = 1; i < POINTS; i++) begin
      if (feed_samples[i] != ((first + i) & SAMPLE_MASK)) begin
        broken = 1'b1;
      end
    end
    if (expect_broken) begin
      zero_from = -1;
      for (int i = 0; i < POINTS; i++) begin
        if (zero_from < 0 && feed_samples[i] == 0) begin
          zero_from = i;
        end
        if (zero_from >= 0 && feed_samples[i] != 0) begin
          fail($sformatf("sample %0d of the reset block is %0d after zeros", i, feed_samples[i]));
        end
        if (zero_from < 0 && i > 0 && feed_samples[i] != ((first + i) & SAMPLE_MASK)) begin
          fail($sformatf("sample %0d of the reset block out of order", i));
        end
      end
      if (zero_from < 0) begin
        fail("reset block has no zero samples");
      end
      expected_ok.push_back(1'b0);
      expect_broken = 1'b0;
      previous_marker = -1;
      $display("block %0d: link reset, zeros from sample %0d", blocks_seen, zero_from);
    end else begin
      marker = first + OVERLAP;
      if (broken) begin
        fail($sformatf("block %0d samples not consecutive from %0d", blocks_seen, first));
      end
      if (marker % ADVANCE != MARKER_PHASE) begin
        fail($sformatf("block %0d starts %0d samples off its marker", blocks_seen, marker % ADVANCE - MARKER_PHASE));
      end
      if (first < stale_floor) begin
        fail($sformatf("block %0d holds sample %0d from before the flush at %0d", blocks_seen, first, stale_floor));
      end
      if (previous_marker >= 0 && marker != previous_marker + ADVANCE * (1 + drops_before_block)) begin
        fail($sformatf("block %0d marker %0d, expected %0d", blocks_seen, marker,
                       previous_marker + ADVANCE * (1 + drops_before_block)));
      end
      previous_marker = marker;

      // a marker among the new samples breaks the block and the alignment, and
      // so does a following sample that is no marker (specification, Framing)
      if (extra_marker_at > marker && extra_marker_at < marker + ADVANCE) begin
        expected_ok.push_back(1'b0);
        previous_marker = -1;
        $display("block %0d: marker at a wrong count", blocks_seen);
      end else if (marker + ADVANCE >= missing_from && marker + ADVANCE < missing_to) begin
        expected_ok.push_back(1'b0);
        previous_marker = -1;
        $display("block %0d: no marker after it", blocks_seen);
      end else begin
        expected_ok.push_back(1'b1);
      end
    end
    blocks_seen++;
  endtask

  always @(negedge core_clk) begin
    if (dut.fft_in_valid === 1'b1) begin
      if (dut.fft_in_first === 1'b1) begin
        if (feed_count >= 0) begin
          fail($sformatf("block restarted after %0d samples", feed_count));
        end
        if (cycle - first_at == BLOCK_SPACING) begin
          adjacent_blocks++;
        end
        first_at = cycle;
        feed_count = 0;
        drops_before_block = drops_since_start;
        drops_since_start = 0;
      end
      if (feed_count >= 0) begin
        feed_samples[feed_count] = int'(dut.fft_in_data);
        feed_count++;
        if (feed_count == POINTS) begin
          check_block();
          feed_count = -1;
        end
      end else begin
        fail("fft input valid without a first sample");
      end
    end else if (feed_count >= 0) begin
      fail($sformatf("block interrupted after %0d samples", feed_count));
      feed_count = -1;
    end
  end

  // bin window: delay, length and a constant bin_ok
  int  bin_run = 0;
  bit  window_ok;
  int  windows_seen = 0;

  // windows of blocks 64 cycles apart follow without a gap
  always @(negedge core_clk) begin
    if (bin_run == POINTS) begin
      bin_run = 0;
      windows_seen++;
    end
    if (bin_we === 1'b1) begin
      if (bin_run == 0) begin
        if (start_cycles.size() == 0) begin
          fail("bin window without a block_start");
        end else if (cycle - 1 - start_cycles[0] != LANE_WRITE_DELAY) begin
          fail($sformatf("bin window %0d cycles after block_start, expected %0d", cycle - 1 - start_cycles[0],
                         LANE_WRITE_DELAY));
        end
        if (start_cycles.size() != 0) begin
          void'(start_cycles.pop_front());
        end
        window_ok = bin_ok;
        if (expected_ok.size() == 0) begin
          fail("bin window before its block was fed");
        end else begin
          if (bin_ok !== expected_ok[0]) begin
            fail($sformatf("window %0d bin_ok %b, expected %b", windows_seen, bin_ok, expected_ok[0]));
          end
          void'(expected_ok.pop_front());
        end
      end else if (bin_ok !== window_ok) begin
        fail("bin_ok changed within a window");
      end
      bin_run++;
    end else if (bin_run != 0) begin
      fail($sformatf("bin window of %0d cycles", bin_run));
      bin_run = 0;
      windows_seen++;
    end
  end

  // lane_error pulses
  int  error_pulses = 0;
  bit  error_last = 1'b0;

  always @(negedge core_clk) begin
    if (lane_error === 1'b1) begin
      error_pulses++;
      if (error_last) begin
        fail("lane_error high for two cycles");
      end
    end
    error_last = lane_error === 1'b1;
  end

  task automatic wait_cycles_of(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_blocks(input int count, input int limit);
    int target;
    target = blocks_seen + count;
    for (int i = 0; i < limit && blocks_seen < target; i++) begin
      @(posedge core_clk);
    end
    if (blocks_seen < target) begin
      fail($sformatf("%0d of %0d blocks in %0d cycles", blocks_seen - target + count, count, limit));
    end
  endtask

  task automatic expect_errors(input string phase, input int baseline, input int least, input int most);
    int count;
    count = error_pulses - baseline;
    if (count < least || count > most) begin
      fail($sformatf("%s: %0d error pulses, expected %0d to %0d", phase, count, least, most));
    end else begin
      $display("%s: %0d error pulses", phase, count);
    end
  endtask

  int  errors_before;
  int  front_edges = 0;
  int  front_edges_before;

  int  back_edges = 0;
  int  back_edges_before;

  always @(posedge dut.front_clock) begin
    front_edges++;
  end

  always @(posedge dut.back_clock) begin
    back_edges++;
  end
  int  rise_sample;
  int  stream_wait;
  int  adjacent_before;

  initial begin
    // reset, then enable and run
    wait_cycles_of(10);
    core_arst_n = 1'b1;
    adc_rst_n = 1'b1;
    wait_cycles_of(4);
    core_srst_n <= 1'b1;
    wait_cycles_of(20);
    if (link_up !== 1'b0 || block_ready !== 1'b0 || lane_error !== 1'b0 || bin_we !== 1'b0 || acq_valid !== 1'b0) begin
      fail("outputs not low while the band is disabled");
    end
    band_enable <= 1'b1;
    run <= 1'b1;

    // clean traffic
    errors_before = error_pulses;
    wait_blocks(8, 2000);
    if (link_up !== 1'b1) begin
      fail("link not up in clean traffic");
    end
    expect_errors("clean", errors_before, 0, 0);

    // one block dropped
    errors_before = error_pulses;
    drop_next = 1'b1;
    wait_blocks(3, 600);
    expect_errors("drop", errors_before, 0, 0);

    // back-to-back blocks
    // The ADC runs at 0.905 samples per core cycle, just above the 0.875 that blocks
    // 64 cycles apart take, so every block is ready in time and the buffer fills slowly.
    errors_before = error_pulses;
    fclk_half = 1040;
    shortest_wait = 1'b1;
    adjacent_before = adjacent_blocks;
    wait_blocks(10, 1200);
    if (adjacent_blocks - adjacent_before < 8) begin
      fail($sformatf("%0d of 10 blocks 64 cycles after the previous one", adjacent_blocks - adjacent_before));
    end else begin
      $display("back-to-back: %0d of 10 blocks 64 cycles after the previous one", adjacent_blocks - adjacent_before);
    end
    expect_errors("back-to-back", errors_before, 0, 0);

    // marker at a wrong count in back-to-back blocks
    errors_before = error_pulses;
    extra_marker_at = sample_number + 150;
    wait_blocks(5, 1000);
    expect_errors("back-to-back extra marker", errors_before, 1, 1);
    fclk_half = 1333;
    shortest_wait = 1'b0;
    wait_blocks(3, 800);

    // marker at a wrong count
    errors_before = error_pulses;
    extra_marker_at = sample_number + 100;
    wait_cycles_of(300);
    previous_marker = -1;
    wait_blocks(3, 800);
    expect_errors("extra marker", errors_before, 1, 1);

    // markers missing for three periods
    errors_before = error_pulses;
    missing_from = sample_number + 20;
    missing_to = missing_from + 3 * ADVANCE;
    wait_cycles_of(400);
    previous_marker = -1;
    wait_blocks(3, 800);
    expect_errors("missing markers", errors_before, 2, 3);

    // fclk stops
    errors_before = error_pulses;
    fclk_running = 1'b0;
    wait_cycles_of(LINK_TIMEOUT + 40);
    if (link_up !== 1'b0) begin
      fail("link still up after fclk stopped");
    end
    if (dut.framer_timed_out !== 1'b1) begin
      fail("no timeout after fclk stopped");
    end
    wait_cycles_of(200);
    fclk_running = 1'b1;
    previous_marker = -1;
    wait_blocks(3, 800);
    if (link_up !== 1'b1) begin
      fail("link not back after fclk resumed");
    end
    expect_errors("fclk stop", errors_before, 1, 1);

    // link reset in mid-block
    errors_before = error_pulses;
    wait (feed_count == 20);
    adc_rst_n = 1'b0;
    expect_broken = 1'b1;
    wait_cycles_of(30);
    if (link_up !== 1'b0) begin
      fail("link up during link reset");
    end
    adc_rst_n = 1'b1;
    wait_blocks(4, 1200);
    expect_errors("link reset", errors_before, 0, 0);

    // run falls in mid-block and rises before its end
    errors_before = error_pulses;
    wait (feed_count == 10);
    run <= 1'b0;
    wait_cycles_of(20);
    run <= 1'b1;
    rise_sample = sample_number;
    wait (feed_count == -1);
    stale_floor = rise_sample;
    previous_marker = -1;
    wait_blocks(3, 1000);

    // run low for a while
    wait (feed_count == 30);
    run <= 1'b0;
    wait_cycles_of(500);
    if (link_up !== 1'b0 || block_ready !== 1'b0) begin
      fail("link up or block ready while run is low");
    end
    if (acq_blocks != blocks_seen) begin
      fail($sformatf("%0d of %0d started blocks output before the stop", acq_blocks, blocks_seen));
    end
    back_edges_before = back_edges;
    wait_cycles_of(100);
    if (back_edges != back_edges_before) begin
      fail($sformatf("back-end clock ran %0d cycles while stopped", back_edges - back_edges_before));
    end
    run <= 1'b1;
    stale_floor = sample_number;
    previous_marker = -1;
    wait_blocks(3, 1000);
    expect_errors("run", errors_before, 0, 0);

    // band disabled, gate closed, then enabled again
    errors_before = error_pulses;
    wait (feed_count == 40);
    band_enable <= 1'b0;
    wait_cycles_of(2 * POINTS + LANE_WRITE_DELAY + CORRECT_LATENCY + 20);
    front_edges_before = front_edges;
    wait_cycles_of(100);
    if (front_edges != front_edges_before) begin
      fail($sformatf("front-end clock ran %0d cycles while disabled", front_edges - front_edges_before));
    end
    wait_cycles_of(300);
    band_enable <= 1'b1;
    stale_floor = sample_number;
    previous_marker = -1;
    wait_blocks(3, 1000);
    expect_errors("enable", errors_before, 0, 0);

    scheduler_on = 1'b0;
    wait_cycles_of(600);
    if (windows_seen != blocks_seen) begin
      fail($sformatf("%0d bin windows for %0d blocks", windows_seen, blocks_seen));
    end
    if (acq_blocks != blocks_seen) begin
      fail($sformatf("%0d output runs for %0d blocks", acq_blocks, blocks_seen));
    end
    if (errors == 0) begin
      $display("PASS lane_frame_tb: %0d blocks, %0d windows, %0d output runs, %0d error pulses", blocks_seen, windows_seen,
               acq_blocks, error_pulses);
    end else begin
      $display("FAIL lane_frame_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL lane_frame_tb: time-out");
    $finish;
  end

endmodule
