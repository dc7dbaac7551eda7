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
  input  logic [COL_BITS:0]              run_length,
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

  localparam int GROUPS      = 4;
  localparam int GROUP_SLOTS = SLOTS / GROUPS;
  localparam int CHOICES     = GROUPS + 1;
  localparam int SUM_BITS    = HIT_BITS + $clog2(SLOTS) + 1;

  // Least or greatest of five values (four slots or groups and one more), one
  // comparator deep. Every pair is
  // compared at once and the first value that wins against all others is
  // taken. Values whose present bit is low are ignored, and with none present
  // the result is the neutral value of the reduction.
  function automatic logic [COL_BITS-1:0] column_least(input logic [CHOICES-1:0][COL_BITS-1:0] values,
                                                       input logic [CHOICES-1:0]               present);
    logic [CHOICES-1:0]  chosen;
    logic                lower;
    logic [COL_BITS-1:0] least;
    chosen = present;
    for (int i = 1; i < CHOICES; i++) begin
      for (int j = 0; j < i; j++) begin
        lower     = values[i] < values[j];
        chosen[i] = chosen[i] & (lower | ~present[j]);
        chosen[j] = chosen[j] & (~lower | ~present[i]);
      end
    end
    least = {COL_BITS{~|present}};
    for (int i = 0; i < CHOICES; i++) begin
      least = least | ({COL_BITS{chosen[i]}} & values[i]);
    end
    return least;
  endfunction

  function automatic logic [COL_BITS-1:0] column_most(input logic [CHOICES-1:0][COL_BITS-1:0] values,
                                                      input logic [CHOICES-1:0]               present);
    logic [CHOICES-1:0]  chosen;
    logic                higher;
    logic [COL_BITS-1:0] most;
    chosen = present;
    for (int i = 1; i < CHOICES; i++) begin
      for (int j = 0; j < i; j++) begin
        higher    = values[i] > values[j];
        chosen[i] = chosen[i] & (higher | ~present[j]);
        chosen[j] = chosen[j] & (~higher | ~present[i]);
      end
    end
    most = '0;
    for (int i = 0; i < CHOICES; i++) begin
      most = most | ({COL_BITS{chosen[i]}} & values[i]);
    end
    return most;
  endfunction

  function automatic logic [ROW_BITS-1:0] row_least(input logic [CHOICES-1:0][ROW_BITS-1:0] values,
                                                    input logic [CHOICES-1:0]               present);
    logic [CHOICES-1:0]  chosen;
    logic                lower;
    logic [ROW_BITS-1:0] least;
    chosen = present;
    for (int i = 1; i < CHOICES; i++) begin
      for (int j = 0; j < i; j++) begin
        lower     = values[i] < values[j];
        chosen[i] = chosen[i] & (lower | ~present[j]);
        chosen[j] = chosen[j] & (~lower | ~present[i]);
      end
    end
    least = {ROW_BITS{~|present}};
    for (int i = 0; i < CHOICES; i++) begin
      least = least | ({ROW_BITS{chosen[i]}} & values[i]);
    end
    return least;
  endfunction

  // Carry-save adder: three addends in, their sum and carry vectors out
  function automatic logic [2*SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] a,
                                                     input logic [SUM_BITS-1:0] b,
                                                     input logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [GROUPS-1:0][COL_BITS-1:0] group_xmin;
  logic [GROUPS-1:0][COL_BITS-1:0] group_xmax;
  logic [GROUPS-1:0][ROW_BITS-1:0] group_ymin;

  logic [SLOTS-1:0][SUM_BITS-1:0]  addend;
  logic [GROUPS-1:0][SUM_BITS-1:0] pair_sum;
  logic [GROUPS-1:0][SUM_BITS-1:0] pair_carry;
  logic [GROUPS-1:0][SUM_BITS-1:0] group_sum;
  logic [GROUPS-1:0][SUM_BITS-1:0] group_carry;
  logic [2:0][SUM_BITS-1:0]        third_sum;
  logic [2:0][SUM_BITS-1:0]        third_carry;
  logic [1:0][SUM_BITS-1:0]        fourth_sum;
  logic [1:0][SUM_BITS-1:0]        fourth_carry;
  logic [SUM_BITS-1:0]             fifth_sum;
  logic [SUM_BITS-1:0]             fifth_carry;
  logic [SUM_BITS-1:0]             hit_sum;
  logic [SUM_BITS-1:0]             hit_carry;

  logic                            merge_valid;
  logic [SLOTS-1:0]                merge_target;
  logic                            merge_joined;
  logic [GROUPS-1:0][COL_BITS-1:0] merge_group_xmin;
  logic [GROUPS-1:0][COL_BITS-1:0] merge_group_xmax;
  logic [GROUPS-1:0][ROW_BITS-1:0] merge_group_ymin;
  logic [SUM_BITS-1:0]             merge_sum;
  logic [SUM_BITS-1:0]             merge_carry;
  logic [1:0]                      merge_class;
  logic [COL_BITS-1:0]             merge_start;
  logic [COL_BITS-1:0]             merge_end;
  logic [ROW_BITS-1:0]             merge_row;

  logic [COL_BITS-1:0] result_xmin;
  logic [COL_BITS-1:0] result_xmax;
  logic [ROW_BITS-1:0] result_ymin;
  logic [HIT_BITS:0]   result_low;
  logic                result_over;
  logic [HIT_BITS-1:0] result_hits;

  logic merge_clk;

  // ==========================================================================
  // First stage, in the update cycle
  // ==========================================================================

  // The slot values are compared among themselves, so the joined set, which
  // arrives later, only selects among the results.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int S = g * GROUP_SLOTS;

    assign group_xmin[g] = column_least({COL_BITS'(0), slot_xmin[S +: GROUP_SLOTS]},
                                        {1'b0, joined_slots[S +: GROUP_SLOTS]});
    assign group_xmax[g] = column_most({COL_BITS'(0), slot_xmax[S +: GROUP_SLOTS]},
                                       {1'b0, joined_slots[S +: GROUP_SLOTS]});
    assign group_ymin[g] = row_least({ROW_BITS'(0), slot_ymin[S +: GROUP_SLOTS]},
                                     {1'b0, joined_slots[S +: GROUP_SLOTS]});
  end

  // Hit counts of the joined slots and the run length, reduced to a sum and a
  // carry vector. The carry-propagate addition is left to the second stage.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_addend
    assign addend[s] = counted_slots[s] ? SUM_BITS'(slot_hits[s]) : '0;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_sum
    localparam int S = g * GROUP_SLOTS;

    assign {pair_carry[g], pair_sum[g]}   = compress(addend[S], addend[S+1], addend[S+2]);
    assign {group_carry[g], group_sum[g]} = compress(pair_sum[g], pair_carry[g], addend[S+3]);
  end

  assign {third_carry[0], third_sum[0]}   = compress(group_sum[0], group_carry[0], group_sum[1]);
  assign {third_carry[1], third_sum[1]}   = compress(group_carry[1], group_sum[2], group_carry[2]);
  assign {third_carry[2], third_sum[2]}   = compress(group_sum[3], group_carry[3], SUM_BITS'(run_length));
  assign {fourth_carry[0], fourth_sum[0]} = compress(third_sum[0], third_carry[0], third_sum[1]);
  assign {fourth_carry[1], fourth_sum[1]} = compress(third_carry[1], third_sum[2], third_carry[2]);
  assign {fifth_carry, fifth_sum}         = compress(fourth_sum[0], fourth_carry[0], fourth_sum[1]);
  assign {hit_carry, hit_sum}             = compress(fifth_sum, fifth_carry, fourth_carry[1]);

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
    merge_sum        <= hit_sum;
    merge_carry      <= hit_carry;
    merge_class      <= run_class;
    merge_start      <= run_start;
    merge_end        <= run_end;
    merge_row        <= run_row;
  end

  assign pending_slots = merge_valid ? merge_target : '0;

  // ==========================================================================
  // Second stage
  // ==========================================================================

  assign result_xmin = column_least({merge_start, merge_group_xmin}, '1);
  assign result_xmax = column_most({merge_end, merge_group_xmax}, '1);

  // A new component starts at the run's row
  assign result_ymin = row_least({merge_row, merge_group_ymin}, {~merge_joined, {GROUPS{merge_joined}}});

  // SUM_BITS holds the sum of 16 full counts and a run length, so the two
  // vectors never drop a carry and add up to the exact sum. The count then
  // saturates if either vector has a bit above the count or their low parts
  // carry out, and only the low parts need a carry chain.
  assign result_low  = {1'b0, merge_sum[HIT_BITS-1:0]} + {1'b0, merge_carry[HIT_BITS-1:0]};
  assign result_over = result_low[HIT_BITS] | (|merge_sum[SUM_BITS-1:HIT_BITS]) | (|merge_carry[SUM_BITS-1:HIT_BITS]);
  assign result_hits = result_over ? '1 : result_low[HIT_BITS-1:0];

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
