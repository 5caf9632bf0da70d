// Network cases: memory images, stimulus and expected results

  localparam int SETTING_STEP_PERIOD = 0;
  localparam int SETTING_SEGMENTS = 1;
  localparam int SETTING_FIRST_SEGMENT = 2;
  localparam int SETTING_OVERRUN = 6;
  localparam int SETTING_SATURATED = 7;
  localparam int SETTING_DROPS = 8;
  localparam int SETTING_EVENTS = 9;
  localparam int SETTING_UPDATES = 10;
  localparam int SETTING_STEPS = 11;
  localparam int SETTING_BURST_STEP = 12;
  localparam int SETTING_CROSSINGS = 13;

  localparam int INPUT_RUNNING = 0;
  localparam int INPUT_STOPPED = 1;

  bit [31:0]  settings[16];
  bit [23:0]  parameters[128];
  bit [63:0]  state_image[1024];
  bit [63:0]  synapse_image[4096];
  bit [63:0]  input_list[1024];
  bit [63:0]  spike_list[8192];
  bit [79:0]  state_list[256];
  bit [63:0]  ring_list[512];
  int         step_period;
  int         total_steps;
  bit         inputs_done;

  task automatic read_image(input string name, output bit found);
    int handle;
    handle = $fopen({case_directory, name}, "r");
    found = handle != 0;
    if (found)
      $fclose(handle);
    else
      fail($sformatf("case file %s%s is missing; run model/gen_cases.py", case_directory, name));
  endtask

  // Read every case file of the run
  task automatic read_case();
    bit found;
    string names[8] = '{"settings.hex", "parameters.hex", "state.hex", "synapse.hex", "input.hex", "spikes.hex",
                        "final_state.hex", "final_ring.hex"};
    foreach (names[i]) begin
      read_image(names[i], found);
      if (!found)
        finish_bench();
    end
    $readmemh({case_directory, "settings.hex"}, settings);
    $readmemh({case_directory, "parameters.hex"}, parameters);
    $readmemh({case_directory, "state.hex"}, state_image);
    $readmemh({case_directory, "synapse.hex"}, synapse_image);
    $readmemh({case_directory, "input.hex"}, input_list);
    $readmemh({case_directory, "spikes.hex"}, spike_list);
    $readmemh({case_directory, "final_state.hex"}, state_list);
    $readmemh({case_directory, "final_ring.hex"}, ring_list);
    step_period = int'(settings[SETTING_STEP_PERIOD]);
    total_steps = int'(settings[SETTING_STEPS]);
    $display("BENCH case %s: %0d steps of %0d cycles, %0d spikes, %0d input words expected", test_name,
             total_steps, step_period, spike_list[0], input_list[0]);
  endtask

  // Reset the chip and wait for the memory clear
  task automatic reset_chip();
    // Hold rst_n high for a few cycles first. The reset synchronizers can power up low, and then only a
    // falling edge at their outputs resets the flops behind gated clocks that are stopped.
    rst_n = 1'b1;
    #(4.0 * (clk_period_ns > in_clk_period_ns ? clk_period_ns : in_clk_period_ns));
    rst_n = 1'b0;
    @(posedge clk);
    sram_next_location = 32'hFFFF_FFFF;
    in_valid = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    #(8.0 * (clk_period_ns > in_clk_period_ns ? clk_period_ns : in_clk_period_ns));
    rst_n = 1'b1;
    wait_cycles(4);
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after reset");
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 100, "memory clear after rst_n");
    $display("BENCH %0d ns: reset done", $time);
  endtask

  task automatic write_parameters();
    for (int index = 0; index < 128; index++) begin
      if (parameters[index] != 0)
        spi_write(REG_PARAMETER + 8'(index), 32'(parameters[index]));
    end
  endtask

  // Load the nonzero span of every lane's bank
  task automatic load_bank(input int lane, input int bank);
    bit [63:0] words[$];
    int first;
    int last;
    int depth;
    depth = (bank == BANK_STATE) ? 256 : 1024;
    first = -1;
    last = -1;
    for (int address = 0; address < depth; address++) begin
      bit [63:0] word;
      word = (bank == BANK_STATE) ? state_image[lane * 256 + address] : synapse_image[lane * 1024 + address];
      if (word != 0) begin
        if (first < 0)
          first = address;
        last = address;
      end
    end
    if (first < 0)
      return;

    // Split long spans so that the address check never meets a wrapped address
    for (int start = first; start <= last; start += 512) begin
      words.delete();
      for (int address = start; address <= last && address < start + 512; address++)
        words.push_back((bank == BANK_STATE) ? state_image[lane * 256 + address] : synapse_image[lane * 1024 + address]);
      bulk_load(lane, bank, start, words);
    end
  endtask

  task automatic load_case();
    spi_write(REG_STEP_PERIOD, 32'(step_period));
    write_parameters();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
    for (int lane = 0; lane < 4; lane++) begin
      load_bank(lane, BANK_STATE);
      load_bank(lane, BANK_SYNAPSE);
    end
    spi_write(REG_CONTROL, 32'h0);
    expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'h0, "input drops during bulk load");
    $display("BENCH %0d ns: case loaded", $time);
  endtask

  // Drive the recorded words of running steps at their offsets
  task automatic drive_running_inputs(input int first_step, input int last_step);
    for (int index = 1; index <= int'(input_list[0]); index++) begin
      bit [63:0] entry;
      int step;
      int offset;
      entry = input_list[index];
      step = int'(entry[59:44]);
      offset = int'(entry[43:24]);
      if (entry[63:60] != INPUT_RUNNING || step < first_step || step > last_step)
        continue;
      if (steps_seen <= step || cycle < step_cycle[step] + offset) begin
        if (in_valid)
          idle_input();
        wait_offset(step, offset);
      end
      put_word(entry[17:0]);
    end
    if (in_valid)
      idle_input();
  endtask

  task automatic drive_stopped_inputs(input int segment);
    int count;
    count = 0;
    for (int index = 1; index <= int'(input_list[0]); index++) begin
      bit [63:0] entry;
      entry = input_list[index];
      if (entry[63:60] == INPUT_STOPPED && int'(entry[59:44]) == segment) begin
        put_word(entry[17:0]);
        count++;
      end
    end
    if (count > 0) begin
      idle_input();
      $display("BENCH %0d ns: %0d words sent while stopped", $time, count);
    end
  endtask

  // Clear the performance counters
  task automatic clear_counters();
    spi_write(REG_EVENT_COUNT, 32'h0);
  endtask

  // Cycles from an aligned run write to the first out_step, measured on the first segment
  longint run_write_cycle;
  longint run_start_cycles = -1;

  // Run one segment of steps, then stop at its last step
  task automatic run_segment(input int first_step, input int length);
    int last_step;
    last_step = first_step + length - 1;
    spi_write_aligned(REG_CONTROL, 32'(1 << CONTROL_RUN), run_write_cycle);
    inputs_done = 1'b0;
    fork
      begin
        drive_running_inputs(first_step, last_step);
        inputs_done = 1'b1;
      end
    join_none
    for (int step = first_step; step <= last_step; step++) begin
      wait_step(step);
      $display("BENCH %0d ns: step %0d started", $time, step);
      if (step == 0 && first_step == 0)
        run_start_cycles = step_cycle[0] - run_write_cycle;
      if (step > first_step && step_cycle[step] - step_cycle[step - 1] < step_period)
        fail($sformatf("step %0d lasted %0d cycles, shorter than the step period %0d", step - 1,
                       step_cycle[step] - step_cycle[step - 1], step_period));
      step_hook(step);
    end
    spi_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, 4 * step_period / 100 + 50, "stop at the step boundary");
    wait (inputs_done);
    if (steps_seen != last_step + 1)
      fail($sformatf("%0d steps seen at the output port after the stop, expected %0d", steps_seen, last_step + 1));
  endtask

  task automatic run_case();
    int step;
    step = 0;
    clear_counters();
    for (int segment = 0; segment < int'(settings[SETTING_SEGMENTS]); segment++) begin
      drive_stopped_inputs(segment);
      between_segments(segment);
      run_segment(step, int'(settings[SETTING_FIRST_SEGMENT + segment]));
      step += int'(settings[SETTING_FIRST_SEGMENT + segment]);
    end
    $display("BENCH %0d ns: engine stopped after %0d steps", $time, step);
  endtask

  // Compare the output words of every step, or of the first steps only, with the model
  task automatic check_spikes(input int steps = 1 << 30);
    int expected_count[longint unsigned];
    int seen_count[longint unsigned];
    int mismatches;
    int expected_words;
    mismatches = 0;
    expected_words = 0;
    for (int index = 1; index <= int'(spike_list[0]); index++) begin
      if (spike_list[index] >> 32 < steps) begin
        expected_count[spike_list[index]]++;
        expected_words++;
      end
    end
    foreach (observed[i])
      seen_count[observed[i]]++;
    foreach (expected_count[key]) begin
      int seen;
      seen = seen_count.exists(key) ? seen_count[key] : 0;
      if (seen != expected_count[key]) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("step %0d: word neuron %0d time %0d expected %0d times, seen %0d", key >> 32,
                         (key >> 8) & 10'h3FF, key & 8'hFF, expected_count[key], seen));
      end
    end
    foreach (seen_count[key]) begin
      if (!expected_count.exists(key)) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("step %0d: unexpected word neuron %0d time %0d", key >> 32, (key >> 8) & 10'h3FF,
                         key & 8'hFF));
      end
    end
    $display("BENCH spikes: %0d seen, %0d expected, %0d mismatching words", observed.size(), expected_words,
             mismatches);
  endtask

  task automatic check_states();
    for (int index = 1; index <= int'(state_list[0]); index++) begin
      bit [63:0] word;
      int neuron;
      neuron = int'(state_list[index][73:64]);
      sram_read(neuron >> 8, BANK_STATE, neuron & 8'hFF, word);
      expect_equal($sformatf("state word of neuron %0d", neuron), word, state_list[index][63:0]);
    end
    $display("BENCH %0d ns: %0d state words compared", $time, state_list[0]);
  endtask

  task automatic check_ring();
    for (int index = 1; index <= int'(ring_list[0]); index++) begin
      bit [63:0] word;
      int lane;
      int address;
      lane = int'(ring_list[index][49:48]);
      address = int'(ring_list[index][41:32]);
      sram_read(lane, BANK_RING, address, word);
      expect_equal($sformatf("ring word %0d of lane %0d", address, lane), word[31:0], ring_list[index][31:0]);
    end
    $display("BENCH %0d ns: %0d ring words compared", $time, ring_list[0]);
  endtask

  // Counters and sticky bits after the run
  task automatic check_counters();
    bit [31:0] value;

    // An engine reset leaves the step count to the design, and the burst run clears the counters after step 0
    if (test_name != "resets") begin
      spi_read(REG_STEP_COUNT, value);
      expect_equal("STEP_COUNT", value, settings[SETTING_STEPS]);
      spi_read(REG_EVENT_COUNT, value);
      expect_equal("EVENT_COUNT", value, settings[SETTING_EVENTS]);
    end
    if (test_name != "resets" && test_name != "burst") begin
      spi_read(REG_UPDATE_COUNT, value);
      expect_equal("UPDATE_COUNT", value, settings[SETTING_UPDATES]);
    end

    // The burst step is the stopping step, and whether its overrun is counted is left open
    spi_read(REG_OVERRUN_COUNT, value);
    if (test_name == "burst")
      $display("BENCH OVERRUN_COUNT %0d after the burst", value[15:0]);
    else if (settings[SETTING_OVERRUN] == 0)
      expect_equal("OVERRUN_COUNT", value[15:0], 0);
    else if (value[15:0] == 0)
      fail("OVERRUN_COUNT is zero after a step that could not finish in its period");
    spi_read(REG_INPUT_DROP_COUNT, value);
    expect_equal("INPUT_DROP_COUNT", value[15:0], settings[SETTING_DROPS]);
    read_status(value);
    expect_equal("STATUS.ring_saturated", value[STATUS_RING_SATURATED], settings[SETTING_SATURATED][0]);
    expect_equal("STATUS.input_overflow", value[STATUS_INPUT_OVERFLOW], settings[SETTING_DROPS] != 0);
    expect_equal("STATUS.output_overflow", value[STATUS_OUTPUT_OVERFLOW], 0);
    expect_equal("STATUS.sram_access_error", value[STATUS_SRAM_ACCESS_ERROR], 0);
  endtask
