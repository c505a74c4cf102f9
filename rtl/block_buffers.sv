module block_buffers
  import brc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       block_start,
  input  logic [3:0]       bin_we,
  input  logic [3:0][5:0]  bin_addr,
  input  logic [3:0][27:0] bin_data,
  input  logic [3:0]       bin_ok,
  input  logic [3:0]       flip_active,
  output logic [3:0][27:0] own_data,
  output logic [3:0][27:0] pair_data,
  output logic [3:0]       own_flip,
  output logic [3:0]       pair_flip,
  output logic [3:0]       own_zero,
  output logic [3:0]       pair_zero,
  output logic             read_valid,
  output logic [5:0]       read_index,
  output logic [3:0]       read_part,
  output logic             swap_allowed
);

  // the write window is loaded one cycle ahead of its first bin, so each
  // timer runs LANE_WRITE_DELAY - 1 cycles from its block_start. Starts are
  // at least BLOCK_SPACING apart, which lets the timers be used in turn.
  localparam int TIMERS = (LANE_WRITE_DELAY - 1) / BLOCK_SPACING + 1;
  localparam int TIMER_BITS = $clog2(LANE_WRITE_DELAY);
  localparam int NEXT_BITS = (TIMERS > 1) ? $clog2(TIMERS) : 1;

  logic                              bank_pointer;
  logic [TIMERS-1:0]                 timer_busy;
  logic [TIMERS-1:0][TIMER_BITS-1:0] timer_count;
  logic [TIMERS-1:0][3:0]            timer_mask;
  logic [TIMERS-1:0]                 timer_bank;
  logic [NEXT_BITS-1:0]              timer_next;
  logic                              write_begin;
  logic [3:0]                        begin_mask;
  logic                              begin_bank;

  always_comb begin
    write_begin = 1'b0;
    begin_mask = '0;
    begin_bank = 1'b0;
    for (int t = 0; t < TIMERS; t++) begin
      if (timer_busy[t] && timer_count[t] == '0) begin
        write_begin = 1'b1;
        begin_mask = timer_mask[t];
        begin_bank = timer_bank[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer <= 1'b0;
      timer_busy <= '0;
      timer_count <= '0;
      timer_mask <= '0;
      timer_bank <= '0;
      timer_next <= '0;
    end else begin
      for (int t = 0; t < TIMERS; t++) begin
        if (timer_count[t] != '0) begin
          timer_count[t] <= timer_count[t] - 1'b1;
        end else begin
          timer_busy[t] <= 1'b0;
        end
      end
      if (block_start != 4'b0000) begin
        bank_pointer <= ~bank_pointer;
        timer_busy[timer_next] <= 1'b1;
        timer_count[timer_next] <= TIMER_BITS'(LANE_WRITE_DELAY - 2);
        timer_mask[timer_next] <= block_start;
        timer_bank[timer_next] <= bank_pointer;
        timer_next <= (timer_next == NEXT_BITS'(TIMERS - 1)) ? '0 : timer_next + 1'b1;
      end
    end
  end

  // write and read windows
  logic       write_active;
  logic [5:0] write_count;
  logic       write_bank;
  logic [3:0] write_started;
  logic       write_last;
  logic       read_active;
  logic [5:0] read_count;
  logic       read_bank;

  assign write_last = write_active & (write_count == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_count <= '0;
      write_bank <= 1'b0;
      write_started <= '0;
      read_active <= 1'b0;
      read_count <= '0;
      read_bank <= 1'b0;
      read_part <= '0;
    end else begin
      if (write_begin) begin
        write_active <= 1'b1;
        write_count <= '0;
        write_bank <= begin_bank;
        write_started <= begin_mask;
      end else if (write_active) begin
        write_count <= write_count + 6'd1;
        write_active <= ~write_last;
      end

      if (write_last) begin
        read_active <= 1'b1;
        read_count <= '0;
        read_bank <= write_bank;
        read_part <= write_started & bin_ok;
      end else if (read_active) begin
        read_count <= read_count + 6'd1;
        read_active <= read_count != 6'd63;
      end
    end
  end

  assign read_valid = read_active;
  assign swap_allowed = ~read_active | (read_count == 6'd63);

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_index[i] = read_count[5 - i];
    end
  end

  // macro control, bank 0 ping, bank 1 pong, copy 0 A, copy 1 B
  logic [3:0][5:0]             own_addr;
  logic [3:0][5:0]             pair_addr;
  logic [3:0][1:0]             write_hit;
  logic [3:0][1:0]             read_hit;
  logic [3:0][1:0]             read_window;
  logic [3:0][1:0]             macro_ce;
  logic [3:0][1:0][5:0]        macro_addr_a;
  logic [3:0][1:0][5:0]        macro_addr_b;
  logic [3:0][1:0][1:0][27:0]  macro_rdata;

  for (genvar b = 0; b < 4; b++) begin : band
    assign own_addr[b] = flip_active[b] ? 6'd0 - read_index : read_index;
    assign pair_addr[b] = flip_active[b] ? read_index : 6'd0 - read_index;
    for (genvar k = 0; k < 2; k++) begin : bank
      assign write_hit[b][k] = write_active & bin_we[b] & (write_bank == 1'(k));
      assign read_window[b][k] = read_active & (read_bank == 1'(k));
      assign read_hit[b][k] = read_window[b][k] & read_part[b];
      assign macro_ce[b][k] = write_hit[b][k] | read_hit[b][k];
      assign macro_addr_a[b][k] = write_hit[b][k] ? bin_addr[b] : own_addr[b];
      assign macro_addr_b[b][k] = write_hit[b][k] ? bin_addr[b] : pair_addr[b];
    end
  end

  // No bank is read and written in one cycle. A simulation that starts from
  // arbitrary state can see an edge at time 0, before the reset input has acted
  // on rst_n, so that edge is not judged.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($time == 0 || (write_hit & read_window) == '0);
    end
  end

  brc_sram_64x28 u_band0_ping_a (.clk(clk), .ce(macro_ce[0][0]), .we(write_hit[0][0]), .addr(macro_addr_a[0][0]), .wdata(bin_data[0]), .rdata(macro_rdata[0][0][0]));
  brc_sram_64x28 u_band0_ping_b (.clk(clk), .ce(macro_ce[0][0]), .we(write_hit[0][0]), .addr(macro_addr_b[0][0]), .wdata(bin_data[0]), .rdata(macro_rdata[0][0][1]));
  brc_sram_64x28 u_band0_pong_a (.clk(clk), .ce(macro_ce[0][1]), .we(write_hit[0][1]), .addr(macro_addr_a[0][1]), .wdata(bin_data[0]), .rdata(macro_rdata[0][1][0]));
  brc_sram_64x28 u_band0_pong_b (.clk(clk), .ce(macro_ce[0][1]), .we(write_hit[0][1]), .addr(macro_addr_b[0][1]), .wdata(bin_data[0]), .rdata(macro_rdata[0][1][1]));
  brc_sram_64x28 u_band1_ping_a (.clk(clk), .ce(macro_ce[1][0]), .we(write_hit[1][0]), .addr(macro_addr_a[1][0]), .wdata(bin_data[1]), .rdata(macro_rdata[1][0][0]));
  brc_sram_64x28 u_band1_ping_b (.clk(clk), .ce(macro_ce[1][0]), .we(write_hit[1][0]), .addr(macro_addr_b[1][0]), .wdata(bin_data[1]), .rdata(macro_rdata[1][0][1]));
  brc_sram_64x28 u_band1_pong_a (.clk(clk), .ce(macro_ce[1][1]), .we(write_hit[1][1]), .addr(macro_addr_a[1][1]), .wdata(bin_data[1]), .rdata(macro_rdata[1][1][0]));
  brc_sram_64x28 u_band1_pong_b (.clk(clk), .ce(macro_ce[1][1]), .we(write_hit[1][1]), .addr(macro_addr_b[1][1]), .wdata(bin_data[1]), .rdata(macro_rdata[1][1][1]));
  brc_sram_64x28 u_band2_ping_a (.clk(clk), .ce(macro_ce[2][0]), .we(write_hit[2][0]), .addr(macro_addr_a[2][0]), .wdata(bin_data[2]), .rdata(macro_rdata[2][0][0]));
  brc_sram_64x28 u_band2_ping_b (.clk(clk), .ce(macro_ce[2][0]), .we(write_hit[2][0]), .addr(macro_addr_b[2][0]), .wdata(bin_data[2]), .rdata(macro_rdata[2][0][1]));
  brc_sram_64x28 u_band2_pong_a (.clk(clk), .ce(macro_ce[2][1]), .we(write_hit[2][1]), .addr(macro_addr_a[2][1]), .wdata(bin_data[2]), .rdata(macro_rdata[2][1][0]));
  brc_sram_64x28 u_band2_pong_b (.clk(clk), .ce(macro_ce[2][1]), .we(write_hit[2][1]), .addr(macro_addr_b[2][1]), .wdata(bin_data[2]), .rdata(macro_rdata[2][1][1]));
  brc_sram_64x28 u_band3_ping_a (.clk(clk), .ce(macro_ce[3][0]), .we(write_hit[3][0]), .addr(macro_addr_a[3][0]), .wdata(bin_data[3]), .rdata(macro_rdata[3][0][0]));
  brc_sram_64x28 u_band3_ping_b (.clk(clk), .ce(macro_ce[3][0]), .we(write_hit[3][0]), .addr(macro_addr_b[3][0]), .wdata(bin_data[3]), .rdata(macro_rdata[3][0][1]));
  brc_sram_64x28 u_band3_pong_a (.clk(clk), .ce(macro_ce[3][1]), .we(write_hit[3][1]), .addr(macro_addr_a[3][1]), .wdata(bin_data[3]), .rdata(macro_rdata[3][1][0]));
  brc_sram_64x28 u_band3_pong_b (.clk(clk), .ce(macro_ce[3][1]), .we(write_hit[3][1]), .addr(macro_addr_b[3][1]), .wdata(bin_data[3]), .rdata(macro_rdata[3][1][1]));

  // read data and flags to the lanes
  logic output_bank;

  always_ff @(posedge clk) begin
    output_bank <= read_bank;
    for (int b = 0; b < 4; b++) begin
      own_flip[b] <= flip_active[b];
      pair_flip[b] <= flip_active[b ^ 1];
      own_zero[b] <= ~(read_active & read_part[b]);
      pair_zero[b] <= ~(read_active & read_part[b ^ 1]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : lane
    assign own_data[b] = output_bank ? macro_rdata[b][1][0] : macro_rdata[b][0][0];
    assign pair_data[b] = output_bank ? macro_rdata[b ^ 1][1][1] : macro_rdata[b ^ 1][0][1];
  end

endmodule
