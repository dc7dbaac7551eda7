// ----------------------------------------------------------------------------
// hmt_line_buffer_proof.sv  Bounded proof top of the line buffer miter
// ----------------------------------------------------------------------------

module hmt_line_buffer_proof
  import hmt_pkg::*;
#(
  parameter int GAPS   = -1,
  parameter bit RESETS = 1'b1
)
(
  input logic                           clk,
  input logic                           reset,
  input logic                           in_valid,
  input logic [BEAT_PIXELS+2*APRON-1:0] in_data,
  input logic                           in_sol,
  input logic                           in_sof,
  input logic                           in_eof,
  input logic                           in_pad
);

  localparam int WINDOW_BITS = WINDOW * (BEAT_PIXELS + 2 * APRON);

  logic                   lowpower_window_valid;
  logic [WINDOW_BITS-1:0] lowpower_window;
  logic                   lowpower_window_last_row;
  logic                   reference_window_valid;
  logic [WINDOW_BITS-1:0] reference_window;
  logic                   reference_window_last_row;

  hmt_line_buffer u_lowpower (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_sol          (in_sol),
    .in_sof          (in_sof),
    .in_eof          (in_eof),
    .in_pad          (in_pad),
    .window_valid    (lowpower_window_valid),
    .window          (lowpower_window),
    .window_last_row (lowpower_window_last_row)
  );

  hmt_line_buffer_reference u_reference (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_sol          (in_sol),
    .in_sof          (in_sof),
    .in_eof          (in_eof),
    .in_pad          (in_pad),
    .window_valid    (reference_window_valid),
    .window          (reference_window),
    .window_last_row (reference_window_last_row)
  );

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // The first cycle is a reset. With RESETS at 0 it is the only one, and
  // GAPS, unless negative, bounds the cycles out of reset without a valid
  // beat.
  logic       first_cycle = 1'b1;
  logic [7:0] gaps_taken  = '0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!reset && !in_valid && gaps_taken != '1)
      gaps_taken <= gaps_taken + 1'b1;
  end

  always_comb begin
    if (first_cycle)
      assume (reset);
    if (!RESETS && !first_cycle)
      assume (!reset);
    if (GAPS >= 0 && !reset && !in_valid)
      assume (gaps_taken < GAPS);
  end

  // ==========================================================================
  // Known outputs
  // ==========================================================================

  // Both units start from any state. window_valid is known from the first
  // edge that samples reset at 1, the last-row flag from the edge after it,
  // and the window from the first valid beat after that reset edge.
  logic       reset_seen   = 1'b0;
  logic [1:0] edges_since  = '0;
  logic       window_known = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen   <= reset_seen | reset;
    window_known <= window_known | (reset_seen & in_valid);
    if ((reset_seen | reset) && edges_since != 2'd2)
      edges_since <= edges_since + 1'b1;
  end

  always_comb begin
    if (edges_since != 2'd0)
      assert (lowpower_window_valid == reference_window_valid);
    if (edges_since == 2'd2)
      assert (lowpower_window_last_row == reference_window_last_row);
    if (window_known)
      assert (lowpower_window == reference_window);
  end

endmodule
