module elastic_buffer (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [41:0] write_word,
  input  logic        sync_clk,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        flush,
  input  logic        pop,
  output logic [41:0] read_word,
  output logic [6:0]  read_count,
  output logic        read_empty,
  output logic        word_arrived
);

  logic [41:0] memory [64];

  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] write_gray_sync;
  logic [6:0] write_gray_seen;
  logic [6:0] write_pointer_seen;

  logic [6:0]  read_pointer;
  logic [63:0] read_select;
  logic [6:0]  read_gray;
  logic [6:0] read_gray_sync;

  logic       full;
  logic [6:0] write_next;
  logic [6:0] read_next;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // write side
  assign full = write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]};
  assign write_next = write_pointer + 7'd1;

  // one clock gate per word in place of a hold multiplexer on every bit
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic        row_clk;
    logic [41:0] stored;

    brc_clock_gate u_row_gate (
      .clk         (write_clk),
      .enable      (write_valid && !full && write_pointer[5:0] == 6'(row)),
      .test_enable (test_enable),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= write_word;
    end

    assign memory[row] = stored;
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid && !full) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  brc_sync #(.WIDTH(7)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // pointer crossing into core_clk
  // the synchronizer runs on the ungated clock, so a flush right after the
  // front-end gate opens sees the current write pointer
  brc_sync #(.WIDTH(7)) u_write_gray_sync (
    .clk (sync_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // converted to binary in a register of its own, off the read path
  always_ff @(posedge sync_clk) begin
    write_gray_seen    <= write_gray_sync;
    write_pointer_seen <= gray_to_binary(write_gray_sync);
  end

  assign word_arrived = write_gray_sync != write_gray_seen;

  // read side
  assign read_count = write_pointer_seen - read_pointer;
  assign read_empty = write_pointer_seen == read_pointer;
  assign read_next  = read_pointer + 7'd1;

  // The row is chosen by a one-hot register kept beside the read pointer, so
  // that no pointer bit fans out to every row of the word multiplexer.
  always_comb begin
    read_word = '0;
    for (int row = 0; row < 64; row++) begin
      read_word |= memory[row] & {42{read_select[row]}};
    end
  end

  // a flush moves the read pointer by more than one Gray step, so the write
  // side can sample a wrong value for one cycle; at worst one word written
  // just after the flush is lost, which the marker search absorbs
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_select  <= 64'd1;
      read_gray    <= '0;
    end else if (flush) begin
      read_pointer <= write_pointer_seen;
      read_select  <= 64'd1 << write_pointer_seen[5:0];
      read_gray    <= write_gray_seen;
    end else if (pop && !read_empty) begin
      read_pointer <= read_next;
      read_select  <= 64'd1 << read_next[5:0];
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // the select register is the decoded read pointer at every edge out of reset
  always_ff @(posedge read_clk) begin
    if (read_rst_n) begin
      assert ($time == 0 || read_select == 64'd1 << read_pointer[5:0]);
    end
  end

endmodule
