// Register map and chip constants of the bench

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_STEP_PERIOD = 8'h03;
  localparam bit [7:0] REG_STEP_COUNT = 8'h04;
  localparam bit [7:0] REG_OVERRUN_COUNT = 8'h05;
  localparam bit [7:0] REG_INPUT_DROP_COUNT = 8'h06;
  localparam bit [7:0] REG_BIST_RESULT = 8'h07;
  localparam bit [7:0] REG_SRAM_ADDRESS = 8'h08;
  localparam bit [7:0] REG_SRAM_DATA_LOW = 8'h09;
  localparam bit [7:0] REG_SRAM_DATA_HIGH = 8'h0A;
  localparam bit [7:0] REG_SRAM_READ = 8'h0B;
  localparam bit [7:0] REG_LAST_STEP_CYCLES = 8'h0C;
  localparam bit [7:0] REG_EVENT_COUNT = 8'h0D;
  localparam bit [7:0] REG_DELIVERY_BUSY_CYCLES = 8'h0E;
  localparam bit [7:0] REG_UPDATE_COUNT = 8'h0F;
  localparam bit [7:0] REG_INTEGRATE_CYCLES = 8'h10;
  localparam bit [7:0] REG_CROSSING_LATENCY = 8'h11;
  localparam bit [7:0] REG_CONFIG = 8'h12;
  localparam bit [7:0] REG_PARAMETER = 8'h80;

  localparam bit [31:0] CHIP_ID = 32'h4E53_4301;
  localparam bit [31:0] RESET_STEP_PERIOD = 32'd10000;
  localparam longint BIST_CYCLES = 20493;

  // Step lengths at M = 1 with populations alternating from neuron to neuron, without and with every neuron crossing
  localparam longint ALTERNATING_STEP_CYCLES = 7945;
  localparam longint ALTERNATING_BURST_CYCLES = 15628;

  // Control and status bits
  localparam int CONTROL_RUN = 0;
  localparam int CONTROL_ENGINE_RESET = 1;
  localparam int CONTROL_INPUT_RESET = 2;
  localparam int CONTROL_LOAD_ENABLE = 3;
  localparam int CONTROL_BIST_START = 4;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_CLEAR_BUSY = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_SRAM_ACCESS_ERROR = 8;
  localparam int STATUS_BIST_START_ERROR = 9;
  localparam int STATUS_INPUT_OVERFLOW = 10;
  localparam int STATUS_RING_SATURATED = 11;
  localparam int STATUS_OUTPUT_OVERFLOW = 12;

  // Banks
  localparam int BANK_STATE = 0;
  localparam int BANK_RING = 1;
  localparam int BANK_SYNAPSE = 2;
