module block_framer
  import brc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_rst_n,
  input  logic        enable,
  input  logic        flush_request,
  input  logic        block_start,
  input  logic        block_drop,

  input  logic [41:0] read_word,
  input  logic [6:0]  read_count,
  input  logic        read_empty,
  input  logic        word_arrived,
  output logic        flush,
  output logic        pop,

  output logic        ready,
  output logic        aligned,
  output logic        timed_out,
  output logic        error,

  output logic        fft_valid,
  output logic        fft_first,
  output logic [19:0] fft_data,
  output logic        block_last,
  output logic        block_intact
);

  localparam int SEARCH_LIMIT = 2 * ADVANCE;

  // when fclk stops, adc_rx still holds samples that the buffer has not
  // written, two in its word register and one or two in the capture flops
  // (fclk stopped high or low). The level is not seen in core_clk, so four are
  // counted.
  localparam int RECEIVER_SAMPLES = 4;

  typedef enum logic [2:0] {
    SEARCH,
    SKIP,
    WAIT,
    READY,
    STREAM,
    DROP
  } state_t;

  state_t      state;
  state_t      state_next;

  logic [20:0] queue [4];
  logic [2:0]  queue_count;
  logic [19:0] store [OVERLAP];

  logic [5:0]  block_count;
  logic [6:0]  search_count;
  logic [7:0]  idle_count;
  logic [7:0]  stale;
  logic        flush_pending;
  logic        stream_broken;

  logic        feed_active;
  logic [5:0]  feed_count;
  logic        feed_zero;

  logic [7:0]  available;
  logic [1:0]  consume;
  logic        recirculate;
  logic        feed_free;
  logic        found_error;
  logic        stream_error;
  logic        timeout_hit;
  logic        gap_hit;
  logic        start_take;
  logic        tail_error;
  logic [5:0]  block_count_next;
  logic [6:0]  search_count_next;
  logic [2:0]  remaining;
  logic [1:0]  room;

  assign available   = 8'(queue_count) + {read_count, 1'b0};
  assign timeout_hit = enable && !timed_out && !word_arrived && idle_count == 8'(LINK_TIMEOUT - 1);
  assign gap_hit     = enable && !timed_out && !word_arrived && idle_count == 8'(LINK_GAP - 1);

  // a started block is streamed whole: a start in READY wins over a flush of
  // the same cycle, which waits in flush_pending until the stream ends
  assign start_take  = state == READY && block_start && feed_free;
  assign flush       = (flush_request || flush_pending || timed_out || timeout_hit) && state != STREAM && !start_take;

  assign recirculate = feed_active && feed_count >= 6'(ADVANCE);
  assign feed_free   = !feed_active || feed_count == 6'(POINTS - 1);

  // consumption and next state
  always_comb begin
    state_next        = state;
    consume           = 2'd0;
    found_error       = 1'b0;
    stream_error      = 1'b0;
    tail_error        = 1'b0;
    block_count_next  = block_count;
    search_count_next = search_count;
    room              = int'(block_count) <= ADVANCE - 2 ? 2'd2 : 2'd1;

    if (flush) begin
      state_next        = SEARCH;
      block_count_next  = '0;
      search_count_next = '0;
    end else begin
      case (state)
        SEARCH: begin
          if (queue_count != 3'd0 && queue[0][20]) begin
            state_next = SKIP;
            search_count_next = '0;
          end else if (queue_count >= 3'd2 && queue[1][20]) begin
            consume = 2'd1;
          end else if (queue_count >= 3'd2) begin
            consume = 2'd2;
          end else if (queue_count == 3'd1) begin
            consume = 2'd1;
          end
          if (state_next == SEARCH) begin
            search_count_next = search_count + 7'(consume);
            if (search_count_next >= 7'(SEARCH_LIMIT)) begin
              found_error = 1'b1;
              search_count_next = '0;
            end
          end
        end

        SKIP, DROP: begin
          if (queue_count != 3'd0) begin
            if (block_count != 6'd0 && queue[0][20]) begin
              found_error = 1'b1;
            end else if (room == 2'd2 && queue_count >= 3'd2 && !queue[1][20]) begin
              consume = 2'd2;
            end else begin
              consume = 2'd1;
              found_error = room == 2'd2 && queue_count >= 3'd2 && queue[1][20];
            end
          end
          if (found_error) begin
            state_next = SEARCH;
            block_count_next = '0;
            search_count_next = '0;
          end else if (int'(block_count) + int'(consume) == ADVANCE) begin
            state_next = WAIT;
            block_count_next = '0;
          end else begin
            block_count_next = block_count + 6'(consume);
          end
        end

        // a block is ready once its 56 samples and the next marker's sample are
        // buffered; one that holds a sample from before a gap in the words is
        // late for its marker and is consumed as a drop
        WAIT: begin
          if (queue_count != 3'd0) begin
            if (!queue[0][20]) begin
              found_error = 1'b1;
              state_next = SEARCH;
              search_count_next = '0;
            end else if (available >= 8'(ADVANCE + 1) && stale == 8'd0) begin
              state_next = READY;
            end else if (available >= 8'(ADVANCE + 1)) begin
              state_next = DROP;
            end
          end
        end

        READY: begin
          if (block_start && feed_free) begin
            state_next = STREAM;
          end else if (block_drop) begin
            state_next = DROP;
          end
        end

        STREAM: begin
          consume = 2'd1;
          stream_error = feed_count != 6'd0 && queue[0][20];
          tail_error = feed_count == 6'(ADVANCE - 1) && !(queue_count >= 3'd2 && queue[1][20]);
          if (feed_count == 6'(ADVANCE - 1) && (stream_broken || stream_error)) begin
            state_next = SEARCH;
          end else if (feed_count == 6'(ADVANCE - 1)) begin
            state_next = WAIT;
          end
        end

        default: begin
          state_next = SEARCH;
        end
      endcase
    end
  end

  // queue refill, one word per cycle
  assign remaining = queue_count - 3'(consume);
  assign pop       = !flush && remaining <= 3'd2 && !read_empty;

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      queue_count <= '0;
    end else if (flush) begin
      queue_count <= '0;
    end else begin
      queue_count <= remaining + (pop ? 3'd2 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (int'(remaining) == i && pop) begin
        queue[i] <= read_word[20:0];
      end else if (int'(remaining) + 1 == i && pop) begin
        queue[i] <= read_word[41:21];
      end else if (i + int'(consume) < 4) begin
        queue[i] <= queue[i + int'(consume)];
      end
    end
  end

  // overlap store, oldest sample in the last stage
  // the replay of a block's last 8 samples has priority, so samples that a search
  // or drop consumes meanwhile are not stored. A skip or drop takes at least 40
  // more before the next block, which refills the store.
  always_ff @(posedge clk) begin
    if (recirculate) begin
      store[0] <= store[OVERLAP-1];
      for (int i = 1; i < OVERLAP; i++) begin
        store[i] <= store[i-1];
      end
    end else if (consume == 2'd1) begin
      store[0] <= queue[0][19:0];
      for (int i = 1; i < OVERLAP; i++) begin
        store[i] <= store[i-1];
      end
    end else if (consume == 2'd2) begin
      store[0] <= queue[1][19:0];
      store[1] <= queue[0][19:0];
      for (int i = 2; i < OVERLAP; i++) begin
        store[i] <= store[i-2];
      end
    end
  end

  // framer state
  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      state         <= SEARCH;
      block_count   <= '0;
      search_count  <= '0;
      flush_pending <= 1'b0;
      stream_broken <= 1'b0;
    end else begin
      state        <= state_next;
      block_count  <= block_count_next;
      search_count <= search_count_next;
      if (state != STREAM) begin
        flush_pending <= start_take && (flush_request || timed_out || timeout_hit);
        stream_broken <= 1'b0;
      end else begin
        flush_pending <= flush_pending || flush_request || timed_out || timeout_hit;
        stream_broken <= stream_broken || stream_error;
      end
    end
  end

  // samples from before a gap in the words, counted from the oldest sample of
  // the overlap store. A flush keeps only the store's, because the search and
  // skip then consume at least 56 samples before a block is ready, those that
  // waited in adc_rx among the first.
  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      stale <= '0;
    end else if (flush) begin
      stale <= gap_hit || stale > 8'(OVERLAP) ? 8'(OVERLAP) : stale;
    end else if (gap_hit) begin
      stale <= 8'(OVERLAP + RECEIVER_SAMPLES) + available - 8'(consume);
    end else begin
      stale <= stale > 8'(consume) ? stale - 8'(consume) : 8'd0;
    end
  end

  // link timeout
  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      idle_count <= '0;
      timed_out  <= 1'b0;
    end else if (word_arrived || !enable) begin
      idle_count <= '0;
      timed_out  <= 1'b0;
    end else if (!timed_out) begin
      idle_count <= idle_count + 8'd1;
      timed_out  <= timeout_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      error <= 1'b0;
    end else begin
      error <= found_error || stream_error || timeout_hit;
    end
  end

  assign ready   = state == READY;
  assign aligned = state != SEARCH;

  // fft feed, kept running through a link reset so a started block completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_active  <= 1'b0;
      feed_count   <= '0;
      feed_zero    <= 1'b0;
      block_intact <= 1'b0;
    end else if (block_start && feed_free) begin
      feed_active  <= 1'b1;
      feed_count   <= '0;
      feed_zero    <= !(read_rst_n && state == READY);
      block_intact <= read_rst_n && state == READY;
    end else if (feed_active) begin
      feed_count <= feed_count + 6'd1;
      if (feed_count == 6'(POINTS - 1)) begin
        feed_active <= 1'b0;
      end
      if (!read_rst_n) begin
        feed_zero    <= 1'b1;
        block_intact <= 1'b0;
      end else if (stream_error || tail_error) begin
        block_intact <= 1'b0;
      end
    end
  end

  assign fft_valid  = feed_active;
  assign fft_first  = feed_active && feed_count == 6'd0;
  assign fft_data   = feed_zero ? '0 : store[OVERLAP-1];
  assign block_last = feed_active && feed_count == 6'(POINTS - 1);

endmodule
