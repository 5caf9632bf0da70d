// Roskilde-NSC input FIFO flush testbench
`timescale 1ns / 1ps

// Probe on the input FIFO's Gray read pointer, which crosses to in_clk through a two-flop synchronizer. Between
// two clk edges it may change by one bit at most: a flush that moved it further could be sampled on the in_clk
// side as a pointer that it never held.
module nsc_tb_gray_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [6:0] read_gray
);

  logic [6:0] read_gray_before;
  bit         armed = 1'b0;

  function automatic bit [6:0] binary_of(input bit [6:0] gray);
    for (int i = 5; i >= 0; i--)
      gray[i] ^= gray[i + 1];
    return gray;
  endfunction

  // Arm at the first fall of rst_n, before which the pointer is undefined, and count moves from there
  always @(negedge roskilde_nsc_flush_tb.u_bench.rst_n) begin
    if (!armed)
      $display("BENCH %0d ns: input FIFO Gray read pointer probed at every clk cycle", $time);
    armed = 1'b1;
    roskilde_nsc_flush_tb.u_bench.read_pointer_moves = 0;
  end

  // Sample mid-cycle, away from the clk edge that moves the pointer
  always @(negedge clk) begin
    if (armed && rst_n === 1'b1) begin
      if ($countones(read_gray ^ read_gray_before) > 1)
        roskilde_nsc_flush_tb.u_bench.fail($sformatf(
          "input FIFO Gray read pointer changed in %0d bits in one clk cycle, 0x%02h to 0x%02h (entry %0d to %0d)",
          $countones(read_gray ^ read_gray_before), read_gray_before, read_gray, binary_of(read_gray_before),
          binary_of(read_gray)));
      roskilde_nsc_flush_tb.u_bench.read_pointer_moves += int'(7'(binary_of(read_gray) - binary_of(read_gray_before)));
    end
    read_gray_before = read_gray;
  end

endmodule

// The top-level bench with the probe bound into the FIFO module. A flattened netlist has no instance of that
// module, so there the probe drops out and the bench checks the flush at the ports only.
module roskilde_nsc_flush_tb;

  roskilde_nsc_tb u_bench ();

  bind nsc_async_fifo nsc_tb_gray_probe u_gray_probe (
    .clk       (clk),
    .rst_n     (rst_n),
    .read_gray (read_gray_q)
  );

endmodule
