// SPI frame port
module nsc_spi_port (
  input  logic        spi_clock,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        write_toggle,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        read_toggle,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data
);

  logic        holding_rst_n;
  logic        frame_rst_n;
  logic        frame_open_q;
  logic [5:0]  edge_count_q;
  logic [45:0] shift_q;
  logic        read_frame_q;
  logic        miso_q;
  logic        write_capture;
  logic        read_capture;
  logic        write_clock;
  logic        read_clock;

  // Hold both resets inactive in test mode
  assign holding_rst_n = rst_n | test_mode;
  assign frame_rst_n = holding_rst_n & (~spi_cs_n | test_mode);

  // Mark the frame open from its first edge
  // spi_cs_n high clears this register alone. The edge counter, the read flag and the
  // shift register start a frame on the first edge that finds it clear, so spi_cs_n rising
  // right after edge 48 never reaches what that edge captures. The capture reads the mark
  // only to tell edge 48 from the first edge after a frame that ended at edge 47; the clear
  // of the mark must reach the toggles later than the capture edge plus hold, which the
  // project's clear-path timing check holds at every corner.
  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_open_q <= 1'b0;
    end else begin
      frame_open_q <= 1'b1;
    end
  end

  // Count edges of the frame
  always_ff @(posedge spi_clock or negedge holding_rst_n) begin
    if (!holding_rst_n) begin
      edge_count_q <= 6'd0;
    end else if (!frame_open_q) begin
      edge_count_q <= 6'd1;
    end else if (edge_count_q != 6'd48) begin
      edge_count_q <= edge_count_q + 6'd1;
    end
  end

  // Note the read flag on the first edge
  always_ff @(posedge spi_clock or negedge holding_rst_n) begin
    if (!holding_rst_n) begin
      read_frame_q <= 1'b0;
    end else if (!frame_open_q) begin
      read_frame_q <= spi_mosi;
    end
  end

  // Shift MOSI in and read data out
  // Edge 48 captures the bits of edges 2 to 48 alone, so the shift register needs no clear
  // between frames. The read word crosses from clk without a synchronizer. The read toggle
  // flips on edge 9, and the clk side takes under 7 clk cycles (70 ns) to synchronize it
  // and load its read data register. Edge 16 comes 7 SPI periods after edge 9, at least
  // 280 ns at 25 MHz, so the word has been stable for more than 200 ns when it is loaded
  // here. The clk side changes it again only after edge 9 of a later read frame.
  always_ff @(posedge spi_clock or negedge holding_rst_n) begin
    if (!holding_rst_n) begin
      shift_q <= 46'd0;
    end else if (read_frame_q && edge_count_q == 6'd15) begin
      shift_q <= {shift_q[44:30], read_data[30:0]};
    end else begin
      shift_q <= {shift_q[44:0], spi_mosi};
    end
  end

  // Launch MISO on the rising edge
  // spi_cs_n high holds MISO low.
  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
    end else if (!frame_open_q || !read_frame_q) begin
      miso_q <= 1'b0;
    end else if (edge_count_q == 6'd15) begin
      miso_q <= read_data[31];
    end else if (edge_count_q > 6'd15 && edge_count_q < 6'd47) begin
      miso_q <= shift_q[30];
    end else begin
      miso_q <= 1'b0;
    end
  end

  assign spi_miso = miso_q;

  // Decode capture edges
  // The holding registers may also load on the first edge after a frame that ended at
  // edge 47 or 8; only the toggles, which tell clk to take them, need the open mark.
  assign write_capture = !read_frame_q && edge_count_q == 6'd47;
  assign read_capture = read_frame_q && edge_count_q == 6'd8;

  // Gate holding register clocks
  nsc_clock_gate u_write_gate (
    .clk_in      (spi_clock),
    .enable      (write_capture),
    .scan_enable (scan_en),
    .clk_out     (write_clock)
  );

  nsc_clock_gate u_read_gate (
    .clk_in      (spi_clock),
    .enable      (read_capture),
    .scan_enable (scan_en),
    .clk_out     (read_clock)
  );

  // Hold the written word
  // These registers and the toggles are reset by rst_n alone, so the word survives
  // spi_cs_n rising right after the last edge while clk is still synchronizing it.
  always_ff @(posedge write_clock or negedge holding_rst_n) begin
    if (!holding_rst_n) begin
      write_address <= 8'd0;
      write_data <= 32'd0;
    end else begin
      write_address <= shift_q[45:38];
      write_data <= {shift_q[30:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clock or negedge holding_rst_n) begin
    if (!holding_rst_n) begin
      write_toggle <= 1'b0;
    end else if (write_capture && frame_open_q) begin
      write_toggle <= ~write_toggle;
    end
  end

  // Hold the read address
  always_ff @(posedge read_clock or negedge holding_rst_n) begin
    if (!holding_rst_n) begin
      read_address <= 8'd0;
    end else begin
      read_address <= {shift_q[6:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clock or negedge holding_rst_n) begin
    if (!holding_rst_n) begin
      read_toggle <= 1'b0;
    end else if (read_capture && frame_open_q) begin
      read_toggle <= ~read_toggle;
    end
  end

endmodule
