// Host side of the bench: SPI, input port, output monitor

  // Result reporting
  task automatic fail(input string message);
    errors++;
    $display("ERROR: %0d ns: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input longint unsigned seen, input longint unsigned expected);
    if (seen !== expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
  endtask

  task automatic figure(input string name, input real value);
    $display("FIGURE %s %0.4f", name, value);
  endtask

  task automatic finish_bench();
    check_out_clk("at the end of the run");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // SPI frame server, MSB first, launching on the falling edge and sampling just before the rising edge
  bit        spi_request = 1'b0;
  bit [47:0] spi_request_frame;
  int        spi_request_edges = 48;
  bit [63:0] spi_request_tail = '1;
  bit [31:0] spi_reply;

  // The SRAM address write is left out when auto-increment already points at the word
  bit [31:0] sram_next_location = 32'hFFFF_FFFF;

  initial begin
    forever begin
      wait (spi_request);
      spi_reply = '0;
      spi_cs_n = 1'b0;
      for (int edge_index = 1; edge_index <= spi_request_edges; edge_index++) begin
        if (edge_index <= 48)
          spi_mosi = spi_request_frame[48 - edge_index];
        else
          spi_mosi = (edge_index <= 112) ? spi_request_tail[112 - edge_index] : 1'b1;
        #(spi_half_period_ns - 1.0);
        if (edge_index >= 17 && edge_index <= 48)
          spi_reply[48 - edge_index] = spi_miso;
        #1.0;
        spi_sck = 1'b1;
        if (edge_index < spi_request_edges) begin
          #(spi_half_period_ns);
          spi_sck = 1'b0;
        end
      end

      // Raise chip select right after the last edge, as the host may, and hold it for exactly one period
      #(cs_release_ns);
      spi_cs_n = 1'b1;
      #(spi_half_period_ns - cs_release_ns);
      spi_sck = 1'b0;
      spi_mosi = 1'b0;
      #(spi_half_period_ns + cs_release_ns);
      spi_request = 1'b0;
    end
  end

  // Frames go through one server process, so that Verilator does not copy the bit loop into every caller
  task automatic spi_frame(input bit read, input bit [7:0] address, input bit [31:0] write_data,
                           output bit [31:0] read_data);
    wait (!spi_request);
    spi_request_frame = {read, address, 7'b0, write_data};
    spi_request = 1'b1;
    wait (!spi_request);
    read_data = spi_reply;
  endtask

  // Frame cut short or run past edge 48, with a tail of 64 more bits on MOSI and ones after it
  task automatic spi_frame_edges(input bit read, input bit [7:0] address, input bit [31:0] write_data,
                                 input int edges, input bit [63:0] tail, output bit [31:0] read_data);
    wait (!spi_request);
    spi_request_edges = edges;
    spi_request_tail = tail;
    spi_frame(read, address, write_data, read_data);
    spi_request_edges = 48;
    spi_request_tail = '1;
  endtask

  task automatic spi_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    if (address != REG_SRAM_READ)
      sram_next_location = 32'hFFFF_FFFF;
    spi_frame(1'b0, address, data, ignored);
  endtask

  // Start a write frame 2 ns after a clk edge, so that frames timed against each other cross into clk alike
  task automatic spi_write_aligned(input bit [7:0] address, input bit [31:0] data, output longint start_cycle);
    wait (!spi_request);
    @(posedge clk);
    #2.0;
    start_cycle = cycle;
    spi_write(address, data);
  endtask

  task automatic spi_read(input bit [7:0] address, output bit [31:0] data);
    spi_frame(1'b1, address, 32'h0, data);
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] mask, input bit [31:0] expected,
                                 input string what);
    bit [31:0] data;
    spi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
  endtask

  task automatic read_status(output bit [31:0] status);
    spi_read(REG_STATUS, status);
  endtask

  // Poll a status bit until it reaches a level
  task automatic wait_status(input int bit_index, input bit level, input int limit_us, input string what);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[bit_index] === level)
        return;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: STATUS bit %0d stayed at %b for %0d us", what, bit_index, !level, limit_us));
        return;
      end
    end
  endtask

  // Host SRAM window
  function automatic bit [31:0] sram_location(input int lane, input int bank, input int address);
    return (32'(lane) << 16) | (32'(bank) << 12) | 32'(address & 10'h3FF);
  endfunction

  task automatic sram_write(input int lane, input int bank, input int address, input bit [63:0] data);
    spi_write(REG_SRAM_ADDRESS, sram_location(lane, bank, address));
    spi_write(REG_SRAM_DATA_LOW, data[31:0]);
    spi_write(REG_SRAM_DATA_HIGH, data[63:32]);
  endtask

  task automatic sram_read(input int lane, input int bank, input int address, output bit [63:0] data);
    bit [31:0] low;
    bit [31:0] high;
    if (sram_location(lane, bank, address) != sram_next_location)
      spi_write(REG_SRAM_ADDRESS, sram_location(lane, bank, address));
    sram_next_location = sram_location(lane, bank, address + 1);
    spi_write(REG_SRAM_READ, 32'h0);
    spi_read(REG_SRAM_DATA_LOW, low);

    // Skip the high half of a ring word, which the ring bank does not store
    high = '0;
    if (bank != BANK_RING)
      spi_read(REG_SRAM_DATA_HIGH, high);
    data = {high, low};
  endtask

  // Input port words, driven on the falling edge of in_clk
  task automatic put_word(input bit [17:0] word);
    @(negedge in_clk);
    in_valid = 1'b1;
    in_data = word;
  endtask

  task automatic idle_input();
    @(negedge in_clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // Bulk load of consecutive words through the input port
  task automatic bulk_load(input int lane, input int bank, input int address, input bit [63:0] words[$]);
    int parts;
    bit [31:0] location;
    parts = (bank == BANK_RING) ? 2 : 4;
    spi_write(REG_SRAM_ADDRESS, sram_location(lane, bank, address));
    foreach (words[i]) begin
      for (int part = 0; part < parts; part++)
        put_word({2'(part), words[i][16 * part +: 16]});
    end
    idle_input();

    // Wait for the address to advance past the last word
    location = sram_location(lane, bank, address + words.size());
    for (int attempt = 0; attempt < 20; attempt++) begin
      bit [31:0] seen;
      spi_read(REG_SRAM_ADDRESS, seen);
      if (seen[17:0] == location[17:0])
        return;
    end
    fail($sformatf("bulk load of %0d words at lane %0d bank %0d address %0d did not complete", words.size(), lane,
                   bank, address));
  endtask

  // Output port monitor, sampled mid-cycle
  longint unsigned observed[$];
  longint          observed_offset[$];
  longint          step_cycle[$];
  realtime         step_time[$];
  int              steps_seen = 0;
  bit              expect_quiet_output = 1'b0;
  string           quiet_reason = "";

  // The port is judged only from the first fall of rst_n on, since its power-up state is undefined until then
  bit              output_armed = 1'b0;

  // Find the port cleared by every fall of rst_n before any clk edge
  always @(negedge rst_n) begin
    output_armed = 1'b1;
    check_out_clk("before rst_n fell");
    #1.0;
    if (out_valid !== 1'b0 || out_step !== 1'b0 || out_data !== '0)
      fail($sformatf("output port not cleared 1 ns after rst_n fell: out_valid %b, out_step %b, out_data 0x%05h",
                     out_valid, out_step, out_data));
  end

  // Count out_clk against clk from power-up, checked at each fall of rst_n and at the end
  longint out_clk_falls = 0;

  task automatic check_out_clk(input string when);
    if (out_clk_falls < cycle - 1 || out_clk_falls > cycle)
      fail($sformatf("%0d falls of out_clk in %0d clk cycles %s", out_clk_falls, cycle, when));
  endtask

  // Check that spi_miso stays low while rst_n holds the SPI port
  always @(posedge spi_sck) begin
    if (rst_n === 1'b0 && spi_miso !== 1'b0)
      fail("spi_miso high during rst_n");
  end

  // The port is judged low during rst_n from the second out_clk fall of the reset on. A fall of rst_n on a fall
  // of clk would otherwise be judged in its own time step, before a zero-delay netlist's reset had passed its
  // synchronizer; the first fall is covered by the check 1 ns after rst_n fell.
  bit              reset_held = 1'b0;

  always @(negedge out_clk) begin
    out_clk_falls++;
    if (clk !== 1'b0)
      fail("out_clk fell while clk is high");
    if (output_armed && rst_n === 1'b1) begin
      if ($isunknown({out_valid, out_step}))
        fail("out_valid or out_step is unknown after reset");
      if (expect_quiet_output && (out_valid === 1'b1 || out_step === 1'b1))
        fail($sformatf("output port active while %s", quiet_reason));

      // A word in the same cycle as out_step left the FIFO before the new step began
      if (out_valid === 1'b1) begin
        if (steps_seen == 0)
          fail($sformatf("output word 0x%05h before the first out_step", out_data));
        else begin
          observed.push_back((longint'(steps_seen - 1) << 32) | longint'(out_data));
          observed_offset.push_back(cycle - step_cycle[steps_seen - 1]);
        end
      end
      if (out_step === 1'b1) begin
        step_cycle.push_back(cycle);
        step_time.push_back($realtime);
        steps_seen++;
      end
    end else if (output_armed && reset_held && (out_valid !== 1'b0 || out_step !== 1'b0 || out_data !== '0)) begin
      fail("output port active during rst_n");
    end
    reset_held = output_armed && rst_n === 1'b0;
  end

  task automatic wait_step(input int step);
    wait (steps_seen > step);
  endtask

  // Wait until a number of clk cycles after a step's out_step
  task automatic wait_offset(input int step, input int offset);
    wait_step(step);
    while (cycle < step_cycle[step] + offset)
      @(posedge clk);
  endtask
