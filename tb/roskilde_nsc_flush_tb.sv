// Roskilde-NSC input FIFO flush testbench
`timescale 1ns / 1ps

// The top-level bench with a probe on the input FIFO's Gray read pointer, which crosses to in_clk through a
// two-flop synchronizer. Between two clk edges it may change by one bit at most: a flush that moved it further
// could be sampled on the in_clk side as a pointer that it never held. The probe reaches inside the design, so
// this bench runs on the RTL alone.
module roskilde_nsc_flush_tb;

  roskilde_nsc_tb u_bench ();

  logic [6:0] read_gray;
  logic [6:0] read_gray_before;
  logic       read_rst_n;
  bit         armed = 1'b0;

  assign read_gray = u_bench.dut.u_core.u_input_port.u_fifo.read_gray_q;
  assign read_rst_n = u_bench.dut.u_core.u_input_port.u_fifo.rst_n;

  function automatic bit [6:0] binary_of(input bit [6:0] gray);
    for (int i = 5; i >= 0; i--)
      gray[i] ^= gray[i + 1];
    return gray;
  endfunction

  // Arm at the first fall of rst_n, before which the pointer is undefined, and count moves from there
  always @(negedge u_bench.rst_n) begin
    if (!armed)
      $display("BENCH %0d ns: input FIFO Gray read pointer probed at every clk cycle", $time);
    armed = 1'b1;
    u_bench.read_pointer_moves = 0;
  end

  // Sample mid-cycle, away from the clk edge that moves the pointer
  always @(negedge u_bench.clk) begin
    if (armed && read_rst_n === 1'b1) begin
      if ($countones(read_gray ^ read_gray_before) > 1)
        u_bench.fail($sformatf("input FIFO Gray read pointer changed in %0d bits in one clk cycle, 0x%02h to 0x%02h (entry %0d to %0d)",
                               $countones(read_gray ^ read_gray_before), read_gray_before, read_gray,
                               binary_of(read_gray_before), binary_of(read_gray)));
      u_bench.read_pointer_moves += int'(7'(binary_of(read_gray) - binary_of(read_gray_before)));
    end
    read_gray_before = read_gray;
  end

endmodule
