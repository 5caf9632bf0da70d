// Input asynchronous FIFO
module nsc_async_fifo #(
  parameter int WIDTH = 18,
  parameter int ADDRESS_WIDTH = 6
) (
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_enable,
  input  logic                     write_discard,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     full,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     read_enable,
  input  logic                     flush,
  output logic [WIDTH-1:0]         read_data,
  output logic                     empty,
  output logic [ADDRESS_WIDTH:0]   fill_level
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] write_gray_q;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] read_pointer_synced;
  logic [POINTER_WIDTH-1:0] write_fill;
  logic                     write_skip;
  logic                     write_accept;
  logic [DEPTH-1:0]         entry_enable;
  logic [DEPTH-1:0]         entry_clock;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH-1:0] read_gray_q;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] write_pointer_synced;
  logic [POINTER_WIDTH-1:0] write_pointer_seen_q;

  // Detect full on the write side
  // The FIFO is full when the write Gray pointer equals the read Gray pointer with its two
  // top bits inverted.
  assign full = write_gray_q == {~read_gray_synced[POINTER_WIDTH-1 -: 2], read_gray_synced[POINTER_WIDTH-3:0]};
  // Skip words that are to be discarded once enough wait
  // While write_discard is set, the read side discards every word, stepping one entry a clk
  // cycle. A write clock faster than clk would outrun that, so a word is then not written
  // while 16 or more entries lie ahead of the read pointer that the write side has seen. The
  // write side keeps writing below that, so that words that arrive just before the read side
  // ends its discard are kept, as they would be without a discard.
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_read_gray_to_binary
    assign read_pointer_synced[bit_index] = ^read_gray_synced[POINTER_WIDTH-1:bit_index];
  end

  assign write_fill = write_pointer_q - read_pointer_synced;
  assign write_skip = write_discard && write_fill[POINTER_WIDTH-1:4] != '0;
  assign write_accept = write_enable && !full && !write_skip;
  assign write_pointer_next = write_pointer_q + 1'b1;

  // Advance the write pointer
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (write_accept) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Write one entry under its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_enable[entry] = write_accept && write_pointer_q[ADDRESS_WIDTH-1:0] == entry;

    nsc_clock_gate u_entry_gate (
      .clk_in      (write_clk),
      .enable      (entry_enable[entry]),
      .scan_enable (scan_en),
      .clk_out     (entry_clock[entry])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clock[entry]) begin
      entry_q <= write_data;
    end

    assign storage[entry] = entry_q;
  end

  // Bring the read pointer to the write side
  nsc_sync #(.WIDTH(POINTER_WIDTH)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_synced)
  );

  // Bring the write pointer to the read side
  nsc_sync #(.WIDTH(POINTER_WIDTH)) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray_q),
    .q     (write_gray_synced)
  );

  // Convert the synchronized Gray pointer to binary
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_gray_to_binary
    assign write_pointer_synced[bit_index] = ^write_gray_synced[POINTER_WIDTH-1:bit_index];
  end

  // Register the converted pointer
  // Every read-side decision uses this register, so the fill level, empty flag and flush
  // always agree on the same write pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_seen_q <= '0;
    end else begin
      write_pointer_seen_q <= write_pointer_synced;
    end
  end

  // Discard on a flush one entry a cycle
  // A flush marks every word seen so far for discard, and the read pointer then steps over
  // them one entry a cycle, so the Gray pointer that the write side samples changes by one
  // bit between clk edges, as on a read. Words marked for discard are neither shown nor
  // counted: the reader sees the FIFO empty until they are gone. Once they are gone the
  // mark follows the read pointer.
  logic [POINTER_WIDTH-1:0] discard_end_q;
  logic [POINTER_WIDTH-1:0] discard_end;
  logic                     discarding;
  logic [POINTER_WIDTH-1:0] first_kept;

  assign discard_end = flush ? write_pointer_seen_q : discard_end_q;
  assign discarding = read_pointer_q != discard_end;
  assign first_kept = discarding ? discard_end : read_pointer_q;

  assign empty = discarding || write_pointer_seen_q == read_pointer_q;
  assign fill_level = write_pointer_seen_q - first_kept;
  assign read_data = storage[read_pointer_q[ADDRESS_WIDTH-1:0]];

  // Step over a discarded word, or advance on a read
  always_comb begin
    if (discarding || (read_enable && !empty)) begin
      read_pointer_next = read_pointer_q + 1'b1;
    end else begin
      read_pointer_next = read_pointer_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      discard_end_q <= '0;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
      discard_end_q <= discarding ? discard_end : read_pointer_next;
    end
  end

endmodule
