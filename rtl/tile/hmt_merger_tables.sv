// ----------------------------------------------------------------------------
// hmt_merger_tables.sv  Previous-row and current-row run tables
// ----------------------------------------------------------------------------

module hmt_merger_tables
  import hmt_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Run being taken
  input  logic                     take,
  input  logic [1:0]               incoming_class,
  input  logic [COL_BITS-1:0]      incoming_start,
  input  logic [COL_BITS-1:0]      incoming_end,

  // Held run
  input  logic [1:0]               run_class,
  input  logic [COL_BITS-1:0]      run_start,
  input  logic [COL_BITS-1:0]      run_end,

  // Match cycle
  input  logic                     match_current,
  output logic [SLOTS-1:0]         match_slots,
  output logic                     match_any,
  input  logic                     row_advance,
  input  logic                     row_clear,

  // Update cycle
  input  logic                     update,
  input  logic [SLOTS-1:0]         joined_slots,
  input  logic [$clog2(SLOTS)-1:0] target_slot,
  output logic                     current_full
);

  localparam int SLOT_BITS    = $clog2(SLOTS);
  localparam int GATE_ENTRIES = 8;

  logic [ROW_RUNS-1:0]                previous_valid;
  logic [ROW_RUNS-1:0][COL_BITS-1:0]  previous_left;
  logic [ROW_RUNS-1:0][COL_BITS-1:0]  previous_right;
  logic [ROW_RUNS-1:0][1:0]           previous_class;
  logic [ROW_RUNS-1:0][SLOT_BITS-1:0] previous_slot;

  logic [ROW_RUNS-1:0]                current_valid;
  logic [ROW_RUNS-1:0][COL_BITS-1:0]  current_left;
  logic [ROW_RUNS-1:0][COL_BITS-1:0]  current_right;
  logic [ROW_RUNS-1:0][1:0]           current_class;
  logic [ROW_RUNS-1:0][SLOT_BITS-1:0] current_slot;

  logic [COL_BITS-1:0] wide_left;
  logic [COL_BITS-1:0] wide_right;

  logic [ROW_RUNS-1:0]                previous_overlap;
  logic [ROW_RUNS-1:0]                current_overlap;
  logic [ROW_RUNS-1:0]                previous_hit;
  logic [ROW_RUNS-1:0]                current_hit;
  logic                               held_overlap;
  logic                               hit_clk;

  logic [ROW_RUNS-1:0]                append_select;
  logic [ROW_RUNS-1:0]                previous_joined;
  logic [ROW_RUNS-1:0]                current_joined;
  logic [ROW_RUNS-1:0]                entry_hit;
  logic [ROW_RUNS-1:0][SLOT_BITS-1:0] compare_slot;

  // ==========================================================================
  // Run widened by one column
  // ==========================================================================

  // Entries hold the widened run, so the comparison with a new run needs no
  // arithmetic on that run.
  assign wide_left  = (run_start == '0) ? '0 : run_start - 1'b1;
  assign wide_right = (run_end == '1) ? '1 : run_end + 1'b1;

  // ==========================================================================
  // Comparison with the run being taken
  // ==========================================================================

  // A run is taken only in an update or idle cycle, and its match cycle
  // follows at once. The compared fields can change on that edge only by the
  // append of the update, so the run is compared here with the entries as the
  // match cycle will see them, and only the result is held. The entry being
  // appended takes the comparison with the held run instead of its own.
  assign held_overlap = (run_class == incoming_class)
                      & (wide_left <= incoming_end)
                      & (wide_right >= incoming_start);

  for (genvar e = 0; e < ROW_RUNS; e++) begin : gen_compare
    logic stored_overlap;

    assign stored_overlap = current_valid[e]
                          & (current_class[e] == incoming_class)
                          & (current_left[e] <= incoming_end)
                          & (current_right[e] >= incoming_start);

    assign current_overlap[e] = (update & append_select[e]) ? held_overlap : stored_overlap;

    assign previous_overlap[e] = previous_valid[e]
                               & (previous_class[e] == incoming_class)
                               & (previous_left[e] <= incoming_end)
                               & (previous_right[e] >= incoming_start);
  end

  hmt_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    current_hit  <= current_overlap;
    previous_hit <= previous_overlap;
  end

  // ==========================================================================
  // Match
  // ==========================================================================

  // The first run of the next row takes the current-row table, which becomes
  // the previous-row table at the end of the match cycle.
  for (genvar e = 0; e < ROW_RUNS; e++) begin : gen_match
    assign entry_hit[e]    = match_current ? current_hit[e]  : previous_hit[e];
    assign compare_slot[e] = match_current ? current_slot[e] : previous_slot[e];
  end

  // Slots that own a matching entry
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot_match
    logic [ROW_RUNS-1:0] owned;

    for (genvar e = 0; e < ROW_RUNS; e++) begin : gen_owned
      assign owned[e] = (compare_slot[e] == SLOT_BITS'(s));
    end

    assign match_slots[s] = |(entry_hit & owned);
  end

  // Every entry names one of the slots, so any hit is a match. The plain OR
  // skips the slot decode on the way to the wait decision.
  assign match_any = |entry_hit;

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  assign append_select = ~current_valid & {current_valid[ROW_RUNS-2:0], 1'b1};
  assign current_full  = current_valid[ROW_RUNS-1];

  always_ff @(posedge clk) begin
    if (reset || row_clear) begin
      previous_valid <= '0;
      current_valid  <= '0;
    end else if (row_advance) begin
      previous_valid <= current_valid;
      current_valid  <= '0;
    end else if (update) begin
      current_valid <= current_valid | append_select;
    end
  end

  // ==========================================================================
  // Slot numbers
  // ==========================================================================

  // Entries of every joined slot move to the kept slot
  for (genvar e = 0; e < ROW_RUNS; e++) begin : gen_slot
    assign previous_joined[e] = joined_slots[previous_slot[e]];
    assign current_joined[e]  = joined_slots[current_slot[e]];

    always_ff @(posedge clk) begin
      if (row_advance) begin
        previous_slot[e] <= current_slot[e];
      end else if (update && previous_joined[e]) begin
        previous_slot[e] <= target_slot;
      end

      if (update && (append_select[e] || current_joined[e])) begin
        current_slot[e] <= target_slot;
      end
    end
  end

  // ==========================================================================
  // Current-row entries
  // ==========================================================================

  for (genvar e = 0; e < ROW_RUNS; e++) begin : gen_current
    logic                entry_clk;
    logic [COL_BITS-1:0] left;
    logic [COL_BITS-1:0] right;
    logic [1:0]          class_code;

    hmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (update & append_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      left       <= wide_left;
      right      <= wide_right;
      class_code <= run_class;
    end

    assign current_left[e]  = left;
    assign current_right[e] = right;
    assign current_class[e] = class_code;
  end

  // ==========================================================================
  // Previous-row entries
  // ==========================================================================

  for (genvar g = 0; g < ROW_RUNS / GATE_ENTRIES; g++) begin : gen_previous
    localparam int FIRST = g * GATE_ENTRIES;

    logic                                   group_clk;
    logic [GATE_ENTRIES-1:0][COL_BITS-1:0]  left;
    logic [GATE_ENTRIES-1:0][COL_BITS-1:0]  right;
    logic [GATE_ENTRIES-1:0][1:0]           class_code;

    hmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_advance),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      left       <= current_left[FIRST +: GATE_ENTRIES];
      right      <= current_right[FIRST +: GATE_ENTRIES];
      class_code <= current_class[FIRST +: GATE_ENTRIES];
    end

    assign previous_left[FIRST +: GATE_ENTRIES]  = left;
    assign previous_right[FIRST +: GATE_ENTRIES] = right;
    assign previous_class[FIRST +: GATE_ENTRIES] = class_code;
  end

endmodule
