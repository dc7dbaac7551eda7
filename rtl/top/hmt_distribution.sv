// ----------------------------------------------------------------------------
// hmt_distribution.sv  Pixel spine with equal latency to every tile
// ----------------------------------------------------------------------------

module hmt_distribution
  import hmt_pkg::*;
(
  input  logic                                          clk,

  // Beats from the pixel input
  input  logic                                          beat_valid,
  input  logic                                          beat_sol,
  input  logic                                          beat_sof,
  input  logic                                          beat_eof,
  input  logic                                          beat_pad,
  input  logic [TILES*BEAT_PIXELS-1:0]                  beat_data,

  // Tile ports
  output logic [TILES-1:0]                              tile_valid,
  output logic [TILES-1:0]                              tile_sol,
  output logic [TILES-1:0]                              tile_sof,
  output logic [TILES-1:0]                              tile_eof,
  output logic [TILES-1:0]                              tile_pad,
  output logic [TILES-1:0][BEAT_PIXELS+2*APRON-1:0]     tile_data
);

  localparam int PIXELS   = TILES * BEAT_PIXELS;
  localparam int COLUMNS  = TILES / 2;
  localparam int SPAN     = BEAT_PIXELS + 2 * APRON;
  localparam int TAG_BITS = 5;

  // No register here has a reset: the valid bit flushes from the pixel
  // input's port register within a few cycles of the core reset.
  logic [TAG_BITS-1:0] beat_tags;

  assign beat_tags = {beat_valid, beat_sol, beat_sof, beat_eof, beat_pad};

  // Tile s sits in column s / 2, tile 2c north and tile 2c + 1 south of the
  // spine. Each column takes its slice from its own spine stage and delays it
  // to the latency of the east column.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int LOW   = (c == 0) ? 0 : 2 * BEAT_PIXELS * c - APRON;
    localparam int HIGH  = (c == COLUMNS - 1) ? PIXELS - 1 : 2 * BEAT_PIXELS * (c + 1) + APRON - 1;
    localparam int DELAY = COLUMNS - 1 - c;
    localparam int WIDTH = HIGH - LOW + 1;

    // Bit i of these vectors holds pixel LOW + i. They start at index 0 so
    // that every register bit keeps its RTL index in the netlist.
    logic [TAG_BITS-1:0]   spine_tags;
    logic [PIXELS-LOW-1:0] spine_data;
    logic [TAG_BITS-1:0]   column_tags;
    logic [WIDTH-1:0]      column_data;

    // Spine stage
    if (c == 0) begin : g_west
      always_ff @(posedge clk) begin
        spine_tags <= beat_tags;
        spine_data <= beat_data;
      end
    end else begin : g_east
      localparam int WEST_LOW = (c == 1) ? 0 : 2 * BEAT_PIXELS * (c - 1) - APRON;

      always_ff @(posedge clk) begin
        spine_tags <= g_column[c-1].spine_tags;
        spine_data <= g_column[c-1].spine_data[PIXELS-WEST_LOW-1:LOW-WEST_LOW];
      end
    end

    // Latency match
    if (DELAY == 0) begin : g_direct
      assign column_tags = spine_tags;
      assign column_data = spine_data[WIDTH-1:0];
    end else begin : g_delay
      logic [TAG_BITS-1:0] delay_tags [DELAY];
      logic [WIDTH-1:0]    delay_data [DELAY];

      always_ff @(posedge clk) begin
        delay_tags[0] <= spine_tags;
        delay_data[0] <= spine_data[WIDTH-1:0];
        for (int d = 1; d < DELAY; d++) begin
          delay_tags[d] <= delay_tags[d-1];
          delay_data[d] <= delay_data[d-1];
        end
      end

      assign column_tags = delay_tags[DELAY-1];
      assign column_data = delay_data[DELAY-1];
    end

    // Tile port registers
    for (genvar k = 0; k < 2; k++) begin : g_tile
      localparam int TILE  = 2 * c + k;
      localparam int FIRST = BEAT_PIXELS * TILE - APRON;

      logic [TAG_BITS-1:0] port_tags;

      always_ff @(posedge clk) begin
        port_tags <= column_tags;
      end

      assign tile_valid[TILE] = port_tags[4];
      assign tile_sol[TILE]   = port_tags[3];
      assign tile_sof[TILE]   = port_tags[2];
      assign tile_eof[TILE]   = port_tags[1];
      assign tile_pad[TILE]   = port_tags[0];

      for (genvar j = 0; j < SPAN; j++) begin : g_pixel
        localparam int PIXEL = FIRST + j;

        if (PIXEL < 0 || PIXEL >= PIXELS) begin : g_edge
          assign tile_data[TILE][j] = 1'b0;
        end else begin : g_inside
          logic port_pixel;

          always_ff @(posedge clk) begin
            port_pixel <= column_data[PIXEL-LOW];
          end

          assign tile_data[TILE][j] = port_pixel;
        end
      end
    end
  end

endmodule
