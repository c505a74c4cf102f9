`timescale 1ns / 100fs

module reset_x_tb;

  localparam int BANDS = 4;
  localparam int ADVANCE = 56;
  localparam real CORE_PERIOD = 0.941;
  localparam real FCLK_PERIOD = 2.666;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.2;

  localparam int POWER_UP_CYCLES = 40;
  localparam int RUN_CYCLES = 300;
  localparam int MID_RESET_CYCLES = 5;
  localparam int TAIL_CYCLES = 200;
  localparam int PHASES = 2;
  localparam int OUTPUTS = 11;

  // Checks start once the reset has reached every control output flop: two
  // synchronizer stages, the lane's reset register and the output register.
  localparam int SYNC_STAGES = 2;
  localparam int SETTLE_CYCLES = SYNC_STAGES + 2;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [BANDS-1:0] fclk = '0;
  logic [BANDS-1:0] adc_rst_n = '0;
  logic [19:0] adc_data [BANDS];
  logic [BANDS-1:0] adc_frame = '0;
  logic [23:0] acq_data [BANDS];
  logic [BANDS-1:0] acq_valid;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [7:0] status;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    initial begin
      #(0.3 + 0.65 * band);
      forever #(FCLK_PERIOD / 2) fclk[band] = ~fclk[band];
    end

    // centre-aligned random samples, a marker every block advance
    initial begin
      int count = 0;
      adc_data[band] = '0;
      #(0.3 + 0.65 * band + FCLK_PERIOD / 4);
      forever begin
        adc_data[band] = 20'($urandom);
        adc_frame[band] = count == 0;
        count = (count + 1) % ADVANCE;
        #(FCLK_PERIOD / 2);
      end
    end
  end

  // reset sequence
  string phase_name [PHASES] = '{"power-up reset", "mid-run core reset"};
  int phase = 0;

  initial begin
    repeat (POWER_UP_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY) core_rst_n = 1'b1;
    for (int band = 0; band < BANDS; band++) begin
      #(0.37) adc_rst_n[band] = 1'b1;
    end
    repeat (RUN_CYCLES) @(posedge core_clk);

    phase = 1;
    #(DRIVE_DELAY) core_rst_n = 1'b0;
    repeat (MID_RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY) core_rst_n = 1'b1;
    repeat (TAIL_CYCLES) @(posedge core_clk);

    report();
  end

  // expected cmd_ready
  int release_edges = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_edges <= 0;
    end else if (release_edges < SYNC_STAGES) begin
      release_edges <= release_edges + 1;
    end
  end

  // output checks, mid-cycle
  // +acq_data_zero adds acqN_data, which is 0 while acqN_valid is low
  string output_name [OUTPUTS] = '{"cmd_ready", "status", "acq0_valid", "acq1_valid", "acq2_valid",
                                   "acq3_valid", "scan_out", "acq0_data", "acq1_data", "acq2_data",
                                   "acq3_data"};
  bit acq_data_zero = 1'b0;
  int phase_cycles [PHASES] = '{0, 0};
  int failures [PHASES][OUTPUTS];
  int cycle = 0;

  initial begin
    acq_data_zero = $test$plusargs("acq_data_zero");
    for (int index = 0; index < PHASES; index++) begin
      for (int signal = 0; signal < OUTPUTS; signal++) begin
        failures[index][signal] = 0;
      end
    end
  end

  // the first failure of each output in each phase is printed, the rest counted
  task automatic check(int signal, logic [23:0] value, logic [23:0] expected, bit known_only);
    if ($isunknown(value) || (!known_only && value !== expected)) begin
      if (failures[phase][signal] == 0) begin
        $display("FAIL %s = %0b at %.3f ns (%s), expected %0b", output_name[signal], value, $realtime,
                 phase_name[phase], expected);
      end
      failures[phase][signal]++;
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;
    if (cycle > SETTLE_CYCLES) begin
      phase_cycles[phase]++;
      check(0, 8'(cmd_ready), 8'(release_edges >= SYNC_STAGES), core_rst_n && release_edges < SYNC_STAGES);
      check(1, status, 8'h00, 1'b0);
      for (int band = 0; band < BANDS; band++) begin
        check(2 + band, 8'(acq_valid[band]), 8'h00, 1'b0);
      end
      check(6, scan_out, 8'h00, 1'b0);
      if (acq_data_zero) begin
        for (int band = 0; band < BANDS; band++) begin
          check(7 + band, acq_data[band], 24'h000000, 1'b0);
        end
      end
    end
  end

  task automatic report();
    int total = 0;
    string checked = "control outputs";
    for (int index = 0; index < PHASES; index++) begin
      for (int signal = 0; signal < OUTPUTS; signal++) begin
        if (failures[index][signal] != 0) begin
          $display("FAIL %s failed in %0d of %0d cycles (%s)", output_name[signal], failures[index][signal],
                   phase_cycles[index], phase_name[index]);
        end
        total += failures[index][signal];
      end
    end
    if (total == 0 && phase_cycles[0] > 0 && phase_cycles[1] > 0) begin
      if (acq_data_zero) begin
        checked = "control outputs and acqN_data";
      end
      $display("RESET-X PASS: %s known and at reset values in %0d cycles (%s %0d, %s %0d)",
               checked, phase_cycles[0] + phase_cycles[1], phase_name[0], phase_cycles[0],
               phase_name[1], phase_cycles[1]);
      $finish;
    end
    $display("RESET-X FAIL: %0d failing checks", total);
    $fatal(1);
  endtask

endmodule
