// ----------------------------------------------------------------------------
// hmt_config_bus.sv  Configuration write broadcast to the tiles
// ----------------------------------------------------------------------------

module hmt_config_bus
  import hmt_pkg::*;
(
  input  logic                   clk,

  // Writes from the register block
  input  logic                   write_valid,
  input  logic [7:0]             write_addr,
  input  logic [31:0]            write_data,

  // Tile ports
  output logic [TILES-1:0]       cfg_valid,
  output logic [TILES-1:0][7:0]  cfg_addr,
  output logic [TILES-1:0][31:0] cfg_data
);

  // One port register a tile, placed beside its configuration pins. The
  // valid bits need no reset because write_valid is reset at the source.
  for (genvar s = 0; s < TILES; s++) begin : g_tile
    always_ff @(posedge clk) begin
      cfg_valid[s] <= write_valid;
      cfg_addr[s]  <= write_addr;
      cfg_data[s]  <= write_data;
    end
  end

endmodule
