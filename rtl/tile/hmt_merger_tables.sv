// ----------------------------------------------------------------------------
// hmt_merger_tables.sv  Previous-row and current-row run tables
// ----------------------------------------------------------------------------

module hmt_merger_tables
  import hmt_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Held run
  input  logic [1:0]               run_class,
  input  logic [COL_BITS-1:0]      run_start,
  input  logic [COL_BITS-1:0]      run_end,

  // Match cycle
  input  logic                     match_current,
  output logic [SLOTS-1:0]         match_slots,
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

  logic [ROW_RUNS-1:0]                append_select;
  logic [ROW_RUNS-1:0]                previous_joined;
  logic [ROW_RUNS-1:0]                current_joined;
  logic [ROW_RUNS-1:0]                entry_hit;
  logic [ROW_RUNS-1:0][SLOT_BITS-1:0] compare_slot;

  // ==========================================================================
  // Run widened by one column
  // ==========================================================================

  // Entries hold the widened run, so the match compares stored values
  // against the held run with no arithmetic on the match path.
  assign wide_left  = (run_start == '0) ? '0 : run_start - 1'b1;
  assign wide_right = (run_end == '1) ? '1 : run_end + 1'b1;

  // ==========================================================================
  // Match
  // ==========================================================================

  // The first run of the next row compares against the current-row table,
  // which becomes the previous-row table at the end of the match cycle.
  for (genvar e = 0; e < ROW_RUNS; e++) begin : gen_match
    logic                 compare_valid;
    logic [COL_BITS-1:0]  compare_left;
    logic [COL_BITS-1:0]  compare_right;
    logic [1:0]           compare_class;

    assign compare_valid   = match_current ? current_valid[e] : previous_valid[e];
    assign compare_left    = match_current ? current_left[e]  : previous_left[e];
    assign compare_right   = match_current ? current_right[e] : previous_right[e];
    assign compare_class   = match_current ? current_class[e] : previous_class[e];
    assign compare_slot[e] = match_current ? current_slot[e]  : previous_slot[e];

    assign entry_hit[e] = compare_valid
                        & (compare_class == run_class)
                        & (compare_left <= run_end)
                        & (compare_right >= run_start);
  end

  // Slots that own a matching entry
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot_match
    logic [ROW_RUNS-1:0] owned;

    for (genvar e = 0; e < ROW_RUNS; e++) begin : gen_owned
      assign owned[e] = (compare_slot[e] == SLOT_BITS'(s));
    end

    assign match_slots[s] = |(entry_hit & owned);
  end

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
