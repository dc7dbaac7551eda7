// ----------------------------------------------------------------------------
// hmt_class_fifo.sv  Class FIFO, the tile's hold point
// ----------------------------------------------------------------------------

module hmt_class_fifo #(
  parameter int WIDTH = 116
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  output logic             ready,
  output logic             empty
);

  // ----------------------------------------------------------------------------
  // Depth
  // ----------------------------------------------------------------------------

  // Beats that can still be written after ready is judged: the tile's port
  // register, the front end, the scan register, and those the top sends
  // after in_ready falls. ready looks at the level after this edge.
  // FRONT_LATENCY must equal the class reducer's, or a hold can lose beats.
  localparam int FRONT_LATENCY = 4;
  localparam int TOP_BEATS     = 12;
  localparam int LATE_BEATS    = 1 + FRONT_LATENCY + 1 + TOP_BEATS;

  // At eight kept runs a line, eight one-run entries can wait behind a beat
  // of eight runs where one line ends and the next begins.
  localparam int READY_LEVEL   = 8;
  localparam int DEPTH         = READY_LEVEL + 1 + LATE_BEATS;
  localparam int STORE         = DEPTH - 1;
  localparam int POINTER_BITS  = $clog2(STORE);
  localparam int LEVEL_BITS    = $clog2(DEPTH + 1);

  // ----------------------------------------------------------------------------
  // Pointers and level
  // ----------------------------------------------------------------------------

  // The head register is the oldest entry, so the drain reads a register.
  logic [LEVEL_BITS-1:0]   level;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [STORE-1:0]        read_select;
  logic                    store_empty;
  logic                    head_free;
  logic                    bypass;
  logic                    store_write;
  logic                    store_read;
  logic                    head_load;

  assign store_empty = level <= LEVEL_BITS'(1);
  assign head_free   = ~head_valid | pop;
  assign bypass      = push & head_free & store_empty;
  assign store_write = push & ~bypass;
  assign store_read  = head_free & ~store_empty;
  assign head_load   = store_read | bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      level         <= '0;
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_select   <= STORE'(1);
    end else begin
      if (push & ~pop)
        level <= level + 1'b1;
      else if (pop & ~push)
        level <= level - 1'b1;

      if (head_free)
        head_valid <= push | ~store_empty;

      if (store_write)
        write_pointer <= write_pointer == POINTER_BITS'(STORE - 1) ? '0 : write_pointer + 1'b1;

      if (store_read)
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
    end
  end

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  logic [WIDTH-1:0] store [STORE];

  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    hmt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (store_write & (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= push_data;

    assign store[entry] = data;
  end

  logic head_clk;

  hmt_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE; entry++)
      store_head = store_head | (store[entry] & {WIDTH{read_select[entry]}});
  end

  always_ff @(posedge head_clk)
    head_data <= store_empty ? push_data : store_head;

  // ----------------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------------

  always_comb begin
    if (push & ~pop)
      ready = level < LEVEL_BITS'(READY_LEVEL);
    else if (pop & ~push)
      ready = level <= LEVEL_BITS'(READY_LEVEL + 1);
    else
      ready = level <= LEVEL_BITS'(READY_LEVEL);
  end

  assign empty = ~head_valid;

  // Checks start after the first reset edge, because the state before it is
  // unknown. The flag loads nothing, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) push |-> (pop || level < LEVEL_BITS'(DEPTH)));

endmodule
