// ----------------------------------------------------------------------------
// hmt_run_queue.sv  Queue of kept runs towards the merger
// ----------------------------------------------------------------------------

module hmt_run_queue
  import hmt_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                push,
  input  logic                push_frame_end,
  input  logic [1:0]          push_class,
  input  logic [COL_BITS-1:0] push_start,
  input  logic [COL_BITS-1:0] push_end,
  input  logic [ROW_BITS-1:0] push_row,

  output logic                run_valid,
  input  logic                run_ready,
  output logic                run_frame_end,
  output logic [1:0]          run_class,
  output logic [COL_BITS-1:0] run_start,
  output logic [COL_BITS-1:0] run_end,
  output logic [ROW_BITS-1:0] run_row,

  output logic                empty
);

  localparam int WIDTH        = 1 + 2 + 2 * COL_BITS + ROW_BITS;
  localparam int STORE        = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int LEVEL_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] push_data;
  logic [WIDTH-1:0] head_data;

  assign push_data = {push_frame_end, push_class, push_start, push_end, push_row};
  assign {run_frame_end, run_class, run_start, run_end, run_row} = head_data;

  // ----------------------------------------------------------------------------
  // Pointers and level
  // ----------------------------------------------------------------------------

  // The head register is the oldest entry, so the merger reads a register.
  logic                    pop;
  logic [LEVEL_BITS-1:0]   level;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [STORE-1:0]        read_select;
  logic                    store_empty;
  logic                    head_free;
  logic                    bypass;
  logic                    store_write;
  logic                    store_read;
  logic                    head_load;

  assign pop         = run_valid & run_ready;
  assign store_empty = level <= LEVEL_BITS'(1);
  assign head_free   = ~run_valid | run_ready;
  assign bypass      = push & head_free & store_empty;
  assign store_write = push & ~bypass;
  assign store_read  = head_free & ~store_empty;
  assign head_load   = store_read | bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      level         <= '0;
      run_valid     <= 1'b0;
      write_pointer <= '0;
      read_select   <= STORE'(1);
    end else begin
      if (push & ~pop)
        level <= level + 1'b1;
      else if (pop & ~push)
        level <= level - 1'b1;

      if (head_free)
        run_valid <= push | ~store_empty;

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

  assign empty = ~run_valid;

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
