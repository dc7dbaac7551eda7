// ----------------------------------------------------------------------------
// hmt_run_drain.sv  Kept runs from FIFO entries, one a cycle
// ----------------------------------------------------------------------------

module hmt_run_drain
  import hmt_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               head_valid,
  input  logic [CLASSES*BEAT_PIXELS-1:0]     head_hits,
  input  logic [CLASSES-1:0]                 head_carried,
  input  logic [CLASSES*COL_BITS-1:0]        head_start,
  input  logic [ROW_BITS-1:0]                head_row,
  input  logic [$clog2(LINE_BEATS)-1:0]      head_beat,
  input  logic                               head_frame_end,
  output logic                               head_pop,

  input  logic                               run_taken,

  output logic                               push,
  output logic                               push_frame_end,
  output logic [1:0]                         push_class,
  output logic [COL_BITS-1:0]                push_start,
  output logic [COL_BITS-1:0]                push_end,
  output logic [ROW_BITS-1:0]                push_row,

  output logic                               busy
);

  localparam int BEAT_BITS    = $clog2(LINE_BEATS);
  localparam int OFFSET_BITS  = $clog2(BEAT_PIXELS);
  localparam int CREDIT_BITS  = $clog2(QUEUE_DEPTH + 1);

  // Pending ends in emission order: bit 4 (e + 1) + c is the end of a class c
  // run in column e of the beat, e = -1 being the last column of the
  // previous beat. The frame-end token comes last.
  localparam int ENDS         = CLASSES * (BEAT_PIXELS + 1);
  localparam int PENDING      = ENDS + 1;
  localparam int INDEX_BITS   = $clog2(PENDING);

  // ----------------------------------------------------------------------------
  // Ends of the head entry
  // ----------------------------------------------------------------------------

  logic [PENDING-1:0] head_pending;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [BEAT_PIXELS-1:0] hits;
      logic [BEAT_PIXELS-1:0] ends;

      hits = head_hits[c*BEAT_PIXELS +: BEAT_PIXELS];
      ends = hits & ~(hits >> 1);

      head_pending[c] = head_carried[c] & ~hits[0];
      for (int i = 0; i < BEAT_PIXELS; i++)
        head_pending[CLASSES*(i+1) + c] = ends[i];
    end
    head_pending[ENDS] = head_frame_end;
  end

  // Lowest bit set
  function automatic logic [PENDING-1:0] lowest(input logic [PENDING-1:0] bits);
    logic [PENDING-1:0] below;

    below = bits << 1;
    for (int step = 1; step < PENDING; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  // Two or more bits set, by a balanced tree
  function automatic logic several(input logic [PENDING-1:0] bits);
    logic [2**INDEX_BITS-1:0] any;
    logic [2**INDEX_BITS-1:0] many;

    any  = (2**INDEX_BITS)'(bits);
    many = '0;
    for (int width = 2**(INDEX_BITS-1); width >= 1; width = width / 2)
      for (int node = 0; node < width; node++) begin
        many[node] = many[2*node] | many[2*node+1] | (any[2*node] & any[2*node+1]);
        any[node]  = any[2*node] | any[2*node+1];
      end
    return many[0];
  endfunction

  // ----------------------------------------------------------------------------
  // Selection
  // ----------------------------------------------------------------------------

  // The next end is held apart from the rest, and whether any rest remains
  // is registered, so the load of the next entry and the FIFO pop stay short.
  logic                   current_valid;
  logic [PENDING-1:0]     current;
  logic [PENDING-1:0]     rest;
  logic                   rest_valid;
  logic [CREDIT_BITS-1:0] credit;
  logic                   pick;
  logic                   advance;
  logic                   from_rest;
  logic                   from_head;
  logic [PENDING-1:0]     rest_lowest;
  logic [PENDING-1:0]     head_lowest;
  logic                   select_clk;

  assign pick      = current_valid & (credit != '0);
  assign advance   = ~current_valid | (credit != '0);
  assign from_rest = advance & current_valid & rest_valid;
  assign from_head = advance & ~from_rest & head_valid;
  assign head_pop  = from_head;

  assign rest_lowest = lowest(rest);
  assign head_lowest = lowest(head_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      credit        <= CREDIT_BITS'(QUEUE_DEPTH);
    end else begin
      if (advance)
        current_valid <= from_rest | from_head;
      if (pick & ~run_taken)
        credit <= credit - 1'b1;
      else if (run_taken & ~pick)
        credit <= credit + 1'b1;
    end
  end

  hmt_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (from_rest | from_head),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // The gate carries the credit, so the select needs only the registers.
  always_ff @(posedge select_clk) begin
    if (current_valid & rest_valid) begin
      current    <= rest_lowest;
      rest       <= rest & ~rest_lowest;
      rest_valid <= several(rest);
    end else begin
      current    <= head_lowest;
      rest       <= head_pending & ~head_lowest;
      rest_valid <= several(head_pending);
    end
  end

  // Entry under selection
  logic [CLASSES*BEAT_PIXELS-1:0] entry_hits;
  logic [CLASSES-1:0]             entry_carried;
  logic [CLASSES*COL_BITS-1:0]    entry_start;
  logic [ROW_BITS-1:0]            entry_row;
  logic [BEAT_BITS-1:0]           entry_beat;
  logic                           entry_clk;

  hmt_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (from_head),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_hits    <= head_hits;
    entry_carried <= head_carried;
    entry_start   <= head_start;
    entry_row     <= head_row;
    entry_beat    <= head_beat;
  end

  // ----------------------------------------------------------------------------
  // Picked end
  // ----------------------------------------------------------------------------

  logic [INDEX_BITS-1:0]  index;
  logic [CLASSES-1:0]     class_select;
  logic [BEAT_PIXELS-1:0] class_hits;
  logic                   class_carried;
  logic [COL_BITS-1:0]    class_start;

  always_comb begin
    index = '0;
    for (int bit_index = 0; bit_index < PENDING; bit_index++)
      if (current[bit_index])
        index = index | INDEX_BITS'(bit_index);

    class_select = '0;
    for (int bit_index = 0; bit_index < ENDS; bit_index++)
      class_select[bit_index % CLASSES] = class_select[bit_index % CLASSES] | current[bit_index];

    class_hits    = '0;
    class_carried = 1'b0;
    class_start   = '0;
    for (int c = 0; c < CLASSES; c++) begin
      class_hits    = class_hits    | (entry_hits[c*BEAT_PIXELS +: BEAT_PIXELS] & {BEAT_PIXELS{class_select[c]}});
      class_carried = class_carried | (entry_carried[c] & class_select[c]);
      class_start   = class_start   | (entry_start[c*COL_BITS +: COL_BITS] & {COL_BITS{class_select[c]}});
    end
  end

  logic                   picked_valid;
  logic                   picked_token;
  logic [1:0]             picked_class;
  logic [INDEX_BITS-3:0]  picked_column;
  logic [BEAT_PIXELS-1:0] picked_hits;
  logic                   picked_carried;
  logic [COL_BITS-1:0]    picked_start;
  logic [ROW_BITS-1:0]    picked_row;
  logic [BEAT_BITS-1:0]   picked_beat;
  logic                   picked_clk;

  always_ff @(posedge clk) begin
    if (reset)
      picked_valid <= 1'b0;
    else
      picked_valid <= pick;
  end

  hmt_clock_gate u_picked_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (picked_clk)
  );

  always_ff @(posedge picked_clk) begin
    picked_token   <= current[ENDS];
    picked_class   <= index[1:0];
    picked_column  <= index[INDEX_BITS-1:2];
    picked_hits    <= class_hits;
    picked_carried <= class_carried;
    picked_start   <= class_start;
    picked_row     <= entry_row;
    picked_beat    <= entry_beat;
  end

  // ----------------------------------------------------------------------------
  // Start and end columns
  // ----------------------------------------------------------------------------

  // A run starts at the highest column up to its end whose left neighbour is
  // not a kept hit. Column 0 with a carried run means it began earlier.
  logic                   ends_before;
  logic [OFFSET_BITS-1:0] end_offset;
  logic [BEAT_PIXELS-1:0] candidates;
  logic [BEAT_PIXELS-1:0] above;
  logic [OFFSET_BITS-1:0] start_offset;
  logic                   began_earlier;

  assign ends_before = picked_column == '0;
  assign end_offset  = OFFSET_BITS'(picked_column - 1'b1);

  always_comb begin
    candidates[0] = 1'b1;
    for (int i = 1; i < BEAT_PIXELS; i++)
      candidates[i] = OFFSET_BITS'(i) <= end_offset && !picked_hits[i-1];

    above = candidates >> 1;
    for (int step = 1; step < BEAT_PIXELS; step = step * 2)
      above = above | (above >> step);

    start_offset = '0;
    for (int i = 0; i < BEAT_PIXELS; i++)
      if (candidates[i] & ~above[i])
        start_offset = start_offset | OFFSET_BITS'(i);
  end

  assign began_earlier = ends_before | (picked_carried & (start_offset == '0));

  assign push           = picked_valid;
  assign push_frame_end = picked_token;
  assign push_class     = picked_class;
  assign push_row       = picked_row;
  assign push_start     = picked_token  ? '0
                        : began_earlier ? picked_start
                        :                 {picked_beat, start_offset};
  assign push_end       = picked_token  ? '0
                        : ends_before   ? {picked_beat - 1'b1, {OFFSET_BITS{1'b1}}}
                        :                 {picked_beat, end_offset};

  assign busy = current_valid | picked_valid;

endmodule
