// SPI port and register file testbench
`timescale 1ns / 1ps

module nsc_spi_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  real sck_half_period = 20.0;
  real cs_raise_delay = 1.0;

  always #5 clk = ~clk;

  // SPI port to register file
  logic        write_toggle;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_toggle;
  logic [7:0]  read_address;
  logic [31:0] read_data;

  // Register file outputs
  logic        engine_run;
  logic        engine_reset;
  logic        input_reset;
  logic        load_enable;
  logic        bist_start;
  logic [15:0] step_period;
  logic        param_write_valid;
  logic [2:0]  param_write_population;
  logic [3:0]  param_write_index;
  logic [23:0] param_write_data;
  logic [2:0]  param_read_population;
  logic [3:0]  param_read_index;
  logic [23:0] param_read_value;
  logic [3:0]  host_valid;
  logic [1:0]  host_bank;
  logic        host_write;
  logic [9:0]  host_address;
  logic [63:0] host_write_data;
  logic [255:0] host_read_data;

  // Stimulus of the other blocks
  logic        running = 1'b0;
  logic        clear_busy = 1'b0;
  logic        step_completed = 1'b0;
  logic        step_overrun = 1'b0;
  logic [15:0] last_step_cycles = 16'd0;
  logic        clear_valid = 1'b0;
  logic [1:0]  clear_bank = 2'd0;
  logic [9:0]  clear_address = 10'd0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic [11:0] bist_fail = 12'd0;
  logic        input_drop = 1'b0;
  logic        output_overflow = 1'b0;
  logic [3:0]  ring_saturated = 4'd0;
  logic [3:0]  event_accepted = 4'd0;
  logic [3:0]  delivery_busy = 4'd0;
  logic        crossbar_empty = 1'b1;
  logic [3:0]  update_done = 4'd0;
  logic [3:0]  normal_slot_active = 4'd0;
  logic [3:0]  crossing_start = 4'd0;
  logic [3:0]  ring_event_write = 4'd0;
  logic        load_valid = 1'b0;
  logic [17:0] load_word = 18'd0;
  logic [11:0] lane_read_population = 12'd0;
  logic [15:0] lane_read_index = 16'd0;
  logic [95:0] lane_read_value;

  nsc_spi_port u_spi (
    .spi_clock     (spi_sck),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .write_toggle  (write_toggle),
    .write_address (write_address),
    .write_data    (write_data),
    .read_toggle   (read_toggle),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  nsc_registers #(.MULTIPLIERS_PER_LANE(2)) u_registers (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .spi_write_toggle       (write_toggle),
    .spi_write_address      (write_address),
    .spi_write_data         (write_data),
    .spi_read_toggle        (read_toggle),
    .spi_read_address       (read_address),
    .spi_read_data          (read_data),
    .engine_run             (engine_run),
    .engine_reset           (engine_reset),
    .input_reset            (input_reset),
    .load_enable            (load_enable),
    .bist_start             (bist_start),
    .step_period            (step_period),
    .running                (running),
    .clear_busy             (clear_busy),
    .step_completed         (step_completed),
    .step_overrun           (step_overrun),
    .last_step_cycles       (last_step_cycles),
    .clear_valid            (clear_valid),
    .clear_bank             (clear_bank),
    .clear_address          (clear_address),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .input_drop             (input_drop),
    .output_overflow        (output_overflow),
    .ring_saturated         (ring_saturated),
    .event_accepted         (event_accepted),
    .delivery_busy          (delivery_busy),
    .crossbar_empty         (crossbar_empty),
    .update_done            (update_done),
    .normal_slot_active     (normal_slot_active),
    .crossing_start         (crossing_start),
    .ring_event_write       (ring_event_write),
    .load_valid             (load_valid),
    .load_word              (load_word),
    .param_write_valid      (param_write_valid),
    .param_write_population (param_write_population),
    .param_write_index      (param_write_index),
    .param_write_data       (param_write_data),
    .param_read_population  (param_read_population),
    .param_read_index       (param_read_index),
    .param_read_value       (param_read_value),
    .host_valid             (host_valid),
    .host_bank              (host_bank),
    .host_write             (host_write),
    .host_address           (host_address),
    .host_write_data        (host_write_data),
    .host_read_data         (host_read_data)
  );

  nsc_param_bank u_param_bank (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .read_population      (lane_read_population),
    .read_index           (lane_read_index),
    .read_value           (lane_read_value),
    .write_valid          (param_write_valid),
    .write_population     (param_write_population),
    .write_index          (param_write_index),
    .write_data           (param_write_data),
    .host_read_population (param_read_population),
    .host_read_index      (param_read_index),
    .host_read_value      (param_read_value)
  );

  // Model the lane memories behind the host bus
  // A read issued in cycle t is answered in cycle t+3 and held.
  logic [63:0] memory [4][3][1024];
  logic [63:0] read_pipe [4][2];
  logic [3:0]  read_valid_pipe [2];
  int          host_accesses = 0;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      read_valid_pipe[0][lane] <= host_valid[lane] && !host_write;
      read_valid_pipe[1][lane] <= read_valid_pipe[0][lane];
      if (host_valid[lane]) begin
        host_accesses <= host_accesses + 1;
        if (host_write) begin
          for (int bank = 0; bank < 3; bank++) begin
            if (host_bank == 2'd3 || host_bank == bank) begin
              memory[lane][bank][host_address] <= host_write_data;
            end
          end
        end else begin
          read_pipe[lane][0] <= memory[lane][host_bank][host_address];
        end
      end
      read_pipe[lane][1] <= read_pipe[lane][0];
      if (read_valid_pipe[1][lane]) begin
        host_read_data[64*lane +: 64] <= read_pipe[lane][1];
      end
    end
  end

  // Checking
  int errors = 0;
  int checks = 0;

  task automatic check(input string name, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("  FAIL %s: got 0x%0h, expected 0x%0h", name, actual, expected);
    end
  endtask

  // Host SPI frames
  task automatic spi_frame(input logic read, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] received);
    logic [47:0] frame;
    frame = {read, address, 7'd0, data};
    received = 32'd0;
    spi_cs_n = 1'b0;
    #(sck_half_period);
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(sck_half_period);
      // Sample MISO as the host does, at the rising edge that follows the launch
      if (bit_index <= 31) begin
        received[bit_index] = spi_miso;
      end
      spi_sck = 1'b1;
      if (bit_index == 0) begin
        #(cs_raise_delay);
        spi_cs_n = 1'b1;
        #(sck_half_period - cs_raise_delay);
        spi_sck = 1'b0;
      end else begin
        #(sck_half_period);
        spi_sck = 1'b0;
      end
    end
    #(2 * sck_half_period);
  endtask

  // Send the first edges of a frame and raise spi_cs_n
  task automatic spi_abort(input logic read, input logic [7:0] address, input logic [31:0] data,
                           input int edges);
    logic [47:0] frame;
    frame = {read, address, 7'd0, data};
    spi_cs_n = 1'b0;
    #(sck_half_period);
    for (int bit_index = 47; bit_index > 47 - edges; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(sck_half_period);
      spi_sck = 1'b1;
      #(sck_half_period);
      spi_sck = 1'b0;
    end
    spi_cs_n = 1'b1;
    #(2 * sck_half_period);
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, address, data, unused);
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'd0, data);
  endtask

  task automatic expect_register(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    spi_read(address, value);
    check(name, value, expected);
  endtask

  typedef enum {PULSE_INPUT_DROP, PULSE_OUTPUT_OVERFLOW, PULSE_RING_SATURATED, PULSE_STEP_COMPLETED,
                PULSE_STEP_OVERRUN} pulse_t;

  task automatic pulse(input pulse_t which);
    @(posedge clk);
    #1;
    case (which)
      PULSE_INPUT_DROP: input_drop = 1'b1;
      PULSE_OUTPUT_OVERFLOW: output_overflow = 1'b1;
      PULSE_RING_SATURATED: ring_saturated = 4'b0100;
      PULSE_STEP_COMPLETED: step_completed = 1'b1;
      PULSE_STEP_OVERRUN: step_overrun = 1'b1;
    endcase
    @(posedge clk);
    #1;
    input_drop = 1'b0;
    output_overflow = 1'b0;
    ring_saturated = 4'b0000;
    step_completed = 1'b0;
    step_overrun = 1'b0;
  endtask

  task automatic send_load_word(input logic [1:0] part, input logic [15:0] data);
    @(posedge clk);
    #1;
    load_valid = 1'b1;
    load_word = {part, data};
    @(posedge clk);
    #1;
    load_valid = 1'b0;
  endtask

  // Watch the BIST start pulse
  int bist_start_pulses = 0;

  always @(posedge clk) begin
    if (bist_start) begin
      bist_start_pulses <= bist_start_pulses + 1;
    end
  end

  // Run one pass of every check
  task automatic run_pass(input int pass);
    logic [31:0] value;
    int accesses_before;

    $display("pass %0d: SCK half period %0.1f ns, spi_cs_n raised %0.1f ns after the last edge",
             pass, sck_half_period, cs_raise_delay);

    $display("  identity and reset values");
    expect_register("ID", 8'h00, 32'h4E534301);
    expect_register("CONFIG", 8'h12, 32'd2);
    expect_register("unmapped 0x13", 8'h13, 32'd0);

    $display("  step period write and read back");
    spi_write(8'h03, 32'hFFFF_1234);
    expect_register("STEP_PERIOD", 8'h03, 32'h0000_1234);
    check("step_period output", step_period, 16'h1234);
    spi_write(8'h03, 32'd10000);

    $display("  control bits");
    spi_write(8'h01, 32'h0000_000E);
    check("engine_reset", engine_reset, 1'b1);
    check("input_reset", input_reset, 1'b1);
    check("load_enable", load_enable, 1'b1);
    check("run", engine_run, 1'b0);
    expect_register("CONTROL", 8'h01, 32'h0000_000E);
    spi_write(8'h01, 32'h0000_0001);
    check("run", engine_run, 1'b1);
    expect_register("CONTROL", 8'h01, 32'h0000_0001);
    spi_write(8'h01, 32'h0000_0000);

    $display("  BIST start accepted while stopped, refused while running");
    value = bist_start_pulses;
    spi_write(8'h01, 32'h0000_0010);
    check("bist_start pulse", bist_start_pulses, value + 1);
    expect_register("CONTROL after BIST start", 8'h01, 32'h0000_0000);
    running = 1'b1;
    spi_write(8'h01, 32'h0000_0010);
    check("no bist_start pulse while running", bist_start_pulses, value + 1);
    running = 1'b0;
    spi_write(8'h01, 32'h0000_0011);
    check("no bist_start pulse with run", bist_start_pulses, value + 1);
    expect_register("STATUS bist_start_error", 8'h02, 32'h0000_0200);
    spi_write(8'h01, 32'h0000_0000);
    spi_write(8'h02, 32'hFFFF_FDFF);
    expect_register("STATUS w1c of other bits keeps error", 8'h02, 32'h0000_0200);
    spi_write(8'h02, 32'h0000_0200);
    expect_register("STATUS after w1c", 8'h02, 32'h0000_0000);

    $display("  status levels and sticky bits");
    bist_busy = 1'b1;
    clear_busy = 1'b1;
    expect_register("STATUS levels", 8'h02, 32'h0000_0006);
    bist_busy = 1'b0;
    clear_busy = 1'b0;
    bist_done = 1'b1;
    bist_fail = 12'hA5C;
    expect_register("BIST_RESULT", 8'h07, 32'h0000_1A5C);
    bist_done = 1'b0;
    pulse(PULSE_INPUT_DROP);
    pulse(PULSE_INPUT_DROP);
    pulse(PULSE_OUTPUT_OVERFLOW);
    pulse(PULSE_RING_SATURATED);
    expect_register("STATUS sticky", 8'h02, 32'h0000_1C00);
    expect_register("INPUT_DROP_COUNT", 8'h06, 32'd2);
    spi_write(8'h06, 32'd0);
    expect_register("INPUT_DROP_COUNT cleared", 8'h06, 32'd0);
    spi_write(8'h02, 32'h0000_0800);
    expect_register("STATUS after ring w1c", 8'h02, 32'h0000_1400);
    spi_write(8'h02, 32'h0000_1400);
    expect_register("STATUS after all w1c", 8'h02, 32'h0000_0000);

    $display("  step counters");
    pulse(PULSE_STEP_COMPLETED);
    pulse(PULSE_STEP_OVERRUN);
    pulse(PULSE_STEP_COMPLETED);
    last_step_cycles = 16'd12345;
    expect_register("STEP_COUNT", 8'h04, 32'd2 + 32'(2 * (pass - 1)));
    expect_register("OVERRUN_COUNT", 8'h05, 32'd1);
    expect_register("LAST_STEP_CYCLES", 8'h0C, 32'd12345);
    spi_write(8'h05, 32'd99);
    expect_register("OVERRUN_COUNT cleared", 8'h05, 32'd0);

    $display("  SRAM window write, read and auto-increment");
    spi_write(8'h08, {14'd0, 2'd2, 2'd0, 2'd2, 2'd0, 10'd1023});
    expect_register("SRAM_ADDRESS", 8'h08, 32'h0002_23FF);
    spi_write(8'h09, 32'h1111_2222 + pass);
    spi_write(8'h0A, 32'h3333_4444);
    check("memory after window write", memory[2][2][1023], {32'h3333_4444, 32'h1111_2222 + pass});
    expect_register("SRAM_ADDRESS wraps", 8'h08, 32'h0002_2000);
    memory[2][2][0] = 64'hDEAD_BEEF_0BAD_F00D + pass;
    spi_write(8'h0B, 32'd0);
    expect_register("SRAM_DATA_LOW after read", 8'h09, 32'h0BAD_F00D + pass);
    expect_register("SRAM_DATA_HIGH after read", 8'h0A, 32'hDEAD_BEEF);
    expect_register("SRAM_ADDRESS after read", 8'h08, 32'h0002_2001);

    $display("  SRAM window refused while running, clearing, in BIST or loading");
    accesses_before = host_accesses;
    running = 1'b1;
    spi_write(8'h0A, 32'h5555_5555);
    running = 1'b0;
    clear_busy = 1'b1;
    spi_write(8'h0B, 32'd0);
    clear_busy = 1'b0;
    bist_busy = 1'b1;
    spi_write(8'h0A, 32'h6666_6666);
    bist_busy = 1'b0;
    spi_write(8'h01, 32'h0000_0001);
    spi_write(8'h0B, 32'd0);
    spi_write(8'h01, 32'h0000_0008);
    spi_write(8'h0A, 32'h7777_7777);
    spi_write(8'h01, 32'h0000_0000);
    check("no host access when refused", host_accesses, accesses_before);
    expect_register("SRAM_ADDRESS unchanged", 8'h08, 32'h0002_2001);
    expect_register("STATUS sram_access_error", 8'h02, 32'h0000_0100);
    spi_write(8'h02, 32'h0000_0100);
    expect_register("STATUS after w1c", 8'h02, 32'h0000_0000);

    $display("  bulk load of a synapse word and a ring word");
    spi_write(8'h08, {14'd0, 2'd1, 2'd0, 2'd2, 2'd0, 10'd17});
    spi_write(8'h01, 32'h0000_0008);
    send_load_word(2'd0, 16'hA000 + 16'(pass));
    send_load_word(2'd1, 16'hA001);
    send_load_word(2'd2, 16'hA002);
    send_load_word(2'd3, 16'hA003);
    repeat (2) @(posedge clk);
    check("synapse word loaded", memory[1][2][17], {16'hA003, 16'hA002, 16'hA001, 16'hA000 + 16'(pass)});
    spi_write(8'h01, 32'h0000_0000);
    expect_register("SRAM_ADDRESS after load", 8'h08, 32'h0001_2012);
    spi_write(8'h08, {14'd0, 2'd3, 2'd0, 2'd1, 2'd0, 10'd600});
    spi_write(8'h01, 32'h0000_0008);
    send_load_word(2'd0, 16'hB000);
    send_load_word(2'd1, 16'hB001 + 16'(pass));
    send_load_word(2'd0, 16'hC000);
    send_load_word(2'd1, 16'hC001);
    repeat (2) @(posedge clk);
    check("first ring word loaded", memory[3][1][600][31:0], {16'hB001 + 16'(pass), 16'hB000});
    check("second ring word loaded", memory[3][1][601][31:0], {16'hC001, 16'hC000});
    spi_write(8'h01, 32'h0000_0000);
    expect_register("SRAM_ADDRESS after ring load", 8'h08, 32'h0003_125A);
    accesses_before = host_accesses;
    running = 1'b1;
    send_load_word(2'd3, 16'hD003);
    running = 1'b0;
    check("no host access for refused load", host_accesses, accesses_before);
    expect_register("STATUS after refused load", 8'h02, 32'h0000_0100);
    spi_write(8'h02, 32'h0000_0100);

    $display("  memory clear through the host bus");
    @(posedge clk);
    #1;
    clear_valid = 1'b1;
    clear_bank = 2'd3;
    clear_address = 10'd17;
    @(posedge clk);
    #1;
    clear_valid = 1'b0;
    repeat (2) @(posedge clk);
    check("clear of the synapse word", memory[1][2][17], 64'd0);
    check("clear of the other lanes", memory[3][0][17], 64'd0);

    $display("  parameter bank write, read back and lane ports");
    spi_write(8'hB7, 32'hFF12_3456 + pass);
    spi_write(8'h80, 32'h0000_0042);
    spi_write(8'hFC, 32'h00AB_CDEF);
    expect_register("PARAM[3][7]", 8'hB7, 32'h0012_3456 + pass);
    expect_register("PARAM[0][0]", 8'h80, 32'h0000_0042);
    expect_register("PARAM[7][12] reads zero", 8'hFC, 32'd0);
    @(posedge clk);
    #1;
    lane_read_population = {3'd0, 3'd3, 3'd0, 3'd3};
    lane_read_index = {4'd0, 4'd7, 4'd11, 4'd7};
    @(posedge clk);
    #1;
    check("lane 0 parameter", lane_read_value[23:0], 24'h123456 + pass);
    check("lane 1 parameter index 11", lane_read_value[47:24], 24'd0);
    check("lane 2 parameter", lane_read_value[71:48], 24'h123456 + pass);
    check("lane 3 parameter", lane_read_value[95:72], 24'h42);

    $display("  performance counters");
    spi_write(8'h0D, 32'd0);
    @(posedge clk);
    #1;
    event_accepted = 4'b1011;
    update_done = 4'b0110;
    normal_slot_active = 4'b1101;
    delivery_busy = 4'b0010;
    repeat (5) @(posedge clk);
    #1;
    event_accepted = 4'd0;
    update_done = 4'd0;
    normal_slot_active = 4'd0;
    delivery_busy = 4'd0;
    crossbar_empty = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    crossbar_empty = 1'b1;
    expect_register("EVENT_COUNT", 8'h0D, 32'd15);
    expect_register("DELIVERY_BUSY_CYCLES", 8'h0E, 32'd7);
    expect_register("UPDATE_COUNT", 8'h0F, 32'd10);
    expect_register("INTEGRATE_CYCLES", 8'h10, 32'd3);

    $display("  crossing latency");
    @(posedge clk);
    #1;
    crossing_start = 4'b0100;
    @(posedge clk);
    #1;
    crossing_start = 4'b0000;
    delivery_busy = 4'b0100;
    repeat (10) @(posedge clk);
    #1;
    ring_event_write = 4'b0001;
    @(posedge clk);
    #1;
    ring_event_write = 4'b0000;
    repeat (3) @(posedge clk);
    #1;
    delivery_busy = 4'b0000;
    expect_register("CROSSING_LATENCY", 8'h11, 32'd11);
    @(posedge clk);
    #1;
    crossing_start = 4'b0001;
    @(posedge clk);
    #1;
    crossing_start = 4'b0000;
    delivery_busy = 4'b0001;
    repeat (4) @(posedge clk);
    #1;
    delivery_busy = 4'b0000;
    repeat (20) @(posedge clk);
    #1;
    ring_event_write = 4'b0010;
    @(posedge clk);
    #1;
    ring_event_write = 4'b0000;
    expect_register("CROSSING_LATENCY keeps value after empty row", 8'h11, 32'd11);
    // CROSSING_LATENCY is read-only: its write is ignored, and only a write of EVENT_COUNT
    // clears the counters
    spi_write(8'h11, 32'd0);
    expect_register("EVENT_COUNT kept after a CROSSING_LATENCY write", 8'h0D, 32'h0000_000F);
    expect_register("CROSSING_LATENCY kept after its write", 8'h11, 32'd11);
    spi_write(8'h0D, 32'd0);
    expect_register("EVENT_COUNT cleared", 8'h0D, 32'd0);
    expect_register("CROSSING_LATENCY cleared", 8'h11, 32'd0);

    $display("  aborted frames change nothing");
    spi_write(8'h09, 32'h1234_5678);
    spi_abort(1'b0, 8'h09, 32'hFFFF_FFFF, 47);
    spi_abort(1'b0, 8'h09, 32'hFFFF_FFFF, 9);
    spi_abort(1'b1, 8'h09, 32'h0, 12);
    spi_abort(1'b1, 8'h09, 32'h0, 30);
    expect_register("DATA_LOW after aborted frames", 8'h09, 32'h1234_5678);
    expect_register("ID after aborted frames", 8'h00, 32'h4E534301);

    $display("  back-to-back frames");
    for (int k = 0; k < 8; k++) begin
      spi_write(8'h09, 32'h0101_0101 * k);
      spi_read(8'h09, value);
      check("DATA_LOW back to back", value, 32'h0101_0101 * k);
    end
  endtask

  // Main sequence
  initial begin
    $display("nsc_spi_tb: start");
    #3.7;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #2.1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #7.3;

    run_pass(1);

    sck_half_period = 20.0;
    cs_raise_delay = 16.0;
    #13.1;
    run_pass(2);

    sck_half_period = 23.3;
    cs_raise_delay = 0.5;
    #4.4;
    run_pass(3);

    $display("nsc_spi_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("nsc_spi_tb: PASS");
    end else begin
      $display("nsc_spi_tb: FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2_000_000;
    $display("nsc_spi_tb: FAIL (timeout)");
    $finish;
  end

endmodule
