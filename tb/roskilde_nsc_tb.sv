// Roskilde-NSC top-level testbench
`timescale 1ns / 1ps

module roskilde_nsc_tb;

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_STEP_PERIOD = 8'h03;
  localparam bit [7:0] REG_STEP_COUNT = 8'h04;
  localparam bit [7:0] REG_OVERRUN_COUNT = 8'h05;
  localparam bit [7:0] REG_INPUT_DROP_COUNT = 8'h06;
  localparam bit [7:0] REG_BIST_RESULT = 8'h07;
  localparam bit [7:0] REG_SRAM_ADDRESS = 8'h08;
  localparam bit [7:0] REG_SRAM_DATA_LOW = 8'h09;
  localparam bit [7:0] REG_SRAM_DATA_HIGH = 8'h0A;
  localparam bit [7:0] REG_SRAM_READ = 8'h0B;
  localparam bit [7:0] REG_LAST_STEP_CYCLES = 8'h0C;
  localparam bit [7:0] REG_EVENT_COUNT = 8'h0D;
  localparam bit [7:0] REG_DELIVERY_BUSY_CYCLES = 8'h0E;
  localparam bit [7:0] REG_UPDATE_COUNT = 8'h0F;
  localparam bit [7:0] REG_INTEGRATE_CYCLES = 8'h10;
  localparam bit [7:0] REG_CROSSING_LATENCY = 8'h11;
  localparam bit [7:0] REG_CONFIG = 8'h12;
  localparam bit [7:0] REG_PARAMETER = 8'h80;

  localparam bit [31:0] CHIP_ID = 32'h4E53_4301;
  localparam bit [31:0] RESET_STEP_PERIOD = 32'd10000;
  localparam longint BIST_CYCLES = 20493;

  // Control and status bits
  localparam int CONTROL_RUN = 0;
  localparam int CONTROL_ENGINE_RESET = 1;
  localparam int CONTROL_INPUT_RESET = 2;
  localparam int CONTROL_LOAD_ENABLE = 3;
  localparam int CONTROL_BIST_START = 4;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_CLEAR_BUSY = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_SRAM_ACCESS_ERROR = 8;
  localparam int STATUS_BIST_START_ERROR = 9;
  localparam int STATUS_INPUT_OVERFLOW = 10;
  localparam int STATUS_RING_SATURATED = 11;
  localparam int STATUS_OUTPUT_OVERFLOW = 12;

  // Banks
  localparam int BANK_STATE = 0;
  localparam int BANK_RING = 1;
  localparam int BANK_SYNAPSE = 2;

  // Pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [17:0] in_data = '0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         out_clk;
  wire         out_valid;
  wire         out_step;
  wire  [17:0] out_data;
  wire         spi_miso;

  roskilde_nsc dut (
    .in_clk   (in_clk),
    .in_valid (in_valid),
    .in_data  (in_data),
    .out_clk  (out_clk),
    .out_valid(out_valid),
    .out_step (out_step),
    .out_data (out_data),
    .clk      (clk),
    .rst_n    (rst_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  // Run options
  string test_name = "workload";
  string case_directory;
  real   clk_period_ns = 10.0;
  real   in_clk_period_ns = 10.0;
  real   in_clk_phase_ns = 3.7;
  real   spi_half_period_ns = 20.0;
  real   cs_release_ns = 1.0;
  int    errors = 0;
  int    seed = 1;

  // Core clock
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Input port clock on its own phase
  initial begin
    #(in_clk_phase_ns);
    forever #(in_clk_period_ns / 2.0) in_clk = ~in_clk;
  end

  // Cycle counter
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  `include "nsc_tb_host.svh"
  `include "nsc_tb_network.svh"
  `include "nsc_tb_runs.svh"

  // Watchdog
  real watchdog_us = 3000.0;
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR: watchdog expired after %0.0f us in run %s", watchdog_us, test_name);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_directory = {"tests/cases/", test_name, "/"};
    if (test_name == "input")
      in_clk_period_ns = 9.997;
    if (test_name == "resets")
      in_clk_period_ns = 10.003;
    $display("BENCH run %s, clk period %0.2f ns, in_clk period %0.3f ns", test_name, clk_period_ns, in_clk_period_ns);

    // Network run, common to every run
    read_case();
    reset_chip();
    if (test_name == "spi")
      spi_register_checks();
    load_case();
    run_case();
    check_spikes();
    check_counters();
    check_states();
    check_ring();

    // Directed checks after the network run
    case (test_name)
      "workload": run_workload();
      "burst": run_burst();
      "latency": run_latency();
      "bist": run_bist();
      "resets": run_resets();
      "ring": run_ring();
      "input": run_input();
      "spi": run_spi();
      "overrun": run_overrun();
      "numeric": run_numeric();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
