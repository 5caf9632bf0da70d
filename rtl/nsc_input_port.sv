// Spike input port
module nsc_input_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        in_clk,
  input  logic        in_valid,
  input  logic [17:0] in_data,
  input  logic        input_reset,
  input  logic        load_enable,
  input  logic        running,
  input  logic        input_grant,
  output logic [6:0]  input_fill,
  output logic        input_take,
  output logic [3:0]  virtual_valid,
  output logic [7:0]  virtual_neuron,
  output logic [7:0]  virtual_time,
  input  logic [3:0]  virtual_ready,
  output logic        load_valid,
  output logic [17:0] load_word,
  output logic        input_drop
);

  logic        write_clock;
  logic        port_reset_n;
  logic        write_rst_n;
  logic        read_rst_n;

  logic        capture_valid_q;
  logic [17:0] capture_data_q;
  logic        discard_q;
  logic        discard_synced;
  logic        fifo_full;
  logic        drop;
  logic [2:0]  drop_count_q;
  logic [2:0]  drop_gray_q;
  logic [2:0]  drop_count_next;

  logic [2:0]  drop_gray_synced;
  logic [2:0]  drop_count_synced;
  logic [2:0]  drop_reported_q;
  logic        drop_pending;
  logic        input_drop_q;

  logic        running_q;
  logic        stop_boundary;
  logic        flush;
  logic        load_mode;
  logic        fifo_empty;
  logic [17:0] fifo_head;
  logic [6:0]  fifo_fill;
  logic        virtual_pop;
  logic        load_pop;
  logic        pop;
  logic [3:0]  head_lane;
  logic [3:0]  held_valid_q;
  logic [17:0] held_word_q;
  logic        held_clock;
  logic        load_valid_q;

  // Select the write clock
  nsc_clock_mux u_write_clock_mux (
    .clk_functional (in_clk),
    .clk_test       (clk),
    .test_mode      (test_mode),
    .clk_out        (write_clock)
  );

  // Reset both sides
  // The port reset asserts on both clocks at once and releases on each clock separately,
  // so neither side runs while the other is still held.
  assign port_reset_n = rst_n && !input_reset;

  nsc_reset_sync u_write_reset_sync (
    .clk       (write_clock),
    .rst_n_in  (port_reset_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  nsc_reset_sync u_read_reset_sync (
    .clk       (clk),
    .rst_n_in  (port_reset_n),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

  // Capture the pins
  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      capture_valid_q <= 1'b0;
      capture_data_q <= 18'd0;
    end else begin
      capture_valid_q <= in_valid;
      capture_data_q <= in_data;
    end
  end

  // Tell the write side that words are discarded
  // While the engine is stopped with load_enable clear, the write side counts no drop and
  // skips words once 16 wait for the read side to step over them, so a stream faster than
  // clk cannot fill the FIFO with discarded words. The level is registered on clk and
  // synchronized into the write clock.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      discard_q <= 1'b0;
    end else begin
      discard_q <= !running && !load_enable;
    end
  end

  nsc_sync #(.WIDTH(1)) u_discard_sync (
    .clk   (write_clock),
    .rst_n (write_rst_n),
    .d     (discard_q),
    .q     (discard_synced)
  );

  // Count dropped words in Gray code
  // A Gray count instead of a single toggle keeps drops in consecutive in_clk cycles
  // from cancelling each other in the synchronizer.
  assign drop = capture_valid_q && fifo_full && !discard_synced;
  assign drop_count_next = drop_count_q + 3'd1;

  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      drop_count_q <= 3'd0;
      drop_gray_q <= 3'd0;
    end else if (drop) begin
      drop_count_q <= drop_count_next;
      drop_gray_q <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  nsc_async_fifo #(
    .WIDTH         (18),
    .ADDRESS_WIDTH (6)
  ) u_fifo (
    .write_clk    (write_clock),
    .write_rst_n  (write_rst_n),
    .write_enable (capture_valid_q),
    .write_discard(discard_synced),
    .write_data   (capture_data_q),
    .full         (fifo_full),
    .clk          (clk),
    .rst_n        (read_rst_n),
    .scan_en      (scan_en),
    .read_enable  (pop),
    .flush        (flush),
    .read_data    (fifo_head),
    .empty        (fifo_empty),
    .fill_level   (fifo_fill)
  );

  // Report drops on the core clock
  nsc_sync #(.WIDTH(3)) u_drop_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (drop_gray_q),
    .q     (drop_gray_synced)
  );

  assign drop_count_synced[2] = drop_gray_synced[2];
  assign drop_count_synced[1] = drop_gray_synced[2] ^ drop_gray_synced[1];
  assign drop_count_synced[0] = drop_gray_synced[2] ^ drop_gray_synced[1] ^ drop_gray_synced[0];
  assign drop_pending = drop_count_synced != drop_reported_q;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      drop_reported_q <= 3'd0;
      input_drop_q <= 1'b0;
    end else begin
      input_drop_q <= drop_pending;
      if (drop_pending) begin
        drop_reported_q <= drop_reported_q + 3'd1;
      end
    end
  end

  // Decide what the words are for
  // Words are served as virtual sources while the engine runs, go to the bulk load while
  // it is stopped with load_enable set, and are discarded otherwise. The stop boundary
  // always empties the FIFO, even when load_enable is already set.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= running;
    end
  end

  assign stop_boundary = running_q && !running;
  assign flush = stop_boundary || (!running && !load_enable);
  assign load_mode = load_enable && !running && !stop_boundary;

  // Show the fill only while running
  // The sequencer notes the fill at a step start, and a start from the stopped state finds
  // the FIFO being flushed in that cycle, so it must see zero words there.
  assign input_fill = running ? fifo_fill : 7'd0;

  // Pop a virtual source
  // A virtual source is popped only when the holding register is empty, so the sequencer
  // counts words as the lanes take them and never grants a word that is still held.
  assign input_take = |(held_valid_q & virtual_ready);
  assign virtual_pop = running && input_grant && held_valid_q == 4'd0 && !fifo_empty;
  assign load_pop = load_mode && !fifo_empty;
  assign pop = virtual_pop || load_pop;

  // Route by neuron[9:8]
  assign head_lane = 4'd1 << fifo_head[17:16];

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      held_valid_q <= 4'd0;
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_pop;
      if (flush) begin
        held_valid_q <= 4'd0;
      end else if (virtual_pop) begin
        held_valid_q <= head_lane;
      end else begin
        held_valid_q <= held_valid_q & ~virtual_ready;
      end
    end
  end

  // Hold the popped word
  nsc_clock_gate u_held_gate (
    .clk_in      (clk),
    .enable      (pop),
    .scan_enable (scan_en),
    .clk_out     (held_clock)
  );

  always_ff @(posedge held_clock or negedge read_rst_n) begin
    if (!read_rst_n) begin
      held_word_q <= 18'd0;
    end else begin
      held_word_q <= fifo_head;
    end
  end

  // Drive the outputs
  assign virtual_valid = held_valid_q;
  assign virtual_neuron = held_word_q[15:8];
  assign virtual_time = held_word_q[7:0];
  assign load_valid = load_valid_q;
  assign load_word = held_word_q;
  assign input_drop = input_drop_q;

endmodule
