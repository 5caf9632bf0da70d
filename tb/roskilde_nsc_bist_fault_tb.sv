// Roskilde-NSC BIST fault testbench
`timescale 1ns / 1ps

// Macros whose models get a stuck read bit, one bit a macro at index 3 x lane + bank
package nsc_tb_fault;
  bit [11:0] planted = '0;
endpackage

// Find the macro index of a model instance from its path, which names the lane in both the RTL and a flat netlist
function automatic int nsc_tb_macro_index(input string path, input int bank);
  for (int index = 0; index + 8 < path.len(); index++) begin
    if (path.substr(index, index + 6) == "g_lane[")
      return 3 * (path.getc(index + 7) - 8'h30) + bank;
  end
  return -1;
endfunction

// Stuck read bit of a single-port macro
module nsc_tb_stuck_1p #(
  parameter int BANK = 0,
  parameter int WIDTH = 64
) ();
  int index;
  logic [WIDTH-1:0] stuck_mask;

  initial begin
    index = nsc_tb_macro_index($sformatf("%m"), BANK);
    stuck_mask = WIDTH'(1) << ((5 + 7 * index) % WIDTH);
  end

  always @(nsc_tb_fault::planted) begin
    if (nsc_tb_fault::planted[index])
      force i_SRAM_1P_behavioral_bm_bist.A_DOUT = i_SRAM_1P_behavioral_bm_bist.dr_r | stuck_mask;
    else
      release i_SRAM_1P_behavioral_bm_bist.A_DOUT;
  end
endmodule

// Stuck read bit of the ring bank, on port B in even lanes and port A in odd ones, so both BIST passes are seen
module nsc_tb_stuck_2p ();
  int index;
  logic [31:0] stuck_mask;

  initial begin
    index = nsc_tb_macro_index($sformatf("%m"), 1);
    stuck_mask = 32'(1) << ((5 + 7 * index) % 32);
  end

  always @(nsc_tb_fault::planted) begin
    if (nsc_tb_fault::planted[index] && index / 3 % 2 == 0) begin
      force i_SRAM_2P_behavioral_bm_bist.B_DOUT = i_SRAM_2P_behavioral_bm_bist.dr_b_r | stuck_mask;
    end else if (nsc_tb_fault::planted[index]) begin
      force i_SRAM_2P_behavioral_bm_bist.A_DOUT = i_SRAM_2P_behavioral_bm_bist.dr_a_r | stuck_mask;
    end else begin
      release i_SRAM_2P_behavioral_bm_bist.A_DOUT;
      release i_SRAM_2P_behavioral_bm_bist.B_DOUT;
    end
  end
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist nsc_tb_stuck_1p #(.BANK(0), .WIDTH(64)) u_stuck_bit ();
bind RM_IHPSG13_2P_1024x32_c2_bm_bist nsc_tb_stuck_2p u_stuck_bit ();
bind RM_IHPSG13_1P_1024x64_c2_bm_bist nsc_tb_stuck_1p #(.BANK(2), .WIDTH(64)) u_stuck_bit ();

module roskilde_nsc_bist_fault_tb;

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
    .test_mode(1'b0),
    .scan_en  (1'b0)
  );

  // Run options
  string test_name = "bist_faults";
  real   clk_period_ns = 10.0;
  real   spi_half_period_ns = 20.0;
  real   cs_release_ns = 1.0;
  int    errors = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5.0 in_clk = ~in_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  `include "nsc_tb_host.svh"

  // Watchdog
  initial begin
    #(4000.0 * 1000.0);
    $display("ERROR: watchdog expired in run %s", test_name);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // Plant a stuck bit in each macro in two of six BISTs, by the pairs of six BISTs. No pair of macros shares
  // both BISTs, so each macro is planted in a BIST that leaves any other macro clean, and every fail bit must
  // follow its own macro alone.
  function automatic bit [11:0] planted_in(input int bist);
    bit [11:0] macros;
    int macro;
    macros = '0;
    macro = 0;
    for (int first = 0; first < 6; first++) begin
      for (int second = first + 1; second < 6; second++) begin
        if (macro < 12 && (bist == first || bist == second))
          macros[macro] = 1'b1;
        macro++;
      end
    end
    return macros;
  endfunction

  initial begin
    bit [31:0] result;
    $display("BENCH run %s", test_name);
    #40.0;
    rst_n = 1'b0;
    #80.0;
    rst_n = 1'b1;
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 100, "memory clear after rst_n");

    for (int bist = 0; bist < 6; bist++) begin
      nsc_tb_fault::planted = planted_in(bist);
      spi_write(REG_CONTROL, 32'(1 << CONTROL_BIST_START));
      wait_status(STATUS_BIST_DONE, 1'b1, 600, $sformatf("BIST %0d with stuck bits", bist));
      spi_read(REG_BIST_RESULT, result);
      expect_equal($sformatf("BIST_RESULT of BIST %0d, stuck bits in macros 0x%03h", bist, nsc_tb_fault::planted),
                   result[12:0], {1'b1, nsc_tb_fault::planted});
      $display("BENCH %0d ns: BIST %0d with stuck bits in macros 0x%03h, BIST_RESULT 0x%04h", $time, bist,
               nsc_tb_fault::planted, result[12:0]);
    end
    nsc_tb_fault::planted = '0;
    finish_bench();
  end

endmodule
