// ----------------------------------------------------------------------------
// hmt_class_reducer.sv  Class masks and class hits per position
// ----------------------------------------------------------------------------

module hmt_class_reducer
  import hmt_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               cfg_valid,
  input  logic [7:0]                         cfg_addr,
  input  logic [31:0]                        cfg_data,

  input  logic                               window_last_row,
  input  logic                               match_valid,
  input  logic [TEMPLATES*BEAT_PIXELS-1:0]   match,

  output logic                               cls_valid,
  output logic [CLASSES*BEAT_PIXELS-1:0]     cls_hits,
  output logic [$clog2(LINE_BEATS)-1:0]      cls_beat,
  output logic [ROW_BITS-1:0]                cls_row,
  output logic                               cls_last_row
);

  localparam int         FRONT_LATENCY = 4;
  localparam logic [7:0] CLASS_BASE    = 8'h44;

  // ----------------------------------------------------------------------------
  // Class masks
  // ----------------------------------------------------------------------------

  logic [CLASSES-1:0] class_mask [TEMPLATES];

  for (genvar t = 0; t < TEMPLATES; t++) begin : g_class_mask
    always_ff @(posedge clk) begin
      if (reset)
        class_mask[t] <= '0;
      else if (cfg_valid && cfg_addr == CLASS_BASE + 8'(8 * t))
        class_mask[t] <= cfg_data[CLASSES-1:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Class hits
  // ----------------------------------------------------------------------------

  logic [CLASSES*BEAT_PIXELS-1:0] hits_next;
  logic                           hits_clk;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    for (genvar i = 0; i < BEAT_PIXELS; i++) begin : g_position
      logic [TEMPLATES-1:0] member;

      for (genvar t = 0; t < TEMPLATES; t++) begin : g_template
        assign member[t] = match[t*BEAT_PIXELS + i] & class_mask[t][c];
      end

      assign hits_next[c*BEAT_PIXELS + i] = |member;
    end
  end

  // The hit register also loads during reset, so the cleared class masks
  // clear it before any match register holds a known value.
  hmt_clock_gate u_hits_gate (
    .clk         (clk),
    .enable      (match_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (hits_clk)
  );

  always_ff @(posedge hits_clk)
    cls_hits <= hits_next;

  // ----------------------------------------------------------------------------
  // Beat, row and last row
  // ----------------------------------------------------------------------------

  // Centre rows come as whole lines in frame order, so beat and row are
  // counted here and only the last-row flag travels with the array stages.
  logic [FRONT_LATENCY-2:1] last_row_delay;

  always_ff @(posedge clk) begin
    last_row_delay[1] <= window_last_row;
    for (int stage = 2; stage <= FRONT_LATENCY - 2; stage++)
      last_row_delay[stage] <= last_row_delay[stage-1];
    cls_last_row <= last_row_delay[FRONT_LATENCY-2];
  end

  always_ff @(posedge clk) begin
    if (reset)
      cls_valid <= 1'b0;
    else
      cls_valid <= match_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cls_beat <= '0;
      cls_row  <= '0;
    end else if (cls_valid) begin
      cls_beat <= cls_beat + 1'b1;
      if (cls_beat == $clog2(LINE_BEATS)'(LINE_BEATS - 1))
        cls_row <= cls_last_row ? '0 : cls_row + 1'b1;
    end
  end

endmodule
