// Four-state reset testbench
`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam real CLK_PERIOD_NS = 10.0;
  localparam real IN_CLK_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int WINDOW_CYCLES = 1200;
  localparam int SIGNALS = 6;

  logic        clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [17:0] in_data = '0;
  logic        rst_n = 1'b1;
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
    .clk      (clk),
    .in_clk   (in_clk),
    .in_valid (in_valid),
    .in_data  (in_data),
    .out_clk  (out_clk),
    .out_valid(out_valid),
    .out_step (out_step),
    .out_data (out_data),
    .rst_n    (rst_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  `include "spi_host.svh"

`ifdef NETLIST
  `include "reset_xsim_registers.svh"
`endif

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(IN_CLK_PERIOD_NS / 2.0) in_clk = ~in_clk;
  end

  // Output samples by phase: 0 before reset, 1 during reset, 2 after it
  int    phase = 0;
  int    cycles_after = 0;
  string names[SIGNALS] = '{"out_valid", "out_step", "out_clk", "out_data", "spi_miso with spi_cs_n high",
                            "spi_miso with spi_cs_n low"};
  int    samples[SIGNALS];
  int    unknown[SIGNALS];
  real   first_unknown[SIGNALS];
  int    reset_value_errors = 0;
  int    errors = 0;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1.0;
    end
  end

  task automatic note(input int index, input logic unknown_value);
    samples[index]++;
    if (unknown_value) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  task automatic sample_outputs();
    if (phase == 0)
      return;
    note(0, $isunknown(out_valid));
    note(1, $isunknown(out_step));
    note(2, $isunknown(out_clk));
    note(3, $isunknown(out_data));
    if (spi_cs_n === 1'b1)
      note(4, $isunknown(spi_miso));
    else
      note(5, $isunknown(spi_miso));

    // The port levels during rst_n
    if (phase == 1 && (out_valid !== 1'b0 || out_step !== 1'b0 || spi_miso !== 1'b0)) begin
      if (reset_value_errors == 0)
        $display("reset_xsim_tb: %0.1f ns: during rst_n out_valid %b, out_step %b, spi_miso %b, all must be 0",
                 $realtime, out_valid, out_step, spi_miso);
      reset_value_errors++;
    end
  endtask

  // Sample in both clock phases, so that out_clk is seen high and low
  always @(negedge clk)
    sample_outputs();

  always @(posedge clk) begin
    #2.0;
    sample_outputs();
  end

  always @(posedge clk)
    if (phase == 2)
      cycles_after++;

  task automatic expect_register(input bit [7:0] address, input bit [31:0] mask, input bit [31:0] expected,
                                 input string what);
    logic [31:0] value;
    spi_read(address, value);
    $display("reset_xsim_tb: %0.1f ns: %s reads 0x%08h", $realtime, what, value);
    if ($isunknown(value) || (value & mask) !== (expected & mask)) begin
      $display("reset_xsim_tb: %s expected 0x%08h under mask 0x%08h", what, expected, mask);
      errors++;
    end
  endtask

  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "reset_xsim.vcd";

    // Run the clocks with rst_n high first, so that every flop starts unknown
    repeat (6) @(posedge clk);
    @(negedge clk);

    // Assert rst_n for its minimum length, four cycles of clk and of in_clk
    // Port levels are checked from 1 ns after the assertion, past the sample in the same time step
    rst_n = 1'b0;
    $display("reset_xsim_tb: %0.1f ns: rst_n asserted for %0.1f ns", $realtime, RESET_CYCLES * CLK_PERIOD_NS);
    #1.0;
    phase = 1;
    #(RESET_CYCLES * CLK_PERIOD_NS - 1.0);
    rst_n = 1'b1;
    phase = 2;
    $display("reset_xsim_tb: %0.1f ns: rst_n released", $realtime);

    // Read registers through the SPI port, then wait for the memory clear to end
    wait (cycles_after == 20);
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
    expect_register(REG_STEP_PERIOD, 32'h0000_FFFF, 32'd10000, "STEP_PERIOD");
    expect_register(REG_STATUS, 32'h0000_000D, 32'h0, "STATUS during the clear");
    wait (cycles_after == WINDOW_CYCLES);
    expect_register(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after the clear");
    repeat (10) @(posedge clk);

    // Report the ports
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] == 0)
        $display("reset_xsim_tb: %s: %0d samples, 0 unknown", names[index], samples[index]);
      else
        $display("reset_xsim_tb: %s: %0d samples, %0d unknown, first at %0.1f ns", names[index], samples[index],
                 unknown[index], first_unknown[index]);
      if (unknown[index] != 0 || samples[index] == 0)
        errors++;
    end
    if (miso_unknown_samples != 0) begin
      $display("reset_xsim_tb: %0d unknown MISO bits in read frames", miso_unknown_samples);
      errors++;
    end
    errors += reset_value_errors;
    $display("reset_xsim_tb: %0d cycles after rst_n, outputs %s", cycles_after, errors == 0 ? "PASS" : "FAIL");

    // Dump one snapshot of the core's registers for the control register check
    // The netlist is flat, so its snapshot is a table of every flop's Q instead of a VCD of u_core.
`ifdef NETLIST
    write_registers(dump_file);
`else
    $dumpfile(dump_file);
    $dumpvars(0, dut.u_core);
`endif
    #1.0;
    $display("reset_xsim_tb: snapshot written to %s", dump_file);
    $finish;
  end

  // Watchdog
  initial begin
    #200_000;
    $display("reset_xsim_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
