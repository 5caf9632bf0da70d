// Host register file
module nsc_registers #(
  parameter int MULTIPLIERS_PER_LANE = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         spi_write_toggle,
  input  logic [7:0]   spi_write_address,
  input  logic [31:0]  spi_write_data,
  input  logic         spi_read_toggle,
  input  logic [7:0]   spi_read_address,
  output logic [31:0]  spi_read_data,
  output logic         engine_run,
  output logic         engine_reset,
  output logic         input_reset,
  output logic         load_enable,
  output logic         bist_start,
  output logic [15:0]  step_period,
  input  logic         running,
  input  logic         clear_busy,
  input  logic         step_completed,
  input  logic         step_overrun,
  input  logic [15:0]  last_step_cycles,
  input  logic         clear_valid,
  input  logic [1:0]   clear_bank,
  input  logic [9:0]   clear_address,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [11:0]  bist_fail,
  input  logic         input_drop,
  input  logic         output_overflow,
  input  logic [3:0]   ring_saturated,
  input  logic [3:0]   event_accepted,
  input  logic [3:0]   delivery_busy,
  input  logic         crossbar_empty,
  input  logic [3:0]   update_done,
  input  logic [3:0]   normal_slot_active,
  input  logic [3:0]   crossing_start,
  input  logic [3:0]   ring_event_write,
  input  logic         load_valid,
  input  logic [17:0]  load_word,
  output logic         param_write_valid,
  output logic [2:0]   param_write_population,
  output logic [3:0]   param_write_index,
  output logic [23:0]  param_write_data,
  output logic [2:0]   param_read_population,
  output logic [3:0]   param_read_index,
  input  logic [23:0]  param_read_value,
  output logic [3:0]   host_valid,
  output logic [1:0]   host_bank,
  output logic         host_write,
  output logic [9:0]   host_address,
  output logic [63:0]  host_write_data,
  input  logic [255:0] host_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4E534301;
  localparam logic [1:0] BANK_RING = 2'd1;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_STEP_PERIOD = 8'h03;
  localparam logic [7:0] ADDRESS_STEP_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_INPUT_DROP_COUNT = 8'h06;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h07;
  localparam logic [7:0] ADDRESS_SRAM_ADDRESS = 8'h08;
  localparam logic [7:0] ADDRESS_SRAM_DATA_LOW = 8'h09;
  localparam logic [7:0] ADDRESS_SRAM_DATA_HIGH = 8'h0A;
  localparam logic [7:0] ADDRESS_SRAM_READ = 8'h0B;
  localparam logic [7:0] ADDRESS_LAST_STEP_CYCLES = 8'h0C;
  localparam logic [7:0] ADDRESS_EVENT_COUNT = 8'h0D;
  localparam logic [7:0] ADDRESS_DELIVERY_BUSY_CYCLES = 8'h0E;
  localparam logic [7:0] ADDRESS_UPDATE_COUNT = 8'h0F;
  localparam logic [7:0] ADDRESS_INTEGRATE_CYCLES = 8'h10;
  localparam logic [7:0] ADDRESS_CROSSING_LATENCY = 8'h11;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h12;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  // Synchronize the SPI toggles
  logic [1:0] toggle_sync;
  logic       write_toggle_seen_q;
  logic       read_toggle_seen_q;
  logic       write_request;
  logic       read_request;

  nsc_sync #(.WIDTH(2)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_read_toggle, spi_write_toggle}),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen_q <= 1'b0;
      read_toggle_seen_q <= 1'b0;
    end else begin
      write_toggle_seen_q <= toggle_sync[0];
      read_toggle_seen_q <= toggle_sync[1];
    end
  end

  assign write_request = toggle_sync[0] != write_toggle_seen_q;
  assign read_request = toggle_sync[1] != read_toggle_seen_q;

  // Capture the SPI write word
  logic        write_capture_clock;
  logic        write_strobe_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;

  nsc_clock_gate u_write_capture_gate (
    .clk_in      (clk),
    .enable      (write_request),
    .scan_enable (scan_en),
    .clk_out     (write_capture_clock)
  );

  always_ff @(posedge write_capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= 8'd0;
      write_data_q <= 32'd0;
    end else begin
      write_address_q <= spi_write_address;
      write_data_q <= spi_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe_q <= 1'b0;
    end else begin
      write_strobe_q <= write_request;
    end
  end

  // Decode the write
  logic write_control;
  logic write_status;
  logic write_step_period;
  logic write_overrun_count;
  logic write_input_drop_count;
  logic write_sram_address;
  logic write_sram_data_low;
  logic write_sram_data_high;
  logic write_sram_read;
  logic write_performance;

  assign write_control = write_strobe_q && write_address_q == ADDRESS_CONTROL;
  assign write_status = write_strobe_q && write_address_q == ADDRESS_STATUS;
  assign write_step_period = write_strobe_q && write_address_q == ADDRESS_STEP_PERIOD;
  assign write_overrun_count = write_strobe_q && write_address_q == ADDRESS_OVERRUN_COUNT;
  assign write_input_drop_count = write_strobe_q && write_address_q == ADDRESS_INPUT_DROP_COUNT;
  assign write_sram_address = write_strobe_q && write_address_q == ADDRESS_SRAM_ADDRESS;
  assign write_sram_data_low = write_strobe_q && write_address_q == ADDRESS_SRAM_DATA_LOW;
  assign write_sram_data_high = write_strobe_q && write_address_q == ADDRESS_SRAM_DATA_HIGH;
  assign write_sram_read = write_strobe_q && write_address_q == ADDRESS_SRAM_READ;
  // Only EVENT_COUNT is written: the write clears it and the four counters after it, and
  // writes of those four read-only counters are ignored
  assign write_performance = write_strobe_q && write_address_q == ADDRESS_EVENT_COUNT;

  // Write the parameter bank
  assign param_write_valid = write_strobe_q && write_address_q[7];
  assign param_write_population = write_address_q[6:4];
  assign param_write_index = write_address_q[3:0];
  assign param_write_data = write_data_q[23:0];

  // Hold the control bits
  logic run_q;
  logic engine_reset_q;
  logic input_reset_q;
  logic load_enable_q;
  logic bist_start_q;
  logic bist_start_accepted;
  logic bist_start_refused;

  // Refuse a BIST start that is written together with run, so the engine never starts
  // on top of a running March test.
  assign bist_start_accepted = write_control
                            && write_data_q[4]
                            && !write_data_q[0]
                            && !running
                            && !clear_busy
                            && !bist_busy;
  assign bist_start_refused = write_control && write_data_q[4] && !bist_start_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      engine_reset_q <= 1'b0;
      input_reset_q <= 1'b0;
      load_enable_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      if (write_control) begin
        run_q <= write_data_q[0];
        engine_reset_q <= write_data_q[1];
        input_reset_q <= write_data_q[2];
        load_enable_q <= write_data_q[3];
      end
      bist_start_q <= bist_start_accepted;
    end
  end

  assign engine_run = run_q;
  assign engine_reset = engine_reset_q;
  assign input_reset = input_reset_q;
  assign load_enable = load_enable_q;
  assign bist_start = bist_start_q;

  // Hold the step period
  logic        step_period_clock;
  logic [15:0] step_period_q;

  nsc_clock_gate u_step_period_gate (
    .clk_in      (clk),
    .enable      (write_step_period),
    .scan_enable (scan_en),
    .clk_out     (step_period_clock)
  );

  always_ff @(posedge step_period_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_period_q <= 16'd10000;
    end else begin
      step_period_q <= write_data_q[15:0];
    end
  end

  assign step_period = step_period_q;

  // Register the lane pulses
  logic       input_drop_q;
  logic       output_overflow_q;
  logic [3:0] ring_saturated_q;
  logic [3:0] event_accepted_q;
  logic [3:0] delivery_busy_q;
  logic       crossbar_empty_q;
  logic [3:0] update_done_q;
  logic [3:0] normal_slot_active_q;
  logic [3:0] crossing_start_q;
  logic [3:0] ring_event_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_drop_q <= 1'b0;
      output_overflow_q <= 1'b0;
      ring_saturated_q <= 4'd0;
      event_accepted_q <= 4'd0;
      delivery_busy_q <= 4'd0;
      crossbar_empty_q <= 1'b1;
      update_done_q <= 4'd0;
      normal_slot_active_q <= 4'd0;
      crossing_start_q <= 4'd0;
      ring_event_write_q <= 4'd0;
    end else begin
      input_drop_q <= input_drop;
      output_overflow_q <= output_overflow;
      ring_saturated_q <= ring_saturated;
      event_accepted_q <= event_accepted;
      delivery_busy_q <= delivery_busy;
      crossbar_empty_q <= crossbar_empty;
      update_done_q <= update_done;
      normal_slot_active_q <= normal_slot_active;
      crossing_start_q <= crossing_start;
      ring_event_write_q <= ring_event_write;
    end
  end

  // Check SRAM access
  logic sram_allowed;
  logic window_write;
  logic window_read;
  logic window_refused;
  logic load_complete;
  logic load_write;
  logic load_refused;
  logic sram_access_refused;
  logic window_allowed;
  logic [1:0] completing_part;
  logic [9:0] word_address_q;
  logic [1:0] bank_q;
  logic [1:0] lane_q;
  logic [31:0] data_low_q;
  logic [31:0] data_high_q;

  // The window is refused while bulk load is enabled, so a window access and a load
  // word never meet on the host bus or on the address counter.
  assign sram_allowed = !run_q && !running && !clear_busy && !bist_busy;
  assign window_allowed = sram_allowed && !load_enable_q;
  assign window_write = write_sram_data_high && window_allowed;
  assign window_read = write_sram_read && window_allowed;
  assign window_refused = (write_sram_data_high || write_sram_read) && !window_allowed;

  // Write a ring word on part 1 and a state or synapse word on part 3
  assign completing_part = bank_q == BANK_RING ? 2'd1 : 2'd3;
  assign load_complete = load_valid && load_word[17:16] == completing_part;
  assign load_write = load_complete && sram_allowed;
  assign load_refused = load_valid && !sram_allowed;

  assign sram_access_refused = window_refused || load_refused;

  // Hold the SRAM address
  logic        sram_address_clock;
  logic        sram_address_advance;

  assign sram_address_advance = window_write || window_read || load_write;

  nsc_clock_gate u_sram_address_gate (
    .clk_in      (clk),
    .enable      (write_sram_address || sram_address_advance),
    .scan_enable (scan_en),
    .clk_out     (sram_address_clock)
  );

  // Let an SPI write of SRAM_ADDRESS win over an increment in the same cycle
  always_ff @(posedge sram_address_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_address_q <= 10'd0;
      bank_q <= 2'd0;
      lane_q <= 2'd0;
    end else if (write_sram_address) begin
      word_address_q <= write_data_q[9:0];
      bank_q <= write_data_q[13:12];
      lane_q <= write_data_q[17:16];
    end else begin
      word_address_q <= word_address_q + 10'd1;
    end
  end

  // Assemble bulk-load words
  logic [63:0] load_assembly_q;
  logic [63:0] load_assembled;

  genvar part;

  for (part = 0; part < 4; part++) begin : g_load_part
    logic part_clock;

    nsc_clock_gate u_part_gate (
      .clk_in      (clk),
      .enable      (load_valid && sram_allowed && load_word[17:16] == part),
      .scan_enable (scan_en),
      .clk_out     (part_clock)
    );

    always_ff @(posedge part_clock or negedge rst_n) begin
      if (!rst_n) begin
        load_assembly_q[16*part +: 16] <= 16'd0;
      end else begin
        load_assembly_q[16*part +: 16] <= load_word[15:0];
      end
    end

    assign load_assembled[16*part +: 16] = load_word[17:16] == part ? load_word[15:0] : load_assembly_q[16*part +: 16];
  end

  // Drive the host bus
  logic        host_clock;
  logic        host_request;
  logic [3:0]  host_valid_q;
  logic [1:0]  host_bank_q;
  logic        host_write_q;
  logic [9:0]  host_address_q;
  logic [63:0] host_write_data_q;
  logic [3:0]  lane_select;

  assign host_request = clear_valid || window_write || window_read || load_write;
  assign lane_select = 4'b0001 << lane_q;

  nsc_clock_gate u_host_gate (
    .clk_in      (clk),
    .enable      (host_request),
    .scan_enable (scan_en),
    .clk_out     (host_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid_q <= 4'd0;
    end else if (clear_valid) begin
      host_valid_q <= 4'b1111;
    end else if (host_request) begin
      host_valid_q <= lane_select;
    end else begin
      host_valid_q <= 4'd0;
    end
  end

  always_ff @(posedge host_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_bank_q <= 2'd0;
      host_write_q <= 1'b0;
      host_address_q <= 10'd0;
      host_write_data_q <= 64'd0;
    end else if (clear_valid) begin
      host_bank_q <= clear_bank;
      host_write_q <= 1'b1;
      host_address_q <= clear_address;
      host_write_data_q <= 64'd0;
    end else if (window_write || window_read) begin
      host_bank_q <= bank_q;
      host_write_q <= window_write;
      host_address_q <= word_address_q;
      host_write_data_q <= {write_data_q, data_low_q};
    end else begin
      host_bank_q <= bank_q;
      host_write_q <= 1'b1;
      host_address_q <= word_address_q;
      host_write_data_q <= load_assembled;
    end
  end

  assign host_valid = host_valid_q;
  assign host_bank = host_bank_q;
  assign host_write = host_write_q;
  assign host_address = host_address_q;
  assign host_write_data = host_write_data_q;

  // Track the host read latency
  logic [3:0]  host_read_pending_q;
  logic [1:0]  host_read_lane_q;
  logic        host_read_return;
  logic [63:0] host_read_word;

  // Take the answer four cycles after the request is decoded, because host_valid is
  // registered here and the lane answers three cycles after host_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_pending_q <= 4'd0;
      host_read_lane_q <= 2'd0;
    end else begin
      host_read_pending_q <= {host_read_pending_q[2:0], window_read};
      if (window_read) begin
        host_read_lane_q <= lane_q;
      end
    end
  end

  assign host_read_return = host_read_pending_q[3];
  assign host_read_word = host_read_data[64*host_read_lane_q +: 64];

  // Hold the SRAM data registers
  logic        data_low_clock;
  logic        data_high_clock;

  nsc_clock_gate u_data_low_gate (
    .clk_in      (clk),
    .enable      (write_sram_data_low || host_read_return),
    .scan_enable (scan_en),
    .clk_out     (data_low_clock)
  );

  // A commit loads SRAM_DATA_HIGH only when it is accepted: a refused one changes nothing
  nsc_clock_gate u_data_high_gate (
    .clk_in      (clk),
    .enable      (window_write || host_read_return),
    .scan_enable (scan_en),
    .clk_out     (data_high_clock)
  );

  always_ff @(posedge data_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      data_low_q <= 32'd0;
    end else if (host_read_return) begin
      data_low_q <= host_read_word[31:0];
    end else begin
      data_low_q <= write_data_q;
    end
  end

  always_ff @(posedge data_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      data_high_q <= 32'd0;
    end else if (host_read_return) begin
      data_high_q <= host_read_word[63:32];
    end else begin
      data_high_q <= write_data_q;
    end
  end

  // Keep the sticky status bits
  logic sram_access_error_q;
  logic bist_start_error_q;
  logic input_overflow_q;
  logic ring_saturated_status_q;
  logic output_overflow_status_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_access_error_q <= 1'b0;
      bist_start_error_q <= 1'b0;
      input_overflow_q <= 1'b0;
      ring_saturated_status_q <= 1'b0;
      output_overflow_status_q <= 1'b0;
    end else begin
      if (sram_access_refused) begin
        sram_access_error_q <= 1'b1;
      end else if (write_status && write_data_q[8]) begin
        sram_access_error_q <= 1'b0;
      end

      if (bist_start_refused) begin
        bist_start_error_q <= 1'b1;
      end else if (write_status && write_data_q[9]) begin
        bist_start_error_q <= 1'b0;
      end

      if (input_drop_q) begin
        input_overflow_q <= 1'b1;
      end else if (write_status && write_data_q[10]) begin
        input_overflow_q <= 1'b0;
      end

      if (|ring_saturated_q) begin
        ring_saturated_status_q <= 1'b1;
      end else if (write_status && write_data_q[11]) begin
        ring_saturated_status_q <= 1'b0;
      end

      if (output_overflow_q) begin
        output_overflow_status_q <= 1'b1;
      end else if (write_status && write_data_q[12]) begin
        output_overflow_status_q <= 1'b0;
      end
    end
  end

  // Count steps and overruns
  logic        step_count_clock;
  logic [31:0] step_count_q;
  logic        overrun_count_clock;
  logic [15:0] overrun_count_q;
  logic        input_drop_count_clock;
  logic [15:0] input_drop_count_q;

  nsc_clock_gate u_step_count_gate (
    .clk_in      (clk),
    .enable      (step_completed),
    .scan_enable (scan_en),
    .clk_out     (step_count_clock)
  );

  always_ff @(posedge step_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_count_q <= 32'd0;
    end else begin
      step_count_q <= step_count_q + 32'd1;
    end
  end

  nsc_clock_gate u_overrun_count_gate (
    .clk_in      (clk),
    .enable      (write_overrun_count || (step_overrun && overrun_count_q != 16'hFFFF)),
    .scan_enable (scan_en),
    .clk_out     (overrun_count_clock)
  );

  always_ff @(posedge overrun_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count_q <= 16'd0;
    end else if (write_overrun_count) begin
      overrun_count_q <= 16'd0;
    end else begin
      overrun_count_q <= overrun_count_q + 16'd1;
    end
  end

  nsc_clock_gate u_input_drop_count_gate (
    .clk_in      (clk),
    .enable      (write_input_drop_count || (input_drop_q && input_drop_count_q != 16'hFFFF)),
    .scan_enable (scan_en),
    .clk_out     (input_drop_count_clock)
  );

  always_ff @(posedge input_drop_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      input_drop_count_q <= 16'd0;
    end else if (write_input_drop_count) begin
      input_drop_count_q <= 16'd0;
    end else begin
      input_drop_count_q <= input_drop_count_q + 16'd1;
    end
  end

  // Count delivery and integration activity
  logic        delivery_active;
  logic        event_count_clock;
  logic [31:0] event_count_q;
  logic        delivery_busy_clock;
  logic [31:0] delivery_busy_cycles_q;
  logic        update_count_clock;
  logic [31:0] update_count_q;
  logic        integrate_cycles_clock;
  logic [33:0] integrate_lane_cycles_q;

  assign delivery_active = |delivery_busy_q || !crossbar_empty_q;

  nsc_clock_gate u_event_count_gate (
    .clk_in      (clk),
    .enable      (write_performance || |event_accepted_q),
    .scan_enable (scan_en),
    .clk_out     (event_count_clock)
  );

  always_ff @(posedge event_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      event_count_q <= 32'd0;
    end else if (write_performance) begin
      event_count_q <= 32'd0;
    end else begin
      event_count_q <= event_count_q + {29'd0, count_ones(event_accepted_q)};
    end
  end

  nsc_clock_gate u_delivery_busy_gate (
    .clk_in      (clk),
    .enable      (write_performance || delivery_active),
    .scan_enable (scan_en),
    .clk_out     (delivery_busy_clock)
  );

  always_ff @(posedge delivery_busy_clock or negedge rst_n) begin
    if (!rst_n) begin
      delivery_busy_cycles_q <= 32'd0;
    end else if (write_performance) begin
      delivery_busy_cycles_q <= 32'd0;
    end else begin
      delivery_busy_cycles_q <= delivery_busy_cycles_q + 32'd1;
    end
  end

  nsc_clock_gate u_update_count_gate (
    .clk_in      (clk),
    .enable      (write_performance || |update_done_q),
    .scan_enable (scan_en),
    .clk_out     (update_count_clock)
  );

  always_ff @(posedge update_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_count_q <= 32'd0;
    end else if (write_performance) begin
      update_count_q <= 32'd0;
    end else begin
      update_count_q <= update_count_q + {29'd0, count_ones(update_done_q)};
    end
  end

  nsc_clock_gate u_integrate_cycles_gate (
    .clk_in      (clk),
    .enable      (write_performance || |normal_slot_active_q),
    .scan_enable (scan_en),
    .clk_out     (integrate_cycles_clock)
  );

  // Sum the lanes' normal update cycles; the register shows the sum over four, the lane average
  always_ff @(posedge integrate_cycles_clock or negedge rst_n) begin
    if (!rst_n) begin
      integrate_lane_cycles_q <= 34'd0;
    end else if (write_performance) begin
      integrate_lane_cycles_q <= 34'd0;
    end else begin
      integrate_lane_cycles_q <= integrate_lane_cycles_q + {31'd0, count_ones(normal_slot_active_q)};
    end
  end

  // Measure the crossing latency
  // A measurement starts on a crossing seen while the delivery path is idle and ends on
  // the next ring event write. It is dropped when the path falls idle again without a
  // write (a row of empty synapses) or after 255 cycles, so a stale count is never kept.
  logic       latency_measuring_q;
  logic [7:0] latency_count_q;
  logic [7:0] crossing_latency_q;
  logic       latency_start;
  logic       latency_stop;
  logic       latency_abort;

  assign latency_start = !latency_measuring_q && |crossing_start_q && !delivery_active;
  assign latency_stop = latency_measuring_q && |ring_event_write_q;
  assign latency_abort = latency_measuring_q
                      && !latency_stop
                      && ((!delivery_active && latency_count_q >= 8'd3) || latency_count_q == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_measuring_q <= 1'b0;
      latency_count_q <= 8'd0;
      crossing_latency_q <= 8'd0;
    end else begin
      if (latency_start) begin
        latency_measuring_q <= 1'b1;
        latency_count_q <= 8'd1;
      end else if (latency_stop || latency_abort) begin
        latency_measuring_q <= 1'b0;
      end else if (latency_measuring_q) begin
        latency_count_q <= latency_count_q + 8'd1;
      end

      if (write_performance) begin
        crossing_latency_q <= 8'd0;
      end else if (latency_stop) begin
        crossing_latency_q <= latency_count_q;
      end
    end
  end

  // Select the read word
  logic        read_address_clock;
  logic [7:0]  read_address_q;
  logic        read_stage1_q;
  logic        read_stage2_q;
  logic [31:0] register_word;
  logic [31:0] status_word;
  logic        read_data_clock;
  logic        read_data_load;
  logic [31:0] read_data_q;

  nsc_clock_gate u_read_address_gate (
    .clk_in      (clk),
    .enable      (read_request),
    .scan_enable (scan_en),
    .clk_out     (read_address_clock)
  );

  always_ff @(posedge read_address_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_address_q <= 8'd0;
    end else begin
      read_address_q <= spi_read_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
    end else begin
      read_stage1_q <= read_request;
      read_stage2_q <= read_stage1_q;
    end
  end

  assign param_read_population = read_address_q[6:4];
  assign param_read_index = read_address_q[3:0];

  assign status_word = {19'd0,
                        output_overflow_status_q,
                        ring_saturated_status_q,
                        input_overflow_q,
                        bist_start_error_q,
                        sram_access_error_q,
                        4'd0,
                        bist_done,
                        bist_busy,
                        clear_busy,
                        running};

  always_comb begin
    case (read_address_q)
      ADDRESS_ID: register_word = ID_VALUE;
      ADDRESS_CONTROL: register_word = {28'd0, load_enable_q, input_reset_q, engine_reset_q, run_q};
      ADDRESS_STATUS: register_word = status_word;
      ADDRESS_STEP_PERIOD: register_word = {16'd0, step_period_q};
      ADDRESS_STEP_COUNT: register_word = step_count_q;
      ADDRESS_OVERRUN_COUNT: register_word = {16'd0, overrun_count_q};
      ADDRESS_INPUT_DROP_COUNT: register_word = {16'd0, input_drop_count_q};
      ADDRESS_BIST_RESULT: register_word = {19'd0, bist_done, bist_fail};
      ADDRESS_SRAM_ADDRESS: register_word = {14'd0, lane_q, 2'd0, bank_q, 2'd0, word_address_q};
      ADDRESS_SRAM_DATA_LOW: register_word = data_low_q;
      ADDRESS_SRAM_DATA_HIGH: register_word = data_high_q;
      ADDRESS_LAST_STEP_CYCLES: register_word = {16'd0, last_step_cycles};
      ADDRESS_EVENT_COUNT: register_word = event_count_q;
      ADDRESS_DELIVERY_BUSY_CYCLES: register_word = delivery_busy_cycles_q;
      ADDRESS_UPDATE_COUNT: register_word = update_count_q;
      ADDRESS_INTEGRATE_CYCLES: register_word = integrate_lane_cycles_q[33:2];
      ADDRESS_CROSSING_LATENCY: register_word = {24'd0, crossing_latency_q};
      ADDRESS_CONFIG: register_word = 32'(MULTIPLIERS_PER_LANE);
      default: register_word = 32'd0;
    endcase
  end

  // Load register words in the first stage and parameters in the second
  assign read_data_load = (read_stage1_q && !read_address_q[7]) || (read_stage2_q && read_address_q[7]);

  nsc_clock_gate u_read_data_gate (
    .clk_in      (clk),
    .enable      (read_data_load),
    .scan_enable (scan_en),
    .clk_out     (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 32'd0;
    end else if (read_address_q[7]) begin
      read_data_q <= {8'd0, param_read_value};
    end else begin
      read_data_q <= register_word;
    end
  end

  assign spi_read_data = read_data_q;

endmodule
