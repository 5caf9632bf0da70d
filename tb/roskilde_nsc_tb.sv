// Roskilde-NSC top-level testbench
`timescale 1ns / 1ps

module roskilde_nsc_tb;

  `include "nsc_tb_registers.svh"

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
      "populations": run_populations();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
