// Bench runs

  // Work done at the out_step of a step, before the stop request of the last one
  task automatic step_hook(input int step);
    bit [31:0] value;
    case (test_name)
      "burst": begin
        // Clear the counters once step 0 has written back its neurons, so that they hold the burst step alone
        if (step == 0) begin
          wait_offset(0, step_period - 600);
          clear_counters();
        end
      end
      "overrun": begin
        if (step >= 1) begin
          spi_read(REG_LAST_STEP_CYCLES, value);
          expect_equal($sformatf("LAST_STEP_CYCLES of step %0d", step - 1), value[15:0],
                       step_cycle[step] - step_cycle[step - 1]);
          $display("BENCH step %0d lasted %0d cycles", step - 1, value[15:0]);
        end
      end
      "spi": begin
        if (step == 1)
          refused_access_checks();
      end
      "bist": begin
        if (step == 0)
          refused_bist_check();
      end
      "input": begin
        // Let the reset frame end about 50 cycles into step 6, while its words are still being served
        if (step == 5) begin
          wait_offset(5, step_period - 150);
          spi_write(REG_CONTROL, 32'((1 << CONTROL_RUN) | (1 << CONTROL_INPUT_RESET)));
          spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
          $display("BENCH %0d ns: input-port reset pulsed at the start of step 6", $time);
        end
      end
      "resets": begin
        if (step == 1)
          engine_reset_check();
      end
      default: ;
    endcase
  endtask

  // Work done while the engine is stopped before a segment
  task automatic between_segments(input int segment);
    bit [31:0] address_before;
    bit [63:0] word;
    case (test_name)
      "input": begin
        spi_read(REG_SRAM_ADDRESS, address_before);
        spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
        spi_write(REG_CONTROL, 32'h0);
        put_word({2'd3, 16'hBEEF});
        idle_input();
        wait_cycles(20);
        expect_register(REG_SRAM_ADDRESS, 32'hFFFF_FFFF, address_before, "SRAM_ADDRESS after words without load_enable");

        // Clear load_enable while load parts still cross into clk, in an unused row of lane 3
        spi_write(REG_SRAM_ADDRESS, sram_location(3, BANK_SYNAPSE, 900));
        spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
        fork
          spi_write(REG_CONTROL, 32'h0);
          begin
            wait_frame_edge(48);
            for (int part = 0; part < 4; part++)
              put_word({2'(part), 16'hBEE0 + 16'(part)});
            idle_input();
          end
        join
        wait_cycles(20);
        spi_read(REG_SRAM_ADDRESS, address_before);

        // The flush leaves no part behind, so the next word is written whole and alone
        spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
        for (int part = 0; part < 4; part++)
          put_word({2'(part), 16'h1230 + 16'(part + 4 * segment)});
        idle_input();
        wait_cycles(20);
        expect_register(REG_SRAM_ADDRESS, 32'hFFFF_FFFF, address_before + 1, "SRAM_ADDRESS after a load_enable clear");
        spi_write(REG_CONTROL, 32'h0);
        sram_read(3, BANK_SYNAPSE, int'(address_before[9:0]), word);
        expect_equal("word loaded after a load_enable clear", word,
                     {16'h1233 + 16'(4 * segment), 16'h1232 + 16'(4 * segment), 16'h1231 + 16'(4 * segment),
                      16'h1230 + 16'(4 * segment)});
      end
      default: ;
    endcase
  endtask

  task automatic run_workload();
    bit [31:0] updates;
    bit [31:0] integrate_cycles;
    bit [31:0] events;
    bit [31:0] busy_cycles;
    bit [31:0] config_word;
    bit [31:0] last_step;
    real cycles_per_event;
    real busy_share;
    spi_read(REG_UPDATE_COUNT, updates);
    spi_read(REG_INTEGRATE_CYCLES, integrate_cycles);
    spi_read(REG_EVENT_COUNT, events);
    spi_read(REG_DELIVERY_BUSY_CYCLES, busy_cycles);
    spi_read(REG_CONFIG, config_word);
    spi_read(REG_LAST_STEP_CYCLES, last_step);

    // Check the stopping step too, which no later out_step measures
    expect_equal("LAST_STEP_CYCLES of the last workload step", last_step[15:0], step_period);

    // Rest-of-step slots after crossings are left out of INTEGRATE_CYCLES by definition
    if (updates == 0 || events == 0) begin
      fail("no updates or no events counted, so the throughput figures cannot be formed");
      return;
    end
    cycles_per_event = real'(busy_cycles) / real'(events);
    busy_share = real'(busy_cycles) / real'(total_steps * step_period);
    $display("BENCH workload: %0d updates in %0d integrate cycles, %0d events in %0d delivery busy cycles",
             updates, integrate_cycles, events, busy_cycles);
    figure("cycles_per_update", real'(integrate_cycles) / real'(updates));
    figure("cycles_per_event", cycles_per_event);
    figure("delivery_busy_share", busy_share);
    figure("multipliers_per_lane", real'(config_word[1:0]));
    if (config_word[1:0] != 1 && config_word[1:0] != 2) begin
      fail($sformatf("CONFIG reports %0d multipliers a lane", config_word[1:0]));
      return;
    end

    // Four lanes at 8/M cycles an update give the chip one update every 2/M cycles
    if (real'(integrate_cycles) / real'(updates) > 2.0 / real'(config_word[1:0]))
      fail($sformatf("%0.3f chip cycles a neuron update, more than %0.1f at M = %0d",
                     real'(integrate_cycles) / real'(updates), 2.0 / real'(config_word[1:0]), config_word[1:0]));

    // Spread traffic must reach one event a cycle, measured while delivery is the busy resource
    if (busy_share < 0.5)
      fail($sformatf("delivery busy for only %0.2f of the steps, too sparse to measure the event rate", busy_share));
    if (cycles_per_event > 1.0)
      fail($sformatf("%0.3f delivery busy cycles an event, more than one for spread traffic", cycles_per_event));
  endtask

  task automatic run_burst();
    int burst;
    bit [31:0] length;
    bit [31:0] value;
    burst = int'(settings[SETTING_BURST_STEP]);

    // The burst step is the last one, so its length comes from the register
    spi_read(REG_LAST_STEP_CYCLES, length);
    if (length[15:0] <= step_period)
      fail($sformatf("burst step lasted %0d cycles, within its period of %0d, so its work was not measured",
                     length[15:0], step_period));
    figure("burst_start_ns", step_time[burst]);
    figure("burst_end_ns", step_time[burst] + real'(length[15:0]) * clk_period_ns);
    figure("burst_step_cycles", real'(length[15:0]));
    if (length[15:0] > 10000)
      fail($sformatf("burst step lasted %0d cycles, longer than a 10,000-cycle step", length[15:0]));

    // Counters of the burst step alone
    expect_register(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd1024, "UPDATE_COUNT of the burst step");
    spi_read(REG_INTEGRATE_CYCLES, value);
    figure("burst_integrate_cycles", real'(value));
    spi_read(REG_DELIVERY_BUSY_CYCLES, value);
    figure("burst_delivery_busy_cycles", real'(value));
  endtask

  task automatic run_latency();
    bit [31:0] latency;
    spi_read(REG_CROSSING_LATENCY, latency);
    figure("crossing_latency_cycles", real'(latency[7:0]));
    if (latency[7:0] == 0 || latency[7:0] > 14)
      fail($sformatf("CROSSING_LATENCY is %0d cycles, expected 1 to 14", latency[7:0]));
  endtask

  task automatic run_ring();
    // Clear the sticky saturation bit and see it stay clear
    spi_write(REG_STATUS, 32'(1 << STATUS_RING_SATURATED));
    expect_register(REG_STATUS, 32'(1 << STATUS_RING_SATURATED), 32'h0, "STATUS.ring_saturated after clearing");
  endtask

  // The clamp neuron ends its update exactly on vpeak, which places the crossing at the end of the step
  task automatic run_numeric();
    longint unsigned clamp_word;
    int seen;
    clamp_word = longint'({10'd768, 8'd255});
    seen = 0;
    foreach (observed[i])
      if (observed[i] == clamp_word)
        seen++;
    expect_equal("output words of neuron 768 at time 255 in step 0", seen, 1);
  endtask

  task automatic run_overrun();
    bit [31:0] overruns;
    spi_read(REG_OVERRUN_COUNT, overruns);
    $display("BENCH overrun count %0d", overruns[15:0]);

    // Any write clears the count
    spi_write(REG_OVERRUN_COUNT, 32'h0);
    expect_register(REG_OVERRUN_COUNT, 32'hFFFF, 32'h0, "OVERRUN_COUNT after clearing");
  endtask

  // Populations that alternate in every lane reload the parameter cache before every neuron
  task automatic run_populations();
    bit [31:0] value;
    longint burst_cycles;

    // Quiet steps fit the 10,000-cycle period, and the step in which every neuron crosses overruns it
    expect_equal("length of quiet step 0 with alternating populations", step_cycle[1] - step_cycle[0], step_period);
    burst_cycles = step_cycle[2] - step_cycle[1];
    figure("alternating_burst_step_cycles", real'(burst_cycles));
    expect_equal("cycles of the burst step with alternating populations", burst_cycles, ALTERNATING_BURST_CYCLES);
    expect_register(REG_OVERRUN_COUNT, 32'hFFFF, 32'd1, "OVERRUN_COUNT after the burst step with alternating populations");
    expect_register(REG_LAST_STEP_CYCLES, 32'hFFFF, 32'(step_period), "LAST_STEP_CYCLES of quiet step 2");

    // Measure the quiet step alone, from the loaded state and with a period shorter than its work
    spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
    for (int lane = 0; lane < 4; lane++)
      load_bank(lane, BANK_STATE);
    spi_write(REG_CONTROL, 32'h0);
    spi_write(REG_STEP_PERIOD, 32'd1000);
    restart_monitor();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    wait_step(0);
    spi_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, 200, "stop after the quiet step with alternating populations");
    spi_read(REG_LAST_STEP_CYCLES, value);
    figure("alternating_step_cycles", real'(value[15:0]));
    if (value[15:0] <= 1000)
      fail($sformatf("quiet step with alternating populations lasted %0d cycles, within its period of 1,000", value[15:0]));
    expect_equal("cycles of the quiet step with alternating populations", value[15:0], ALTERNATING_STEP_CYCLES);
    expect_register(REG_OVERRUN_COUNT, 32'hFFFF, 32'd2, "OVERRUN_COUNT after the quiet step over a 1,000-cycle period");
    expect_register(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd4096, "UPDATE_COUNT after four steps of 1,024 neurons");
    $display("BENCH alternating populations: quiet step %0d cycles, burst step %0d cycles", value[15:0], burst_cycles);
  endtask

  // Valid synapses in a neuron's row, which is the number of events that one word of it delivers
  function automatic int row_events(input int neuron);
    int count;
    count = 0;
    for (int index = 0; index < 8; index++) begin
      bit [31:0] synapse;
      synapse = synapse_image[(neuron >> 8) * 1024 + 4 * (neuron & 8'hFF) + index / 2][32 * (index % 2) +: 32];
      if (synapse[21:16] >= 6'd8 && synapse[21:16] <= 6'd48 && synapse[15:0] != 0)
        count++;
    end
    return count;
  endfunction

  task automatic run_input();
    int source;
    int expected_events;

    // Drop count clears on any write, overflow bit on a one
    spi_write(REG_INPUT_DROP_COUNT, 32'h0);
    spi_write(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW));
    expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'h0, "INPUT_DROP_COUNT after clearing");
    expect_register(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW), 32'h0, "STATUS.input_overflow after clearing");

    // Overflow the FIFO once more, from the zero pointers of an input-port reset. The case's overflow in
    // step 4 starts wherever the earlier words left the pointers, so the depth is checked at two positions.
    source = 16;
    expected_events = 64 * row_events(source);
    if (expected_events == 0)
      fail($sformatf("neuron %0d has no valid synapse, so its words cannot be counted", source));
    spi_write(REG_CONTROL, 32'(1 << CONTROL_INPUT_RESET));
    spi_write(REG_CONTROL, 32'h0);
    clear_counters();
    restart_monitor();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));

    // Send 80 words in step 0, which serves none, so exactly 16 find the FIFO full
    wait_offset(0, 100);
    for (int index = 0; index < 80; index++)
      put_word({10'(source), 8'(index)});
    idle_input();

    // Stop after step 1, which serves the 64 kept words
    wait_step(1);
    spi_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, 4 * step_period / 100 + 50, "stop after the overflow from an input-port reset");
    expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'd16, "INPUT_DROP_COUNT after 80 words into the empty FIFO");
    expect_register(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW), 32'(1 << STATUS_INPUT_OVERFLOW),
                    "STATUS.input_overflow after 80 words into the empty FIFO");
    expect_register(REG_EVENT_COUNT, 32'hFFFF_FFFF, 32'(expected_events),
                    $sformatf("EVENT_COUNT of 64 kept words of neuron %0d", source));
    $display("BENCH %0d ns: 80 words after an input-port reset, 64 kept and 16 dropped", $time);
    input_flush_checks();
  endtask

  // Host access to the SRAMs while the engine runs is refused
  task automatic refused_access_checks();
    bit [31:0] status;
    sram_write(0, BANK_SYNAPSE, 1000, 64'hDEAD_BEEF_0123_4567);
    read_status(status);
    expect_equal("STATUS.sram_access_error after a write while running", status[STATUS_SRAM_ACCESS_ERROR], 1);
    spi_write(REG_STATUS, 32'(1 << STATUS_SRAM_ACCESS_ERROR));
    spi_write(REG_SRAM_READ, 32'h0);
    read_status(status);
    expect_equal("STATUS.sram_access_error after a read while running", status[STATUS_SRAM_ACCESS_ERROR], 1);

    // Ones written to every STATUS bit clear the sticky bits and leave the engine running
    spi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'(1 << STATUS_RUNNING), "STATUS after writing ones to every bit");
  endtask

  task automatic spi_register_checks();
    bit [63:0] word;
    bit [31:0] reply;
    int parameter_indexes[11] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12};

    // Read-only and reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
    expect_register(REG_CONTROL, 32'h1F, 32'h0, "CONTROL after reset");
    expect_register(REG_STEP_PERIOD, 32'hFFFF, RESET_STEP_PERIOD, "STEP_PERIOD after reset");
    expect_register(REG_STEP_COUNT, 32'hFFFF_FFFF, 32'h0, "STEP_COUNT after reset");
    expect_register(REG_OVERRUN_COUNT, 32'hFFFF, 32'h0, "OVERRUN_COUNT after reset");

    // Every writable register, with chip select raised right after the last edge
    spi_write(REG_STEP_PERIOD, 32'h0000_A5C3);
    expect_register(REG_STEP_PERIOD, 32'hFFFF, 32'h0000_A5C3, "STEP_PERIOD write");
    spi_write(REG_STEP_PERIOD, 32'h0000_5A3C);
    expect_register(REG_STEP_PERIOD, 32'hFFFF, 32'h0000_5A3C, "STEP_PERIOD write");
    spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
    expect_register(REG_CONTROL, 32'h1F, 32'(1 << CONTROL_LOAD_ENABLE), "CONTROL write");
    spi_write(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h1F, 32'h0, "CONTROL write");
    spi_write(REG_SRAM_ADDRESS, 32'h0003_2155);
    expect_register(REG_SRAM_ADDRESS, 32'h0003_33FF, 32'h0003_2155, "SRAM_ADDRESS write");
    spi_write(REG_SRAM_DATA_LOW, 32'hC001_D00D);
    expect_register(REG_SRAM_DATA_LOW, 32'hFFFF_FFFF, 32'hC001_D00D, "SRAM_DATA_LOW write");
    for (int population = 0; population < 8; population++) begin
      foreach (parameter_indexes[i]) begin
        int index;
        bit [23:0] pattern;
        index = parameter_indexes[i];
        pattern = 24'h5A5A5A ^ 24'(population * 16 + index) ^ 24'(index << 20);
        spi_write(REG_PARAMETER + 8'(population * 16 + index), {8'hFF, pattern});
        expect_register(REG_PARAMETER + 8'(population * 16 + index), 32'hFFFF_FFFF,
                        index < 10 ? {8'h00, pattern} : 32'h0, $sformatf("PARAM[%0d][%0d]", population, index));
      end
    end

    // Window writes and reads with auto-increment in every bank of one lane
    spi_write(REG_SRAM_ADDRESS, sram_location(3, BANK_STATE, 250));
    for (int k = 0; k < 3; k++) begin
      spi_write(REG_SRAM_DATA_LOW, 32'h1111_0000 + 32'(k));
      spi_write(REG_SRAM_DATA_HIGH, 32'h0000_2222 + 32'(k));
    end
    expect_register(REG_SRAM_ADDRESS, 32'h0003_33FF, sram_location(3, BANK_STATE, 253), "SRAM_ADDRESS after writes");
    sram_write(3, BANK_RING, 1023, 64'h0000_0000_8001_7FFF);
    sram_write(3, BANK_SYNAPSE, 512, 64'hFEDC_BA98_7654_3210);
    spi_write(REG_SRAM_ADDRESS, sram_location(3, BANK_STATE, 250));
    for (int k = 0; k < 3; k++) begin
      bit [31:0] low;
      bit [31:0] high;
      spi_write(REG_SRAM_READ, 32'h0);
      spi_read(REG_SRAM_DATA_LOW, low);
      spi_read(REG_SRAM_DATA_HIGH, high);
      expect_equal($sformatf("state word %0d of lane 3", 250 + k), {high, low},
                   {32'h0000_2222 + 32'(k), 32'h1111_0000 + 32'(k)});
    end
    sram_read(3, BANK_RING, 1023, word);
    expect_equal("ring word 1023 of lane 3", word[31:0], 32'h8001_7FFF);
    sram_read(3, BANK_SYNAPSE, 512, word);
    expect_equal("synapse word 512 of lane 3", word, 64'hFEDC_BA98_7654_3210);

    // Back-to-back frames with one SPI period of chip select high
    for (int k = 0; k < 4; k++)
      spi_write(REG_STEP_PERIOD, 32'd3000 + 32'(k));
    expect_register(REG_STEP_PERIOD, 32'hFFFF, 32'd3003, "STEP_PERIOD after back-to-back writes");

    // Edges after the 48th change nothing, even when they carry a second write, and a frame ended before
    // edge 48 writes nothing. The second write starts at edge 65, where a six-bit edge count would wrap.
    spi_frame_edges(1'b0, REG_STEP_PERIOD, 32'h0000_1357, 112, {16'hFFFF, 1'b0, REG_STEP_PERIOD, 7'b0, 32'h0000_0BAD},
                    reply);
    expect_register(REG_STEP_PERIOD, 32'hFFFF_FFFF, 32'h0000_1357, "STEP_PERIOD after a write frame of 112 edges");
    spi_frame_edges(1'b1, REG_ID, 32'h0, 50, '1, reply);
    expect_equal("ID read in a frame of 50 edges", reply, CHIP_ID);
    spi_frame_edges(1'b0, REG_STEP_PERIOD, 32'h0000_2468, 47, '1, reply);
    expect_register(REG_STEP_PERIOD, 32'hFFFF_FFFF, 32'h0000_1357, "STEP_PERIOD after a write frame of 47 edges");

    reset_chip();
  endtask

  task automatic run_spi();
    bit [63:0] word;

    // The refused write left the synapse word alone, and host access works again
    sram_read(0, BANK_SYNAPSE, 1000, word);
    expect_equal("synapse word 1000 of lane 0 after a refused write", word, synapse_image[1000]);
    sram_write(0, BANK_SYNAPSE, 1000, 64'h0123_4567_89AB_CDEF);
    sram_read(0, BANK_SYNAPSE, 1000, word);
    expect_equal("synapse word 1000 of lane 0 after a stopped write", word, 64'h0123_4567_89AB_CDEF);
    counter_write_checks();
    refused_commit_checks();
  endtask

  // A BIST start while the engine runs is refused
  task automatic refused_bist_check();
    bit [31:0] status;
    spi_write(REG_CONTROL, 32'((1 << CONTROL_RUN) | (1 << CONTROL_BIST_START)));
    read_status(status);
    expect_equal("STATUS.bist_start_error after a start while running", status[STATUS_BIST_START_ERROR], 1);
    expect_equal("STATUS.bist_busy after a refused start", status[STATUS_BIST_BUSY], 0);
    expect_equal("STATUS.running after a refused BIST start", status[STATUS_RUNNING], 1);
    spi_write(REG_STATUS, 32'(1 << STATUS_BIST_START_ERROR));

    // A start alone stops the engine at the boundary, but is refused while it still runs
    spi_write(REG_CONTROL, 32'(1 << CONTROL_BIST_START));
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    read_status(status);
    expect_equal("STATUS.bist_start_error after a start while stopping", status[STATUS_BIST_START_ERROR], 1);
    expect_equal("STATUS.bist_busy after a start while stopping", status[STATUS_BIST_BUSY], 0);
    expect_equal("STATUS.running after run was set again", status[STATUS_RUNNING], 1);
    spi_write(REG_STATUS, 32'(1 << STATUS_BIST_START_ERROR));
  endtask

  task automatic run_bist();
    bit [31:0] status;
    bit [31:0] result;
    bit [63:0] word;
    realtime start;

    // Leave a pattern in every ring bank; the network fills the state and synapse banks
    for (int lane = 0; lane < 4; lane++)
      sram_write(lane, BANK_RING, 700 + lane, 64'h0000_0000_C3C3_3C3C);
    sram_read(2, BANK_SYNAPSE, 4 * 88, word);
    expect_equal("synapse word before BIST", word, synapse_image[2 * 1024 + 4 * 88]);

    // Start, see busy, try an access, wait for done
    spi_write(REG_CONTROL, 32'(1 << CONTROL_BIST_START));
    start = $realtime;
    read_status(status);
    expect_equal("STATUS.bist_busy after the start", status[STATUS_BIST_BUSY], 1);
    expect_register(REG_CONTROL, 32'(1 << CONTROL_BIST_START), 32'h0, "CONTROL.bist_start after the start");
    sram_write(1, BANK_STATE, 3, 64'h1);
    read_status(status);
    expect_equal("STATUS.sram_access_error after a write during BIST", status[STATUS_SRAM_ACCESS_ERROR], 1);
    wait_status(STATUS_BIST_DONE, 1'b1, 600, "BIST completion");
    $display("BENCH %0d ns: BIST done after about %0.0f us", $time, ($realtime - start) / 1000.0);
    read_status(status);
    expect_equal("STATUS.bist_busy after BIST", status[STATUS_BIST_BUSY], 0);
    spi_read(REG_BIST_RESULT, result);
    expect_equal("BIST_RESULT", result[12:0], 13'h1000);
    spi_write(REG_STATUS, 32'(1 << STATUS_SRAM_ACCESS_ERROR));

    // Every macro reads back zero where it held data
    for (int index = 1; index <= int'(state_list[0]); index++) begin
      int neuron;
      neuron = int'(state_list[index][73:64]);
      sram_read(neuron >> 8, BANK_STATE, neuron & 8'hFF, word);
      expect_equal($sformatf("state word of neuron %0d after BIST", neuron), word, 0);
      sram_read(neuron >> 8, BANK_SYNAPSE, 4 * (neuron & 8'hFF), word);
      expect_equal($sformatf("synapse word of neuron %0d after BIST", neuron), word, 0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      sram_read(lane, BANK_RING, 700 + lane, word);
      expect_equal($sformatf("ring word of lane %0d after BIST", lane), word[31:0], 0);
    end
    bist_length_check();
  endtask

  // A run set during BIST starts one cycle later after the BIST than the run write of the network run did,
  // because the start passes the controller's register first
  task automatic bist_length_check();
    longint start_cycle;
    longint cycles;
    bit [31:0] result;
    if (run_start_cycles < 0) begin
      fail("the network run measured no start latency, so the BIST length cannot be formed");
      return;
    end
    restart_monitor();
    spi_write_aligned(REG_CONTROL, 32'(1 << CONTROL_BIST_START), start_cycle);
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    wait_step(0);
    cycles = step_cycle[0] - start_cycle - run_start_cycles - 1;
    figure("bist_cycles", real'(cycles));
    expect_equal("BIST length in clk cycles, from the out_step of a run set during BIST", cycles, BIST_CYCLES);

    // Stop the engine again and see the second BIST pass too
    spi_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, 4 * step_period / 100 + 50, "stop after the timed BIST");
    spi_read(REG_BIST_RESULT, result);
    expect_equal("BIST_RESULT after the timed BIST", result[12:0], 13'h1000);
    $display("BENCH %0d ns: BIST took %0d cycles", $time, cycles);
  endtask

  // Engine reset in mid-step, after the step's updates
  task automatic engine_reset_check();
    bit [63:0] word;
    bit [31:0] status;
    wait_offset(1, step_period - 300);
    spi_write(REG_CONTROL, 32'(1 << CONTROL_ENGINE_RESET));
    wait_cycles(8);
    expect_quiet_output = 1'b1;
    quiet_reason = "the engine is in reset";
    wait_cycles(30);
    expect_quiet_output = 1'b0;
    spi_write(REG_CONTROL, 32'h0);

    // The first access after the reset meets the ring clear or finds the ring empty
    sram_read(1, BANK_RING, 0, word);
    read_status(status);
    if (status[STATUS_SRAM_ACCESS_ERROR] === 1'b1)
      spi_write(REG_STATUS, 32'(1 << STATUS_SRAM_ACCESS_ERROR));
    else
      expect_equal("ring word read right after the engine reset", word[31:0], 0);
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 50, "ring clear after the engine reset");
    for (int lane = 0; lane < 4; lane++) begin
      sram_read(lane, BANK_RING, 64 * lane + 3, word);
      expect_equal($sformatf("ring word of lane %0d after the engine reset", lane), word[31:0], 0);
    end
    expect_register(REG_STEP_PERIOD, 32'hFFFF, 32'(step_period), "STEP_PERIOD after the engine reset");
    expect_register(REG_PARAMETER + 8'd16 + 8'd2, 32'hFF_FFFF, 32'(parameters[18]), "PARAM[1][2] after the engine reset");
    $display("BENCH %0d ns: engine reset in step 1 checked", $time);
  endtask

  task automatic restart_monitor();
    observed.delete();
    observed_offset.delete();
    step_cycle.delete();
    step_time.delete();
    steps_seen = 0;
  endtask

  // Pulse rst_n for its minimum length of four cycles of the slower clock
  task automatic pulse_rst_n();
    realtime slower;
    slower = clk_period_ns > in_clk_period_ns ? clk_period_ns : in_clk_period_ns;
    rst_n = 1'b0;
    sram_next_location = 32'hFFFF_FFFF;
    #(4.0 * slower + 0.1);
    rst_n = 1'b1;
  endtask

  // Wait for an edge of the frame that starts next, never one of the frame before
  task automatic wait_frame_edge(input int edge_number);
    @(negedge spi_cs_n);
    repeat (edge_number) @(posedge spi_sck);
  endtask

  // Random recorded words while the engine runs
  bit keep_streaming;
  bit streaming;
  task automatic stream_words();
    streaming = 1'b1;
    while (keep_streaming) begin
      put_word({10'($urandom_range(0, 1023)), 8'($urandom_range(0, 255))});
      idle_input();
      repeat ($urandom_range(20, 200)) @(negedge in_clk);
    end
    streaming = 1'b0;
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(REG_CONTROL, 32'h1F, 32'h0, {"CONTROL after ", what});
    expect_register(REG_STEP_PERIOD, 32'hFFFF, RESET_STEP_PERIOD, {"STEP_PERIOD after ", what});
    expect_register(REG_STEP_COUNT, 32'hFFFF_FFFF, 32'h0, {"STEP_COUNT after ", what});
    expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'h0, {"INPUT_DROP_COUNT after ", what});
    expect_register(REG_SRAM_ADDRESS, 32'h0003_33FF, 32'h0, {"SRAM_ADDRESS after ", what});
  endtask

  // Events that the model's crossings of the first steps deliver
  function automatic int expected_events(input int steps);
    int count;
    count = 0;
    for (int index = 1; index <= int'(spike_list[0]); index++)
      if (spike_list[index] >> 32 < steps)
        count += row_events(int'(spike_list[index][17:8]));
    return count;
  endfunction

  // Engine reset while step 1's events cross the crossbar, then the first two steps again from the loaded state
  task automatic engine_reset_in_delivery();
    bit [31:0] value;
    bit [63:0] word;
    longint step_words[$];
    longint target;
    int events_before;
    int events_through;

    // Aim at a crossing in the middle of step 1, whose row is in the crossbar a few cycles after its word leaves
    foreach (observed[i])
      if (observed[i] >> 32 == 1)
        step_words.push_back(observed_offset[i]);
    if (step_words.size() < 4) begin
      fail($sformatf("step 1 of the network run sent %0d words, too few to place a reset among its events",
                     step_words.size()));
      return;
    end
    target = step_words[step_words.size() / 2] + 4;
    events_before = expected_events(1);
    events_through = expected_events(2);

    // Empty the ring and load the case's state words again
    spi_write(REG_CONTROL, 32'(1 << CONTROL_ENGINE_RESET));
    spi_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 50, "ring clear before the delivery reset");
    spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
    for (int lane = 0; lane < 4; lane++)
      load_bank(lane, BANK_STATE);
    spi_write(REG_CONTROL, 32'h0);

    // Start the reset frame 196 cycles ahead: 190 for the frame and 6 for the write to reach the engine
    restart_monitor();
    clear_counters();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    wait_step(0);
    while (cycle < step_cycle[0] + step_period + target - 196)
      @(posedge clk);
    spi_write(REG_CONTROL, 32'((1 << CONTROL_RUN) | (1 << CONTROL_ENGINE_RESET)));
    wait_cycles(4);
    expect_quiet_output = 1'b1;
    quiet_reason = "the engine is in reset during delivery";
    spi_read(REG_EVENT_COUNT, value);
    $display("BENCH %0d ns: engine reset aimed %0d cycles into step 1, after %0d events, %0d before step 1 and %0d through it",
             $time, target, value, events_before, events_through);
    if (steps_seen != 2)
      fail($sformatf("%0d steps seen before the delivery reset, expected 2", steps_seen));
    if (value <= events_before || value >= events_through)
      fail($sformatf("engine reset after %0d events, not while step 1 delivered its events %0d to %0d", value,
                     events_before + 1, events_through));
    expect_register(REG_STATUS, 32'(1 << STATUS_RUNNING), 32'h0, "STATUS.running during the engine reset");
    expect_quiet_output = 1'b0;

    // Release with run clear, see the ring empty, and reload the state words that the cut step left half updated
    spi_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 50, "ring clear after the delivery reset");
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 64; address += 21) begin
        sram_read(lane, BANK_RING, address, word);
        expect_equal($sformatf("ring word %0d of lane %0d after the delivery reset", address, lane), word[31:0], 0);
      end
    end
    spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
    for (int lane = 0; lane < 4; lane++)
      load_bank(lane, BANK_STATE);
    spi_write(REG_CONTROL, 32'h0);

    // Steps 0 and 1 again must give the model's words, events and step lengths
    restart_monitor();
    clear_counters();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    wait_step(1);
    spi_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, 4 * step_period / 100 + 50, "stop after the steps that follow the delivery reset");
    expect_equal("length of step 0 after the delivery reset", step_cycle[1] - step_cycle[0], step_period);
    expect_register(REG_LAST_STEP_CYCLES, 32'hFFFF, 32'(step_period), "LAST_STEP_CYCLES of step 1 after the delivery reset");
    expect_register(REG_OVERRUN_COUNT, 32'hFFFF, 32'h0, "OVERRUN_COUNT after the delivery reset");
    expect_register(REG_EVENT_COUNT, 32'hFFFF_FFFF, 32'(events_through), "EVENT_COUNT of steps 0 and 1 after the delivery reset");
    check_spikes(2);
    $display("BENCH %0d ns: engine reset during delivery checked", $time);
  endtask

  // A frame cut by spi_cs_n and an engine reset while the engine runs, with nothing taken by a port in reset
  task automatic engine_reset_port_checks();
    bit [31:0] reply;
    bit [31:0] events;
    bit [31:0] status;
    bit [63:0] word;
    sram_read(0, BANK_SYNAPSE, 950, word);
    expect_equal("synapse word 950 of lane 0 before the engine reset", word, 0);
    restart_monitor();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    wait_step(0);

    // Cut a write frame after 47 edges in mid-traffic, then write in the next frame one period later
    keep_streaming = 1'b1;
    streaming = 1'b1;
    fork
      stream_words();
    join_none
    spi_frame_edges(1'b0, REG_STEP_PERIOD, 32'd1357, 47, '1, reply);
    expect_register(REG_STEP_PERIOD, 32'hFFFF, 32'(step_period), "STEP_PERIOD after a frame cut by spi_cs_n while running");
    keep_streaming = 1'b0;
    wait (!streaming);

    // Hold the engine in reset with run set, and offer it words, an SRAM write and no output
    spi_write(REG_CONTROL, 32'((1 << CONTROL_RUN) | (1 << CONTROL_ENGINE_RESET)));
    wait_cycles(8);
    expect_quiet_output = 1'b1;
    quiet_reason = "the engine is held in reset with run set";
    spi_read(REG_EVENT_COUNT, events);
    for (int index = 0; index < 16; index++)
      put_word({10'(index), 8'(16 * index)});
    idle_input();
    sram_write(0, BANK_SYNAPSE, 950, 64'hDEAD_BEEF_0BAD_F00D);
    read_status(status);
    expect_equal("STATUS.sram_access_error after a write during the engine reset", status[STATUS_SRAM_ACCESS_ERROR], 1);
    expect_equal("STATUS.running during the engine reset", status[STATUS_RUNNING], 0);
    spi_write(REG_STATUS, 32'(1 << STATUS_SRAM_ACCESS_ERROR));
    expect_register(REG_EVENT_COUNT, 32'hFFFF_FFFF, events, "EVENT_COUNT after words sent during the engine reset");
    expect_quiet_output = 1'b0;

    // Release with run clear, so the words were never served and the engine stays stopped
    spi_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 50, "ring clear after the held engine reset");
    expect_register(REG_EVENT_COUNT, 32'hFFFF_FFFF, events, "EVENT_COUNT after the held engine reset");
    expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'h0, "INPUT_DROP_COUNT after words sent during the engine reset");
    sram_read(0, BANK_SYNAPSE, 950, word);
    expect_equal("synapse word 950 of lane 0 after a write refused during the engine reset", word, 0);
    $display("BENCH %0d ns: cut frame and held engine reset checked", $time);
  endtask

  // rst_n and the input-port reset held over transfers that their ports must refuse
  task automatic ports_in_reset_checks();
    bit [31:0] reply;
    bit [63:0] word;

    // Hold rst_n over a write frame, a read frame and 80 input words
    reply = '1;
    rst_n = 1'b0;
    sram_next_location = 32'hFFFF_FFFF;
    fork
      begin
        spi_write(REG_STEP_PERIOD, 32'd4321);
        spi_read(REG_ID, reply);
      end
      begin
        for (int index = 0; index < 80; index++)
          put_word({2'(index % 4), 16'h4000 + 16'(index)});
        idle_input();
      end
    join
    #(100.0);
    rst_n = 1'b1;
    expect_equal("ID read in a frame during rst_n", reply, 0);
    expect_reset_values("a write frame and input words during rst_n");
    expect_register(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW), 32'h0, "STATUS.input_overflow after input words during rst_n");
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 100, "memory clear after the held rst_n");

    // Hold the input-port reset with load_enable set over one whole load word and 68 more parts
    spi_write(REG_SRAM_ADDRESS, sram_location(1, BANK_SYNAPSE, 900));
    spi_write(REG_CONTROL, 32'((1 << CONTROL_LOAD_ENABLE) | (1 << CONTROL_INPUT_RESET)));
    wait_cycles(10);
    for (int index = 0; index < 72; index++)
      put_word({2'(index % 4), 16'h6000 + 16'(index)});
    idle_input();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
    wait_cycles(20);
    expect_register(REG_SRAM_ADDRESS, 32'h0003_33FF, sram_location(1, BANK_SYNAPSE, 900),
                    "SRAM_ADDRESS after load parts during the input-port reset");
    expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'h0, "INPUT_DROP_COUNT after 72 parts during the input-port reset");
    expect_register(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW) | 32'(1 << STATUS_SRAM_ACCESS_ERROR), 32'h0,
                    "STATUS after load parts during the input-port reset");
    spi_write(REG_CONTROL, 32'h0);
    sram_read(1, BANK_SYNAPSE, 900, word);
    expect_equal("synapse word 900 of lane 1 after load parts during the input-port reset", word, 0);
    $display("BENCH %0d ns: held rst_n and input-port reset checked", $time);
  endtask

  task automatic run_resets();
    bit [63:0] word;
    bit [63:0] loaded_words[$];
    bit [31:0] value;
    bit [31:0] address_before;
    bit [31:0] address_after;
    int offset;

    engine_reset_in_delivery();
    engine_reset_port_checks();

    // Engine and input-port resets together from a random point in traffic, on the loaded network
    restart_monitor();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    keep_streaming = 1'b1;
    streaming = 1'b1;
    fork
      stream_words();
    join_none
    wait_step(1);
    wait_offset(1, $urandom_range(10, step_period - 400));
    spi_write(REG_CONTROL, 32'((1 << CONTROL_ENGINE_RESET) | (1 << CONTROL_INPUT_RESET)));
    wait_cycles(8);
    expect_quiet_output = 1'b1;
    quiet_reason = "engine and input port are in reset";
    wait_cycles(30);
    expect_quiet_output = 1'b0;
    spi_write(REG_CONTROL, 32'h0);
    keep_streaming = 1'b0;
    wait (!streaming);
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 50, "ring clear after both resets");
    for (int index = 1; index <= int'(ring_list[0]); index++) begin
      int lane;
      int address;
      lane = int'(ring_list[index][49:48]);
      address = int'(ring_list[index][41:32]);
      sram_read(lane, BANK_RING, address, word);
      expect_equal($sformatf("ring word %0d of lane %0d after both resets", address, lane), word[31:0], 0);
    end

    // The engine runs again afterwards
    restart_monitor();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    wait_step(0);
    $display("BENCH %0d ns: engine and input-port resets together checked", $time);

    // rst_n in mid-traffic, in the middle of an SPI write frame
    offset = $urandom_range(100, step_period - 300);
    wait_offset(0, offset);
    keep_streaming = 1'b1;
    streaming = 1'b1;
    fork
      stream_words();
    join_none
    fork
      spi_write(REG_STEP_PERIOD, 32'd1234);
      begin
        wait_frame_edge(30);
        pulse_rst_n();
        restart_monitor();
      end
    join
    keep_streaming = 1'b0;
    wait (!streaming);
    $display("BENCH %0d ns: rst_n pulsed %0d cycles into a step and 30 edges into a frame", $time, offset);
    expect_reset_values("rst_n in mid-traffic");

    // A word and a frame in the first cycle after rst_n ends
    pulse_rst_n();
    fork
      put_word({10'd300, 8'd9});
      expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID read in the first cycle after rst_n");
    join
    idle_input();
    expect_reset_values("a second rst_n");
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 100, "memory clear after rst_n");
    sram_read(0, BANK_STATE, 16, word);
    expect_equal("state word after rst_n", word, 0);

    // rst_n in each cycle of an SPI write crossing into clk
    for (int k = 0; k < 6; k++) begin
      fork
        spi_write(REG_STEP_PERIOD, 32'd2000 + 32'(k));
        begin
          wait_frame_edge(48);
          repeat (k) @(posedge clk);
          pulse_rst_n();
        end
      join
      expect_register(REG_STEP_PERIOD, 32'hFFFF, RESET_STEP_PERIOD, $sformatf("STEP_PERIOD, rst_n %0d cycles after a write", k));
      spi_write(REG_STEP_PERIOD, 32'd2500 + 32'(k));
      expect_register(REG_STEP_PERIOD, 32'hFFFF, 32'd2500 + 32'(k), $sformatf("STEP_PERIOD write after rst_n at cycle %0d", k));
    end
    $display("BENCH %0d ns: rst_n across SPI transfers checked", $time);

    // rst_n in each cycle of an SPI read, from the request crossing into clk to the word held for edge 16
    spi_write(REG_STEP_PERIOD, 32'd2700);
    for (int k = 0; k < 8; k++) begin
      fork
        spi_read(REG_STEP_PERIOD, value);
        begin
          wait_frame_edge(9);
          repeat (k) @(posedge clk);
          pulse_rst_n();
        end
      join
      expect_register(REG_STEP_PERIOD, 32'hFFFF, RESET_STEP_PERIOD, $sformatf("STEP_PERIOD, rst_n %0d cycles into a read", k));
      expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, $sformatf("ID read after rst_n %0d cycles into a read", k));
      spi_write(REG_STEP_PERIOD, 32'd2700);
    end
    $display("BENCH %0d ns: rst_n across SPI reads checked", $time);

    // rst_n in each cycle of a bulk-load word crossing into clk, loading at the reset address 0
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 100, "memory clear after rst_n");
    for (int k = 0; k < 6; k++) begin
      spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
      for (int part = 0; part < 4; part++)
        put_word({2'(part), 16'hA000 + 16'(part)});
      idle_input();
      repeat (k) @(posedge clk);
      pulse_rst_n();
      wait_status(STATUS_CLEAR_BUSY, 1'b0, 100, "memory clear after rst_n");
      spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
      for (int part = 0; part < 4; part++)
        put_word({2'(part), 16'h5000 + 16'(part * 16 + k)});
      idle_input();
      wait_cycles(20);

      // An address of 1 shows that the word cut by rst_n left no advance behind
      expect_register(REG_SRAM_ADDRESS, 32'h0003_33FF, 32'h1, $sformatf("SRAM_ADDRESS after one word, rst_n at cycle %0d", k));
      spi_write(REG_CONTROL, 32'h0);
      sram_read(0, BANK_STATE, 0, word);
      expect_equal($sformatf("bulk-loaded word after rst_n at cycle %0d", k), word,
                   {16'h5030 + 16'(k), 16'h5020 + 16'(k), 16'h5010 + 16'(k), 16'h5000 + 16'(k)});
    end
    $display("BENCH %0d ns: rst_n across input transfers checked", $time);

    // Input-port reset alone in each cycle around a bulk-load word, read back after the last one
    spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
    spi_write(REG_SRAM_ADDRESS, sram_location(2, BANK_SYNAPSE, 10));
    address_after = 32'd10;
    loaded_words.delete();
    for (int k = 0; k < 8; k++) begin
      address_before = address_after;
      fork
        spi_write(REG_CONTROL, 32'((1 << CONTROL_LOAD_ENABLE) | (1 << CONTROL_INPUT_RESET)));
        begin
          wait_frame_edge(48);
          repeat (k) @(posedge in_clk);
          for (int part = 0; part < 4; part++)
            put_word({2'(part), 16'h7000 + 16'(part * 16 + k)});
          idle_input();
        end
      join

      // Send the next word as soon as the input port must accept it again, 5 clk and 3 in_clk cycles on
      fork
        spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
        begin
          wait_frame_edge(48);
          repeat (5) @(posedge clk);
          repeat (3) @(posedge in_clk);
          for (int part = 0; part < 4; part++)
            put_word({2'(part), 16'h3000 + 16'(part * 16 + k)});
          idle_input();
        end
      join
      wait_cycles(20);
      spi_read(REG_SRAM_ADDRESS, address_after);
      address_after = address_after & 32'h3FF;

      // Accept the word sent into the reset whole or not at all; the word after it always
      if (address_after == address_before + 2)
        loaded_words.push_back({16'h7030 + 16'(k), 16'h7020 + 16'(k), 16'h7010 + 16'(k), 16'h7000 + 16'(k)});
      else if (address_after != address_before + 1)
        fail($sformatf("SRAM_ADDRESS moved from %0d to %0d over an input-port reset at cycle %0d",
                       address_before, address_after, k));
      loaded_words.push_back({16'h3030 + 16'(k), 16'h3020 + 16'(k), 16'h3010 + 16'(k), 16'h3000 + 16'(k)});
    end
    spi_write(REG_CONTROL, 32'h0);
    foreach (loaded_words[i]) begin
      sram_read(2, BANK_SYNAPSE, 10 + i, word);
      expect_equal($sformatf("synapse word %0d loaded around input-port resets", 10 + i), word, loaded_words[i]);
    end
    expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'h0, "INPUT_DROP_COUNT after input-port resets");
    $display("BENCH %0d ns: input-port reset across input transfers checked", $time);

    ports_in_reset_checks();

    // rst_n over both reset bits clears them
    spi_write(REG_CONTROL, 32'((1 << CONTROL_ENGINE_RESET) | (1 << CONTROL_INPUT_RESET)));
    pulse_rst_n();
    restart_monitor();
    expect_reset_values("rst_n over both reset bits");
  endtask

  // Writes of the read-only performance counters change nothing; only a write of EVENT_COUNT clears all five
  task automatic counter_write_checks();
    bit [7:0] counters[5] = '{REG_EVENT_COUNT, REG_DELIVERY_BUSY_CYCLES, REG_UPDATE_COUNT, REG_INTEGRATE_CYCLES,
                              REG_CROSSING_LATENCY};
    bit [31:0] kept[5];

    // Run one step of 10,000 cycles from cleared counters, then stop
    spi_write(REG_STEP_PERIOD, 32'd10000);
    clear_counters();
    restart_monitor();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    wait_step(0);
    spi_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, 150, "stop after one step of 10,000 cycles");
    if (steps_seen != 1)
      fail($sformatf("%0d steps seen after a stop written in step 0, expected 1", steps_seen));
    expect_register(REG_UPDATE_COUNT, 32'hFFFF_FFFF, 32'd1024, "UPDATE_COUNT after one step");

    // Note the five counters
    foreach (counters[i])
      spi_read(counters[i], kept[i]);
    $display("BENCH %0d ns: counters 0x0D to 0x11 after one step: %0d, %0d, %0d, %0d, %0d", $time, kept[0], kept[1],
             kept[2], kept[3], kept[4]);

    // Write zero to each read-only counter in turn
    for (int target = 1; target < 5; target++) begin
      spi_write(counters[target], 32'h0);
      foreach (counters[i])
        expect_register(counters[i], 32'hFFFF_FFFF, kept[i],
                        $sformatf("counter 0x%02h after a write of read-only 0x%02h", counters[i], counters[target]));
    end
    $display("BENCH %0d ns: five counters read after writes of 0x0E to 0x11", $time);

    // Clear all five through EVENT_COUNT
    spi_write(REG_EVENT_COUNT, 32'h0);
    foreach (counters[i])
      expect_register(counters[i], 32'hFFFF_FFFF, 32'h0, $sformatf("counter 0x%02h after a write of EVENT_COUNT", counters[i]));
    $display("BENCH %0d ns: five counters read after a write of EVENT_COUNT", $time);
    spi_write(REG_STEP_PERIOD, 32'(step_period));
  endtask

  // Refused commits aim at a row of lane 0's synapse bank, which the engine only reads, so the words can be
  // compared after the engine has run
  localparam int COMMIT_WORD = 1020;
  localparam bit [31:0] ACCEPTED_HIGH = 32'h0000_1111;

  bit [63:0] commit_registers;

  // Commit a word with the engine stopped, which leaves SRAM_ADDRESS on the word after it
  task automatic accepted_commit(input bit [31:0] low);
    spi_write(REG_SRAM_ADDRESS, sram_location(0, BANK_SYNAPSE, COMMIT_WORD));
    spi_write(REG_SRAM_DATA_LOW, low);
    spi_write(REG_SRAM_DATA_HIGH, ACCEPTED_HIGH);
    commit_registers = {ACCEPTED_HIGH, low};
    expect_register(REG_STATUS, 32'(1 << STATUS_SRAM_ACCESS_ERROR), 32'h0,
                    "STATUS.sram_access_error after a commit with the engine stopped");
    expect_register(REG_SRAM_DATA_HIGH, 32'hFFFF_FFFF, ACCEPTED_HIGH, "SRAM_DATA_HIGH after an accepted commit");
  endtask

  // Commit in a refusal state that the caller holds; a STATUS bit read after the commit shows the state still held
  task automatic refused_commit(input string state, input bit [31:0] high, input int held_bit);
    bit [31:0] status;
    spi_write(REG_SRAM_DATA_HIGH, high);
    read_status(status);
    expect_equal({"STATUS.sram_access_error after a commit during ", state}, status[STATUS_SRAM_ACCESS_ERROR], 1);
    if (held_bit >= 0 && status[held_bit] !== 1'b1)
      fail($sformatf("STATUS bit %0d fell before it was read after the commit, so the commit may have missed the %s",
                     held_bit, state));
    expect_register(REG_SRAM_DATA_HIGH, 32'hFFFF_FFFF, commit_registers[63:32],
                    {"SRAM_DATA_HIGH after a refused commit during ", state});
    expect_register(REG_SRAM_DATA_LOW, 32'hFFFF_FFFF, commit_registers[31:0],
                    {"SRAM_DATA_LOW after a refused commit during ", state});
    expect_register(REG_SRAM_ADDRESS, 32'h0003_33FF, sram_location(0, BANK_SYNAPSE, COMMIT_WORD + 1),
                    {"SRAM_ADDRESS after a refused commit during ", state});
    spi_write(REG_STATUS, 32'(1 << STATUS_SRAM_ACCESS_ERROR));
    $display("BENCH %0d ns: commit of SRAM_DATA_HIGH 0x%08h during %s checked", $time, high, state);
  endtask

  // Read back the committed word and the word that the refused commits aimed at
  task automatic commit_words_check(input string states, input bit [63:0] committed, input bit [63:0] aimed_at);
    bit [63:0] word;
    sram_read(0, BANK_SYNAPSE, COMMIT_WORD, word);
    expect_equal({"committed synapse word after refused commits during ", states}, word, committed);
    sram_read(0, BANK_SYNAPSE, COMMIT_WORD + 1, word);
    expect_equal({"synapse word after refused commits during ", states}, word, aimed_at);
  endtask

  // A refused commit of SRAM_DATA_HIGH changes neither the SRAM nor SRAM_ADDRESS nor the data registers
  task automatic refused_commit_checks();
    bit [63:0] untouched;
    bit [31:0] result;
    untouched = synapse_image[COMMIT_WORD + 1];

    // Running, after the first out_step, then stopping
    accepted_commit(32'h5A00_0001);
    restart_monitor();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    wait_step(0);
    refused_commit("running", 32'h0000_A001, STATUS_RUNNING);
    wait_step(1);
    spi_write(REG_CONTROL, 32'h0);
    refused_commit("stopping", 32'h0000_A002, STATUS_RUNNING);
    wait_status(STATUS_RUNNING, 1'b0, 4 * step_period / 100 + 50, "stop after the refused commits");
    commit_words_check("running and stopping", commit_registers, untouched);

    // Engine reset, then the ring clear that its release starts
    accepted_commit(32'h5A00_0002);
    spi_write(REG_CONTROL, 32'(1 << CONTROL_ENGINE_RESET));
    refused_commit("engine reset", 32'h0000_A003, -1);
    spi_write(REG_CONTROL, 32'h0);
    refused_commit("ring clear", 32'h0000_A004, STATUS_CLEAR_BUSY);
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 50, "ring clear after the refused commits");
    commit_words_check("engine reset and ring clear", commit_registers, untouched);

    // load_enable set
    accepted_commit(32'h5A00_0003);
    spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
    refused_commit("load_enable", 32'h0000_A005, -1);
    spi_write(REG_CONTROL, 32'h0);
    commit_words_check("load_enable", commit_registers, untouched);

    // BIST last, since it clears every macro and must still pass
    accepted_commit(32'h5A00_0004);
    spi_write(REG_CONTROL, 32'(1 << CONTROL_BIST_START));
    refused_commit("BIST", 32'h0000_A006, STATUS_BIST_BUSY);
    wait_status(STATUS_BIST_DONE, 1'b1, 600, "BIST after the refused commit");
    spi_read(REG_BIST_RESULT, result);
    expect_equal("BIST_RESULT after a refused commit during BIST", result[12:0], 13'h1000);
    commit_words_check("BIST", 64'h0, 64'h0);
  endtask

  // Entries that the input FIFO's read pointer has passed. A bench that probes the design keeps the count;
  // this one reaches no further than the ports and leaves it at -1.
  int read_pointer_moves = -1;

  // Words waiting in the input FIFO at a stop boundary or an engine reset are flushed, and words after the flush
  // are discarded without being counted
  task automatic input_flush_case(input string cause, input bit [31:0] stop_control);
    bit [31:0] address_before;
    bit [31:0] status;
    int moves_before;

    // Start from a cleared drop count and overflow bit
    spi_write(REG_INPUT_DROP_COUNT, 32'h0);
    spi_write(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW));
    spi_read(REG_SRAM_ADDRESS, address_before);

    // Send 40 words in step 0, which serves none of them, while the stop is written
    restart_monitor();
    spi_write(REG_CONTROL, 32'(1 << CONTROL_RUN));
    wait_offset(0, 50);
    moves_before = read_pointer_moves;
    fork
      spi_write(REG_CONTROL, stop_control);
      begin
        for (int index = 0; index < 40; index++)
          put_word({2'(index % 4), 16'hF000 + 16'(index)});
        idle_input();
      end
    join

    // Reach the stop boundary, or release the engine reset and wait for the ring clear
    if (stop_control == 0) begin
      wait_status(STATUS_RUNNING, 1'b0, 4 * step_period / 100 + 50, {"stop with words waiting, at the ", cause});
      if (steps_seen != 1)
        fail($sformatf("%0d steps seen after a stop written in step 0, expected 1", steps_seen));
    end else begin
      read_status(status);
      expect_equal("STATUS.running during the engine reset", status[STATUS_RUNNING], 0);
      spi_write(REG_CONTROL, 32'h0);
      wait_status(STATUS_CLEAR_BUSY, 1'b0, 50, "ring clear after the engine reset with words waiting");
    end
    if (read_pointer_moves < 0)
      $display("BENCH %0d ns: flush at the %s seen at the ports only; the Gray read pointer is not probed in this bench",
               $time, cause);
    else
      expect_equal({"input FIFO entries passed by the flush at the ", cause}, read_pointer_moves - moves_before, 40);

    // Send more words than the FIFO holds, to be discarded without a drop
    for (int index = 0; index < 72; index++)
      put_word({10'(index), 8'(index)});
    idle_input();
    wait_cycles(20);
    expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'h0, {"INPUT_DROP_COUNT after words sent past the ", cause});
    expect_register(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW), 32'h0,
                    {"STATUS.input_overflow after words sent past the ", cause});

    // Set load_enable and see no word left to load
    spi_write(REG_CONTROL, 32'(1 << CONTROL_LOAD_ENABLE));
    wait_cycles(20);
    expect_register(REG_SRAM_ADDRESS, 32'hFFFF_FFFF, address_before, {"SRAM_ADDRESS after load_enable, past the ", cause});
    expect_register(REG_STATUS, 32'(1 << STATUS_SRAM_ACCESS_ERROR), 32'h0,
                    {"STATUS.sram_access_error after load_enable, past the ", cause});
    spi_write(REG_CONTROL, 32'h0);
    $display("BENCH %0d ns: flush of 40 waiting words at the %s and 72 words after it checked", $time, cause);
  endtask

  // A word in every in_clk cycle, with in_clk 0.1% faster than clk, while the engine is stopped and load_enable is
  // clear: every word is discarded and none is counted as dropped. The stream outruns one word a clk cycle by one
  // word in a thousand, so a discard that kept pace with clk alone would fill the 64 entries in about 64,000 cycles.
  localparam int STOPPED_STREAM_WORDS = 80000;
  int stopped_stream_sent;

  task automatic stopped_stream_check();
    real period_before;

    spi_write(REG_INPUT_DROP_COUNT, 32'h0);
    spi_write(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW));
    expect_register(REG_CONTROL, 32'(1 << CONTROL_RUN) | 32'(1 << CONTROL_LOAD_ENABLE), 32'h0,
                    "CONTROL before the stream into the stopped engine");
    expect_register(REG_STATUS, 32'(1 << STATUS_RUNNING) | 32'(1 << STATUS_CLEAR_BUSY), 32'h0,
                    "STATUS before the stream into the stopped engine");
    period_before = in_clk_period_ns;
    in_clk_period_ns = 9.990;
    stopped_stream_sent = 0;
    fork
      begin
        for (int index = 0; index < STOPPED_STREAM_WORDS; index++) begin
          put_word(18'(index * 7));
          stopped_stream_sent = index + 1;
        end
        idle_input();
      end
      begin
        for (int block = 1; block <= STOPPED_STREAM_WORDS / 10000; block++) begin
          wait (stopped_stream_sent >= block * 10000);
          expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'h0,
                          $sformatf("INPUT_DROP_COUNT after %0d words into the stopped engine", block * 10000));
          expect_register(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW), 32'h0,
                          $sformatf("STATUS.input_overflow after %0d words into the stopped engine", block * 10000));
        end
      end
    join
    wait_cycles(20);
    expect_register(REG_INPUT_DROP_COUNT, 32'hFFFF, 32'h0, "INPUT_DROP_COUNT after the stream into the stopped engine");
    expect_register(REG_STATUS, 32'(1 << STATUS_INPUT_OVERFLOW), 32'h0,
                    "STATUS.input_overflow after the stream into the stopped engine");
    in_clk_period_ns = period_before;
    $display("BENCH %0d ns: %0d words at in_clk %0.3f ns into the stopped engine discarded, none counted",
             $time, STOPPED_STREAM_WORDS, 9.990);
  endtask

  task automatic input_flush_checks();
    input_flush_case("stop boundary", 32'h0);
    input_flush_case("engine reset", 32'(1 << CONTROL_ENGINE_RESET));
    stopped_stream_check();
  endtask
