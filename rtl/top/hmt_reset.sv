// ----------------------------------------------------------------------------
// hmt_reset.sv  Reset synchronizers and core reset sequence
// ----------------------------------------------------------------------------

module hmt_reset
  import hmt_pkg::*;
#(
  parameter int CORE_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   presetn,
  input  logic                   test_mode,
  output logic                   port_reset,
  output logic [CORE_COPIES-1:0] core_reset,
  output logic [TILES-1:0]       tile_reset,
  output logic                   apb_reset
);

  logic                   core_sync_n;
  logic                   apb_sync_n;
  logic [CORE_COPIES-1:0] core_reset_q;
  logic                   spine_reset_q;
  logic [TILES-1:0]       tile_reset_q;

  // Synchronizers
  hmt_sync u_core_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (core_sync_n)
  );

  hmt_sync u_apb_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (presetn),
    .q     (apb_sync_n)
  );

  // Core sequence
  // The port registers (pix_ready, rec_tvalid) clear at the first edge of the
  // reset and the rest of the core one edge later, so no transfer completes
  // into logic that is already in reset. The core reset register has one
  // copy for each group of units, so that no copy drives logic across the
  // whole spine.
  assign port_reset = test_mode ? !rst_n : !core_sync_n;

  always_ff @(posedge clk) begin
    core_reset_q <= {CORE_COPIES{port_reset}};
  end

  assign core_reset = core_reset_q;

  // Tile resets
  always_ff @(posedge clk) begin
    spine_reset_q <= core_reset_q[0];
    tile_reset_q  <= {TILES{spine_reset_q}};
  end

  assign tile_reset = tile_reset_q;

  // APB side
  assign apb_reset = test_mode ? !presetn : !apb_sync_n;

endmodule
