// ----------------------------------------------------------------------------
// hmt_merger_boxes.sv  Component bounding boxes and hit counts
// ----------------------------------------------------------------------------

module hmt_merger_boxes
  import hmt_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Update cycle
  input  logic                           issue,
  input  logic [SLOTS-1:0]               joined_slots,
  input  logic [SLOTS-1:0]               counted_slots,
  input  logic [SLOTS-1:0]               target_slots,
  input  logic [1:0]                     run_class,
  input  logic [COL_BITS-1:0]            run_start,
  input  logic [COL_BITS-1:0]            run_end,
  input  logic [ROW_BITS-1:0]            run_row,

  // Stored components
  output logic [SLOTS-1:0]               pending_slots,
  output logic [SLOTS-1:0][1:0]          slot_class,
  output logic [SLOTS-1:0][COL_BITS-1:0] slot_xmin,
  output logic [SLOTS-1:0][COL_BITS-1:0] slot_xmax,
  output logic [SLOTS-1:0][ROW_BITS-1:0] slot_ymin,
  output logic [SLOTS-1:0][ROW_BITS-1:0] slot_ymax,
  output logic [SLOTS-1:0][HIT_BITS-1:0] slot_hits
);

  localparam int GROUPS         = 4;
  localparam int GROUP_SLOTS    = SLOTS / GROUPS;
  localparam int GROUP_HIT_BITS = HIT_BITS + $clog2(GROUP_SLOTS);
  localparam int SUM_BITS       = GROUP_HIT_BITS + $clog2(GROUPS) + 1;
  localparam int LENGTH_BITS    = COL_BITS + 1;

  function automatic logic [COL_BITS-1:0] column_min(input logic [COL_BITS-1:0] a,
                                                     input logic [COL_BITS-1:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [COL_BITS-1:0] column_max(input logic [COL_BITS-1:0] a,
                                                     input logic [COL_BITS-1:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [ROW_BITS-1:0] row_min(input logic [ROW_BITS-1:0] a,
                                                  input logic [ROW_BITS-1:0] b);
    return (a < b) ? a : b;
  endfunction

  logic [SLOTS-1:0][COL_BITS-1:0] masked_xmin;
  logic [SLOTS-1:0][COL_BITS-1:0] masked_xmax;
  logic [SLOTS-1:0][ROW_BITS-1:0] masked_ymin;
  logic [SLOTS-1:0][HIT_BITS-1:0] masked_hits;

  logic [GROUPS-1:0][COL_BITS-1:0]       group_xmin;
  logic [GROUPS-1:0][COL_BITS-1:0]       group_xmax;
  logic [GROUPS-1:0][ROW_BITS-1:0]       group_ymin;
  logic [GROUPS-1:0][GROUP_HIT_BITS-1:0] group_hits;
  logic [LENGTH_BITS-1:0]                run_length;

  logic                                  merge_valid;
  logic [SLOTS-1:0]                      merge_target;
  logic                                  merge_joined;
  logic [GROUPS-1:0][COL_BITS-1:0]       merge_group_xmin;
  logic [GROUPS-1:0][COL_BITS-1:0]       merge_group_xmax;
  logic [GROUPS-1:0][ROW_BITS-1:0]       merge_group_ymin;
  logic [GROUPS-1:0][GROUP_HIT_BITS-1:0] merge_group_hits;
  logic [1:0]                            merge_class;
  logic [COL_BITS-1:0]                   merge_start;
  logic [COL_BITS-1:0]                   merge_end;
  logic [ROW_BITS-1:0]                   merge_row;
  logic [LENGTH_BITS-1:0]                merge_length;

  logic [COL_BITS-1:0] result_xmin;
  logic [COL_BITS-1:0] result_xmax;
  logic [ROW_BITS-1:0] result_ymin;
  logic [SUM_BITS-1:0] result_sum;
  logic [HIT_BITS-1:0] result_hits;

  logic merge_clk;

  // ==========================================================================
  // First stage, in the update cycle
  // ==========================================================================

  // Slots outside the joined set take the neutral value of each reduction.
  // The hit counts are masked by their own copy of that set.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_mask
    assign masked_xmin[s] = joined_slots[s] ? slot_xmin[s] : '1;
    assign masked_xmax[s] = joined_slots[s] ? slot_xmax[s] : '0;
    assign masked_ymin[s] = joined_slots[s] ? slot_ymin[s] : '1;
    assign masked_hits[s] = counted_slots[s] ? slot_hits[s] : '0;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int S = g * GROUP_SLOTS;

    assign group_xmin[g] = column_min(column_min(masked_xmin[S], masked_xmin[S+1]),
                                      column_min(masked_xmin[S+2], masked_xmin[S+3]));
    assign group_xmax[g] = column_max(column_max(masked_xmax[S], masked_xmax[S+1]),
                                      column_max(masked_xmax[S+2], masked_xmax[S+3]));
    assign group_ymin[g] = row_min(row_min(masked_ymin[S], masked_ymin[S+1]),
                                   row_min(masked_ymin[S+2], masked_ymin[S+3]));
    assign group_hits[g] = GROUP_HIT_BITS'(masked_hits[S])
                         + GROUP_HIT_BITS'(masked_hits[S+1])
                         + GROUP_HIT_BITS'(masked_hits[S+2])
                         + GROUP_HIT_BITS'(masked_hits[S+3]);
  end

  assign run_length = LENGTH_BITS'(run_end) - LENGTH_BITS'(run_start) + 1'b1;

  // ==========================================================================
  // Stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= issue;
    end
  end

  hmt_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_target     <= target_slots;
    merge_joined     <= |joined_slots;
    merge_group_xmin <= group_xmin;
    merge_group_xmax <= group_xmax;
    merge_group_ymin <= group_ymin;
    merge_group_hits <= group_hits;
    merge_class      <= run_class;
    merge_start      <= run_start;
    merge_end        <= run_end;
    merge_row        <= run_row;
    merge_length     <= run_length;
  end

  assign pending_slots = merge_valid ? merge_target : '0;

  // ==========================================================================
  // Second stage
  // ==========================================================================

  assign result_xmin = column_min(column_min(column_min(merge_group_xmin[0], merge_group_xmin[1]),
                                             column_min(merge_group_xmin[2], merge_group_xmin[3])),
                                  merge_start);
  assign result_xmax = column_max(column_max(column_max(merge_group_xmax[0], merge_group_xmax[1]),
                                             column_max(merge_group_xmax[2], merge_group_xmax[3])),
                                  merge_end);

  // A joined component always starts above the run's row
  assign result_ymin = merge_joined ? row_min(row_min(merge_group_ymin[0], merge_group_ymin[1]),
                                              row_min(merge_group_ymin[2], merge_group_ymin[3]))
                                    : merge_row;

  assign result_sum = SUM_BITS'(merge_group_hits[0])
                    + SUM_BITS'(merge_group_hits[1])
                    + SUM_BITS'(merge_group_hits[2])
                    + SUM_BITS'(merge_group_hits[3])
                    + SUM_BITS'(merge_length);
  assign result_hits = (result_sum > SUM_BITS'({HIT_BITS{1'b1}})) ? '1 : result_sum[HIT_BITS-1:0];

  // ==========================================================================
  // Slot store
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic                slot_clk;
    logic [1:0]          class_code;
    logic [COL_BITS-1:0] xmin;
    logic [COL_BITS-1:0] xmax;
    logic [ROW_BITS-1:0] ymin;
    logic [ROW_BITS-1:0] ymax;
    logic [HIT_BITS-1:0] hits;

    hmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_valid & merge_target[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      class_code <= merge_class;
      xmin       <= result_xmin;
      xmax       <= result_xmax;
      ymin       <= result_ymin;
      ymax       <= merge_row;
      hits       <= result_hits;
    end

    assign slot_class[s] = class_code;
    assign slot_xmin[s]  = xmin;
    assign slot_xmax[s]  = xmax;
    assign slot_ymin[s]  = ymin;
    assign slot_ymax[s]  = ymax;
    assign slot_hits[s]  = hits;
  end

endmodule
