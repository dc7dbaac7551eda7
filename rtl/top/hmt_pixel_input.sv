// ----------------------------------------------------------------------------
// hmt_pixel_input.sv  Pixel port, frame counting and padding lines
// ----------------------------------------------------------------------------

module hmt_pixel_input
  import hmt_pkg::*;
(
  input  logic                         clk,
  input  logic                         port_reset,
  input  logic                         core_reset,

  // Pixel port
  input  logic [TILES*BEAT_PIXELS-1:0] pix_data,
  input  logic                         pix_valid,
  input  logic                         pix_sol,
  input  logic                         pix_sof,
  output logic                         pix_ready,

  // Tile flow control
  input  logic [TILES-1:0]             tile_ready,

  // Registers
  input  logic                         ctrl_enable_next,
  input  logic [ROW_BITS-1:0]          last_line,
  output logic                         line_error,
  output logic                         frame_error,
  output logic                         frame_start,
  output logic                         frame_end,
  output logic                         frame_active,
  output logic                         input_quiet,

  // Beats to the distribution
  output logic                         beat_valid,
  output logic                         beat_sol,
  output logic                         beat_sof,
  output logic                         beat_eof,
  output logic                         beat_pad,
  output logic [TILES*BEAT_PIXELS-1:0] beat_data
);

  localparam int                   PIXELS     = TILES * BEAT_PIXELS;
  localparam int                   EAST_FIRST = TILES / 2;
  localparam int                   BEAT_BITS  = $clog2(LINE_BEATS);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT  = BEAT_BITS'(LINE_BEATS - 1);
  localparam logic [2:0]           PAD_LINES  = 3'd4;

  // --------------------------------------------------------------------------
  // Tile ready
  // --------------------------------------------------------------------------

  // Ready loop, counted for the east tiles: in_ready falls at edge E,
  // tile_ready_q at E+1, east_ready_q at E+2 and pix_ready at E+3. A beat
  // accepted at edge A, or a padding beat sent in its place, is on the tile
  // port from A+5 (port register, four stages along the spine, tile port
  // register), so the beats accepted from E-5 to E+3 reach the tile after E:
  // at most 9, against the 12 that a tile takes. The west tiles skip
  // east_ready_q and see 8.
  logic [TILES-1:0] tile_ready_q;
  logic             east_ready_q;
  logic             ready_next;
  logic             ready_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_ready_q <= '0;
      east_ready_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      tile_ready_q <= tile_ready;
      east_ready_q <= &tile_ready_q[TILES-1:EAST_FIRST];
      ready_q      <= ready_next;
    end
  end

  assign ready_next = &tile_ready_q[EAST_FIRST-1:0] & east_ready_q;

  // --------------------------------------------------------------------------
  // Frame counting
  // --------------------------------------------------------------------------

  logic                 transfer;
  logic                 counted;
  logic                 searching;
  logic                 in_frame;
  logic [BEAT_BITS-1:0] beat;
  logic [ROW_BITS-1:0]  line;
  logic                 first_line;
  logic                 final_line;
  logic                 frame_first;
  logic                 frame_last;
  logic                 in_frame_next;
  logic                 enable_next;

  // The position counters stay at beat 0 of line 0 while searching, so the
  // first beat with pix_sof is counted like the first beat of any frame.
  assign transfer      = pix_valid & pix_ready;
  assign counted       = transfer & (!searching | pix_sof);
  assign first_line    = (line == '0);
  assign final_line    = (line == last_line);
  assign frame_first   = counted & (beat == '0) & first_line;
  assign frame_last    = counted & (beat == LAST_BEAT) & final_line;
  assign in_frame_next = (in_frame | frame_first) & !frame_last;
  assign enable_next   = ctrl_enable_next | in_frame_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      searching <= 1'b1;
      in_frame  <= 1'b0;
      beat      <= '0;
      line      <= '0;
    end else begin
      searching <= !enable_next | (searching & !counted);
      in_frame  <= in_frame_next;
      if (counted) begin
        beat <= beat + 1'b1;
      end
      if (counted & (beat == LAST_BEAT)) begin
        line <= final_line ? '0 : line + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Padding lines
  // --------------------------------------------------------------------------

  logic [2:0]           trailing_due;
  logic                 pad_active;
  logic [BEAT_BITS-1:0] pad_beat;
  logic                 pad_start;
  logic                 pad_emit;
  logic                 pad_done;
  logic                 pad_active_next;

  // A padding line starts in a cycle with no transfer, so it takes the slot
  // that the missing beat leaves, and pix_ready is 0 for its other 15 beats.
  // Its beats wait for the tiles like input beats.
  assign pad_start       = (trailing_due != '0) & !pad_active & ready_q & !transfer;
  assign pad_emit        = pad_start | (pad_active & ready_q);
  assign pad_done        = pad_active & ready_q & (pad_beat == LAST_BEAT);
  assign pad_active_next = pad_start | (pad_active & !pad_done);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      trailing_due <= '0;
      pad_active   <= 1'b0;
      pad_beat     <= '0;
    end else begin
      if (frame_last) begin
        trailing_due <= PAD_LINES;
      end else if (frame_first) begin
        trailing_due <= '0;
      end else if (pad_start) begin
        trailing_due <= trailing_due - 1'b1;
      end
      pad_active <= pad_active_next;
      if (pad_emit) begin
        pad_beat <= pad_beat + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (port_reset) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_next & enable_next & !pad_active_next;
    end
  end

  logic              beat_valid_q;
  logic              beat_pad_q;
  logic              beat_sol_q;
  logic              beat_sof_q;
  logic              beat_eof_q;
  logic              marker_sol_q;
  logic              marker_sof_q;
  logic [PIXELS-1:0] pixels_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid_q <= 1'b0;
      beat_pad_q   <= 1'b0;
    end else begin
      beat_valid_q <= counted | pad_emit;
      beat_pad_q   <= pad_emit;
    end
  end

  always_ff @(posedge clk) begin
    beat_sol_q   <= pad_emit ? (pad_beat == '0) : (beat == '0);
    beat_sof_q   <= !pad_emit & first_line;
    beat_eof_q   <= !pad_emit & final_line;
    marker_sol_q <= pix_sol;
    marker_sof_q <= pix_sof;
    pixels_q     <= pix_data;
  end

  // --------------------------------------------------------------------------
  // Marker checks and frame events
  // --------------------------------------------------------------------------

  logic counted_q;

  assign counted_q = beat_valid_q & !beat_pad_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_error  <= 1'b0;
      frame_error <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      line_error  <= counted_q & (marker_sol_q != beat_sol_q);
      frame_error <= counted_q & (marker_sof_q != (beat_sol_q & beat_sof_q));
      frame_start <= frame_first;
      frame_end   <= frame_last;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign beat_valid   = beat_valid_q;
  assign beat_sol     = beat_sol_q;
  assign beat_sof     = beat_sof_q;
  assign beat_eof     = beat_eof_q;
  assign beat_pad     = beat_pad_q;
  assign beat_data    = pixels_q & {PIXELS{!beat_pad_q}};
  assign frame_active = in_frame;
  assign input_quiet  = !in_frame & (trailing_due == '0) & !pad_active;

endmodule
