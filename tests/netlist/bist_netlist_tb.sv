// Memory BIST testbench for the gate netlist
`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam real CLK_PERIOD_NS = 10.0;
  localparam real IN_CLK_PERIOD_NS = 10.0;
  localparam int MACROS = 12;
  localparam int STATUS_CLEAR_BUSY = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int CONTROL_BIST_START = 4;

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

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(IN_CLK_PERIOD_NS / 2.0) in_clk = ~in_clk;
  end

  // BIST reads at every macro, counted at its pins
  int reads[MACROS];
  int depth[MACROS];
  int width[MACROS];
  string macro_name[MACROS];

  `define COUNT_READS(index, macro, port) \
    always @(posedge clk) \
      if (macro .port``_BIST_EN === 1'b1 && macro .port``_BIST_MEN === 1'b1 && macro .port``_BIST_REN === 1'b1 && \
          macro .port``_BIST_WEN === 1'b0) \
        reads[index]++;

  `COUNT_READS(0, dut.\u_core.g_lane[0].u_lane.u_state.u_macro , A)
  `COUNT_READS(1, dut.\u_core.g_lane[0].u_lane.u_ring.u_macro , A)
  `COUNT_READS(1, dut.\u_core.g_lane[0].u_lane.u_ring.u_macro , B)
  `COUNT_READS(2, dut.\u_core.g_lane[0].u_lane.u_synapse.u_macro , A)
  `COUNT_READS(3, dut.\u_core.g_lane[1].u_lane.u_state.u_macro , A)
  `COUNT_READS(4, dut.\u_core.g_lane[1].u_lane.u_ring.u_macro , A)
  `COUNT_READS(4, dut.\u_core.g_lane[1].u_lane.u_ring.u_macro , B)
  `COUNT_READS(5, dut.\u_core.g_lane[1].u_lane.u_synapse.u_macro , A)
  `COUNT_READS(6, dut.\u_core.g_lane[2].u_lane.u_state.u_macro , A)
  `COUNT_READS(7, dut.\u_core.g_lane[2].u_lane.u_ring.u_macro , A)
  `COUNT_READS(7, dut.\u_core.g_lane[2].u_lane.u_ring.u_macro , B)
  `COUNT_READS(8, dut.\u_core.g_lane[2].u_lane.u_synapse.u_macro , A)
  `COUNT_READS(9, dut.\u_core.g_lane[3].u_lane.u_state.u_macro , A)
  `COUNT_READS(10, dut.\u_core.g_lane[3].u_lane.u_ring.u_macro , A)
  `COUNT_READS(10, dut.\u_core.g_lane[3].u_lane.u_ring.u_macro , B)
  `COUNT_READS(11, dut.\u_core.g_lane[3].u_lane.u_synapse.u_macro , A)

  int errors = 0;

`ifdef FAULT_SWEEP
  // Stuck read bit of the fault sweep
  // The script swaps every macro for a renamed copy of its kit model that ORs stuck_mask_a and
  // stuck_mask_b into the read data, and +stuck_macro picks the one macro whose mask gets a bit.
  // Ring macros take it on port B in even lanes and on port A in odd ones, so both read paths
  // into the ring collar are seen.
  `define PLANT_1P(index, macro) \
    if (stuck_macro == index) \
      macro .i_SRAM_1P_behavioral_bm_bist.stuck_mask_a[stuck_bit] = 1'b1;

  `define PLANT_2P(index, macro) \
    if (stuck_macro == index && stuck_port == "A") \
      macro .i_SRAM_2P_behavioral_bm_bist.stuck_mask_a[stuck_bit] = 1'b1; \
    if (stuck_macro == index && stuck_port == "B") \
      macro .i_SRAM_2P_behavioral_bm_bist.stuck_mask_b[stuck_bit] = 1'b1;

  task automatic plant_stuck_bit();
    int stuck_macro;
    int stuck_bit;
    string stuck_port;

    if (!$value$plusargs("stuck_macro=%d", stuck_macro) || stuck_macro < 0 || stuck_macro >= MACROS) begin
      check(1'b0, "fault sweep without a macro index from 0 to 11 in +stuck_macro");
      return;
    end
    stuck_bit = (5 + 7 * stuck_macro) % width[stuck_macro];
    stuck_port = (stuck_macro % 3 == 1 && stuck_macro / 3 % 2 == 0) ? "B" : "A";

    `PLANT_1P(0, dut.\u_core.g_lane[0].u_lane.u_state.u_macro )
    `PLANT_2P(1, dut.\u_core.g_lane[0].u_lane.u_ring.u_macro )
    `PLANT_1P(2, dut.\u_core.g_lane[0].u_lane.u_synapse.u_macro )
    `PLANT_1P(3, dut.\u_core.g_lane[1].u_lane.u_state.u_macro )
    `PLANT_2P(4, dut.\u_core.g_lane[1].u_lane.u_ring.u_macro )
    `PLANT_1P(5, dut.\u_core.g_lane[1].u_lane.u_synapse.u_macro )
    `PLANT_1P(6, dut.\u_core.g_lane[2].u_lane.u_state.u_macro )
    `PLANT_2P(7, dut.\u_core.g_lane[2].u_lane.u_ring.u_macro )
    `PLANT_1P(8, dut.\u_core.g_lane[2].u_lane.u_synapse.u_macro )
    `PLANT_1P(9, dut.\u_core.g_lane[3].u_lane.u_state.u_macro )
    `PLANT_2P(10, dut.\u_core.g_lane[3].u_lane.u_ring.u_macro )
    `PLANT_1P(11, dut.\u_core.g_lane[3].u_lane.u_synapse.u_macro )

    $display("bist_netlist_tb: stuck bit in macro %0d %s: read bit %0d of %0d at 1 on port %s", stuck_macro,
             macro_name[stuck_macro], stuck_bit, width[stuck_macro], stuck_port);
  endtask
`endif

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("bist_netlist_tb: ERROR at %0.1f ns: %s", $realtime, what);
      errors++;
    end
  endtask

  // Poll STATUS until a bit reaches a level
  task automatic wait_status(input int bit_index, input bit level, input int limit_us, input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      spi_read(REG_STATUS, status);
      if (status[bit_index] === level)
        return;
      if ($realtime - start > limit_us * 1000.0) begin
        check(1'b0, $sformatf("%s: STATUS 0x%08h after %0d us", what, status, limit_us));
        return;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] result;
    real start;

    for (int lane = 0; lane < 4; lane++) begin
      macro_name[3 * lane] = $sformatf("lane %0d state   (u_core.g_lane[%0d].u_lane.u_state.u_macro)", lane, lane);
      macro_name[3 * lane + 1] = $sformatf("lane %0d ring    (u_core.g_lane[%0d].u_lane.u_ring.u_macro)", lane, lane);
      macro_name[3 * lane + 2] = $sformatf("lane %0d synapse (u_core.g_lane[%0d].u_lane.u_synapse.u_macro)", lane,
                                           lane);
      depth[3 * lane] = 256;
      depth[3 * lane + 1] = 1024;
      depth[3 * lane + 2] = 1024;
      width[3 * lane] = 64;
      width[3 * lane + 1] = 32;
      width[3 * lane + 2] = 64;
    end
    for (int index = 0; index < MACROS; index++)
      reads[index] = 0;

    // Reset with the clocks running
    repeat (4) @(posedge clk);
`ifdef FAULT_SWEEP
    // Plant the sweep's stuck bit
    plant_stuck_bit();
`endif
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $display("bist_netlist_tb: %0.1f ns: reset released", $realtime);

    spi_read(REG_ID, value);
    check(value === CHIP_ID, $sformatf("ID reads 0x%08h", value));
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 100, "memory clear after rst_n");
    $display("bist_netlist_tb: %0.1f ns: ID 0x%08h, memory clear done", $realtime, value);

    // Start BIST and wait for done
    spi_write(REG_CONTROL, 32'(1 << CONTROL_BIST_START));
    start = $realtime;
    spi_read(REG_STATUS, value);
    check(value[STATUS_BIST_BUSY] === 1'b1, $sformatf("STATUS 0x%08h after the start, bist_busy expected", value));
    $display("bist_netlist_tb: %0.1f ns: BIST started, STATUS 0x%08h", $realtime, value);
    wait_status(STATUS_BIST_DONE, 1'b1, 600, "BIST completion");
    spi_read(REG_STATUS, value);
    check(value[STATUS_BIST_BUSY] === 1'b0, $sformatf("STATUS 0x%08h after BIST, bist_busy still set", value));
    $display("bist_netlist_tb: %0.1f ns: BIST done after %0.1f us, STATUS 0x%08h", $realtime,
             ($realtime - start) / 1000.0, value);

    // Read the result of every macro
    spi_read(REG_BIST_RESULT, result);
    $display("bist_netlist_tb: BIST_RESULT 0x%08h", result);
    check(!$isunknown(result[12:0]), "BIST_RESULT has unknown bits");
    check(result[12] === 1'b1, "BIST_RESULT.done is low");
    for (int index = 0; index < MACROS; index++) begin
      string verdict;
      if (result[index] === 1'b0 && reads[index] >= 5 * depth[index])
        verdict = "pass";
      else
        verdict = "FAIL";
      $display("bist_netlist_tb: macro %2d %s: %s, %0d BIST reads", index, macro_name[index], verdict,
               reads[index]);
      if (verdict != "pass")
        errors++;
    end

    if (miso_unknown_samples != 0) begin
      $display("bist_netlist_tb: %0d unknown MISO bits in read frames", miso_unknown_samples);
      errors++;
    end
    $display("bist_netlist_tb: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #1_500_000;
    $display("bist_netlist_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
