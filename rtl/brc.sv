module brc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fclk0,
  input  logic        fclk1,
  input  logic        fclk2,
  input  logic        fclk3,
  input  logic [19:0] adc0_data,
  input  logic [19:0] adc1_data,
  input  logic [19:0] adc2_data,
  input  logic [19:0] adc3_data,
  input  logic        adc0_frame,
  input  logic        adc1_frame,
  input  logic        adc2_frame,
  input  logic        adc3_frame,
  input  logic        adc0_rst_n,
  input  logic        adc1_rst_n,
  input  logic        adc2_rst_n,
  input  logic        adc3_rst_n,
  output logic [23:0] acq0_data,
  output logic [23:0] acq1_data,
  output logic [23:0] acq2_data,
  output logic [23:0] acq3_data,
  output logic        acq0_valid,
  output logic        acq1_valid,
  output logic        acq2_valid,
  output logic        acq3_valid,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [7:0]  status,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock and reset
  // the lanes take the muxed clock too, so their views see scan_clk on core_clk in shift mode
  logic clk;
  logic core_srst_n;

  brc_clock_mux u_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  brc_reset_sync u_reset_sync (
    .clk    (clk),
    .arst_n (core_rst_n),
    .rst_n  (core_srst_n)
  );

  assign scan_out = '0;

  // lane exchange
  logic [3:0]       enable_active;
  logic [3:0]       flip_active;
  logic             run;
  logic [3:0]       block_start;
  logic [3:0]       block_drop;
  logic [3:0]       block_ready;
  logic [3:0]       link_up;
  logic [3:0]       lane_error;
  logic [3:0]       bin_we;
  logic [3:0][5:0]  bin_addr;
  logic [3:0][27:0] bin_data;
  logic [3:0]       bin_ok;
  logic [3:0][27:0] own_data;
  logic [3:0][27:0] pair_data;
  logic [3:0]       own_flip;
  logic [3:0]       pair_flip;
  logic [3:0]       own_zero;
  logic [3:0]       pair_zero;
  logic [3:0][63:0] coef_data;
  logic [3:0][31:0] corr_data;
  logic [3:0][35:0] bfly_data;
  logic             bfly_valid;
  logic [5:0]       bfly_index;

  brc_lane u_lane0 (
    .core_clk    (clk),
    .fclk        (fclk0),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (),
    .core_arst_n (core_rst_n),
    .core_srst_n (core_srst_n),
    .adc_rst_n   (adc0_rst_n),
    .adc_data    (adc0_data),
    .adc_frame   (adc0_frame),
    .lane_index  (2'd0),
    .band_enable (enable_active[0]),
    .run         (run),
    .block_start (block_start[0]),
    .block_drop  (block_drop[0]),
    .block_ready (block_ready[0]),
    .link_up     (link_up[0]),
    .lane_error  (lane_error[0]),
    .bin_we      (bin_we[0]),
    .bin_addr    (bin_addr[0]),
    .bin_data    (bin_data[0]),
    .bin_ok      (bin_ok[0]),
    .own_data    (own_data[0]),
    .pair_data   (pair_data[0]),
    .own_flip    (own_flip[0]),
    .pair_flip   (pair_flip[0]),
    .own_zero    (own_zero[0]),
    .pair_zero   (pair_zero[0]),
    .coef_data   (coef_data[0]),
    .corr_data   (corr_data[0]),
    .bfly_data   (bfly_data[0]),
    .bfly_valid  (bfly_valid),
    .bfly_index  (bfly_index),
    .acq_data    (acq0_data),
    .acq_valid   (acq0_valid)
  );

  brc_lane u_lane1 (
    .core_clk    (clk),
    .fclk        (fclk1),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (),
    .core_arst_n (core_rst_n),
    .core_srst_n (core_srst_n),
    .adc_rst_n   (adc1_rst_n),
    .adc_data    (adc1_data),
    .adc_frame   (adc1_frame),
    .lane_index  (2'd1),
    .band_enable (enable_active[1]),
    .run         (run),
    .block_start (block_start[1]),
    .block_drop  (block_drop[1]),
    .block_ready (block_ready[1]),
    .link_up     (link_up[1]),
    .lane_error  (lane_error[1]),
    .bin_we      (bin_we[1]),
    .bin_addr    (bin_addr[1]),
    .bin_data    (bin_data[1]),
    .bin_ok      (bin_ok[1]),
    .own_data    (own_data[1]),
    .pair_data   (pair_data[1]),
    .own_flip    (own_flip[1]),
    .pair_flip   (pair_flip[1]),
    .own_zero    (own_zero[1]),
    .pair_zero   (pair_zero[1]),
    .coef_data   (coef_data[1]),
    .corr_data   (corr_data[1]),
    .bfly_data   (bfly_data[1]),
    .bfly_valid  (bfly_valid),
    .bfly_index  (bfly_index),
    .acq_data    (acq1_data),
    .acq_valid   (acq1_valid)
  );

  brc_lane u_lane2 (
    .core_clk    (clk),
    .fclk        (fclk2),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (),
    .core_arst_n (core_rst_n),
    .core_srst_n (core_srst_n),
    .adc_rst_n   (adc2_rst_n),
    .adc_data    (adc2_data),
    .adc_frame   (adc2_frame),
    .lane_index  (2'd2),
    .band_enable (enable_active[2]),
    .run         (run),
    .block_start (block_start[2]),
    .block_drop  (block_drop[2]),
    .block_ready (block_ready[2]),
    .link_up     (link_up[2]),
    .lane_error  (lane_error[2]),
    .bin_we      (bin_we[2]),
    .bin_addr    (bin_addr[2]),
    .bin_data    (bin_data[2]),
    .bin_ok      (bin_ok[2]),
    .own_data    (own_data[2]),
    .pair_data   (pair_data[2]),
    .own_flip    (own_flip[2]),
    .pair_flip   (pair_flip[2]),
    .own_zero    (own_zero[2]),
    .pair_zero   (pair_zero[2]),
    .coef_data   (coef_data[2]),
    .corr_data   (corr_data[2]),
    .bfly_data   (bfly_data[2]),
    .bfly_valid  (bfly_valid),
    .bfly_index  (bfly_index),
    .acq_data    (acq2_data),
    .acq_valid   (acq2_valid)
  );

  brc_lane u_lane3 (
    .core_clk    (clk),
    .fclk        (fclk3),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (),
    .core_arst_n (core_rst_n),
    .core_srst_n (core_srst_n),
    .adc_rst_n   (adc3_rst_n),
    .adc_data    (adc3_data),
    .adc_frame   (adc3_frame),
    .lane_index  (2'd3),
    .band_enable (enable_active[3]),
    .run         (run),
    .block_start (block_start[3]),
    .block_drop  (block_drop[3]),
    .block_ready (block_ready[3]),
    .link_up     (link_up[3]),
    .lane_error  (lane_error[3]),
    .bin_we      (bin_we[3]),
    .bin_addr    (bin_addr[3]),
    .bin_data    (bin_data[3]),
    .bin_ok      (bin_ok[3]),
    .own_data    (own_data[3]),
    .pair_data   (pair_data[3]),
    .own_flip    (own_flip[3]),
    .pair_flip   (pair_flip[3]),
    .own_zero    (own_zero[3]),
    .pair_zero   (pair_zero[3]),
    .coef_data   (coef_data[3]),
    .corr_data   (corr_data[3]),
    .bfly_data   (bfly_data[3]),
    .bfly_valid  (bfly_valid),
    .bfly_index  (bfly_index),
    .acq_data    (acq3_data),
    .acq_valid   (acq3_valid)
  );

  // configuration
  logic [3:0]   align_error;
  logic         swap_allowed;
  logic         table_active;
  logic         coef_write;
  logic [5:0]   coef_addr;
  logic [255:0] coef_entry;

  cmd_decoder u_decoder (
    .clk           (clk),
    .rst_n         (core_srst_n),
    .cmd_data      (cmd_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .swap_allowed  (swap_allowed),
    .band_error    (lane_error | align_error),
    .link_up       (link_up),
    .status        (status),
    .enable_active (enable_active),
    .flip_active   (flip_active),
    .table_active  (table_active),
    .run           (run),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_data     (coef_entry)
  );

  block_scheduler u_scheduler (
    .clk         (clk),
    .rst_n       (core_srst_n),
    .band_enable (enable_active),
    .run         (run),
    .link_up     (link_up),
    .block_ready (block_ready),
    .block_start (block_start),
    .block_drop  (block_drop),
    .align_error (align_error)
  );

  // buffers, tables and butterfly
  logic       read_valid;
  logic [5:0] read_index;
  logic [3:0] read_part;

  block_buffers u_buffers (
    .clk          (clk),
    .rst_n        (core_srst_n),
    .block_start  (block_start),
    .bin_we       (bin_we),
    .bin_addr     (bin_addr),
    .bin_data     (bin_data),
    .bin_ok       (bin_ok),
    .flip_active  (flip_active),
    .own_data     (own_data),
    .pair_data    (pair_data),
    .own_flip     (own_flip),
    .pair_flip    (pair_flip),
    .own_zero     (own_zero),
    .pair_zero    (pair_zero),
    .read_valid   (read_valid),
    .read_index   (read_index),
    .read_part    (read_part),
    .swap_allowed (swap_allowed)
  );

  coef_tables u_coef (
    .clk          (clk),
    .table_active (table_active),
    .read_valid   (read_valid),
    .read_index   (read_index),
    .write_enable (coef_write),
    .write_addr   (coef_addr),
    .write_data   (coef_entry),
    .coef_data    (coef_data)
  );

  band_butterfly u_butterfly (
    .clk        (clk),
    .rst_n      (core_srst_n),
    .read_valid (read_valid),
    .read_index (read_index),
    .read_part  (read_part),
    .corr_data  (corr_data),
    .bfly_data  (bfly_data),
    .bfly_valid (bfly_valid),
    .bfly_index (bfly_index)
  );

endmodule
