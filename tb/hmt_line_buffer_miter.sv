// ----------------------------------------------------------------------------
// hmt_line_buffer_miter.sv  Line buffer against release 2.1's unit
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hmt_line_buffer_miter;
  import hmt_pkg::*;

  localparam int SPAN        = BEAT_PIXELS + 2 * APRON;
  localparam int WINDOW_BITS = WINDOW * SPAN;

  // Gap modes
  localparam int GAP_NONE   = 0;
  localparam int GAP_SPARSE = 1;
  localparam int GAP_BURSTY = 2;
  localparam int GAP_LONG   = 3;

  // Reset inputs
  localparam int RESET_TILE  = 0;
  localparam int RESET_FREE  = 1;
  localparam int RESET_MIXED = 2;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                   clk = 1'b0;
  logic                   reset;
  logic                   scan_en;
  logic                   in_valid;
  logic [SPAN-1:0]        in_data;
  logic                   in_sol;
  logic                   in_sof;
  logic                   in_eof;
  logic                   in_pad;

  logic                   lowpower_window_valid;
  logic [WINDOW_BITS-1:0] lowpower_window;
  logic                   lowpower_window_last_row;
  logic                   reference_window_valid;
  logic [WINDOW_BITS-1:0] reference_window;
  logic                   reference_window_last_row;

  hmt_line_buffer u_lowpower (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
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
    .scan_en         (scan_en),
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
  // Run settings and random source
  // ==========================================================================

  longint      seed;
  longint      cycles;
  int          reset_inputs;
  string       reset_inputs_name;
  logic [63:0] random_state;

  // A generator of the bench's own keeps the streams of a seed the same in
  // every simulator.
  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(draw() % 32'(limit));
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit coin();
    return draw() >= 32'h8000_0000;
  endfunction

  function automatic bit chance(input int per_thousand);
    return below(1000) < per_thousand;
  endfunction

  function automatic logic [SPAN-1:0] random_span();
    return SPAN'(draw());
  endfunction

  // ==========================================================================
  // Counts and coverage
  // ==========================================================================

  longint cycle;
  longint lines;
  longint frames;
  longint resets;
  longint values_compared;
  longint windows_valid_compared;
  longint last_rows_seen;
  longint unknown_reference_bits;
  longint beats_at        [LINE_BEATS];
  longint gaps_before     [LINE_BEATS];
  longint gap_mode_cycles [4];
  longint pad_lines;
  longint pad_lines_random;
  longint pad_lines_before_frame;
  longint pad_lines_after_frame;
  longint pad_lines_in_frame;
  longint frame_starts;
  longint frame_ends;
  longint one_line_frames;
  longint short_frames;
  longint long_frames;
  longint headless_frames;
  int     longest_frame;
  longint resets_mid_line;
  longint resets_mid_frame;
  longint resets_on_beat;
  longint resets_on_last_beat;
  longint resets_short;
  longint resets_free;

  // ==========================================================================
  // Stream plan
  // ==========================================================================

  // A block is an idle spell, padding lines, one frame and padding lines, all
  // under one gap mode.
  int gap_mode;
  int gap_left;
  int burst_left;
  int idle_left;
  int pads_before;
  int pads_after;
  int frame_left;
  int frame_row;
  int frame_length;
  int pad_in_frame_chance;
  int reset_chance;
  bit frame_open;
  bit frame_headless;

  // Line in progress
  bit line_open;
  int line_beat;
  bit line_pad;
  bit line_sof;
  bit line_eof;
  bit line_zero;

  // Reset in progress, and one that waits for a line's last beat
  int reset_left;
  bit reset_first;
  int reset_mode;
  bit reset_waiting;

  function automatic void plan_block(input bit after_reset);
    int kind;

    kind       = below(100);
    gap_mode   = below(4);
    gap_left   = 0;
    burst_left = between(1, 24);
    idle_left  = chance(300) ? between(1, 60) : 0;

    if (kind < 55)
      frame_length = between(1, 8);
    else if (kind < 80)
      frame_length = between(9, 40);
    else
      frame_length = between(41, 400);

    pads_before = chance(300) ? between(1, 4) : 0;
    pads_after  = chance(600) ? between(1, 4) : (chance(100) ? between(5, 9) : 0);

    // Chances per thousand lines and per thousand cycles. The top never puts
    // a padding line inside a frame, but the tags must mask one all the same.
    pad_in_frame_chance = chance(100) ? 50 : 0;
    reset_chance        = chance(150) ? 2 : 0;

    // A frame that goes on after a reset, with no row 0
    frame_headless = after_reset && chance(100);
    frame_left     = frame_length;
    frame_row      = frame_headless ? between(1, 50) : 0;
    frame_open     = 1'b0;
  endfunction

  // The next line of the plan; a new block starts when the plan is spent
  function automatic void next_line();
    line_open = 1'b1;
    line_beat = 0;
    line_sof  = 1'b0;
    line_eof  = 1'b0;
    line_pad  = 1'b1;
    line_zero = 1'b1;

    forever begin
      if (pads_before > 0) begin
        pads_before--;
        pad_lines_before_frame++;
        break;
      end

      if (frame_left > 0) begin
        if (frame_open && chance(pad_in_frame_chance)) begin
          pad_lines_in_frame++;
          break;
        end
        line_pad  = 1'b0;
        line_zero = 1'b0;
        line_sof  = (frame_row == 0);
        line_eof  = (frame_left == 1);
        if (line_sof)
          frame_starts++;
        if (line_eof)
          frame_ends++;
        if (!frame_open) begin
          frames++;
          if (frame_headless)
            headless_frames++;
          else if (frame_length == 1)
            one_line_frames++;
          if (frame_length <= 8)
            short_frames++;
          else
            long_frames++;
          if (frame_length > longest_frame)
            longest_frame = frame_length;
        end
        frame_open = (frame_left > 1);
        frame_row++;
        frame_left--;
        break;
      end

      if (pads_after > 0) begin
        pads_after--;
        pad_lines_after_frame++;
        break;
      end

      plan_block(1'b0);
    end

    // Half the padding lines carry random pixels, which no window may show
    if (line_pad) begin
      pad_lines++;
      if (chance(500)) begin
        line_zero = 1'b0;
        pad_lines_random++;
      end
    end
    lines++;
  endfunction

  // Whether the stream sends a beat this cycle, by the block's gap mode
  function automatic bit stream_beat();
    if (idle_left > 0) begin
      idle_left--;
      return 1'b0;
    end

    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end

    case (gap_mode)
      GAP_SPARSE:
        if (chance(80))
          gap_left = between(1, 3);
      GAP_BURSTY:
        if (burst_left == 0) begin
          gap_left   = between(1, 20);
          burst_left = between(1, 24);
        end else
          burst_left--;
      GAP_LONG:
        if (chance(4))
          gap_left = between(30, 600);
      default: ;
    endcase

    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Inputs of a cycle
  // ==========================================================================

  // Tags and data outside a valid beat are random, as are the tags on beats
  // other than beat 0.
  task automatic drive_idle();
    in_valid = 1'b0;
    in_data  = random_span();
    in_sol   = coin();
    in_sof   = coin();
    in_eof   = coin();
    in_pad   = coin();
  endtask

  task automatic drive_beat();
    if (!line_open)
      next_line();

    beats_at[line_beat]++;
    in_valid = 1'b1;
    in_data  = line_zero ? '0 : random_span();
    in_sol   = (line_beat == 0);
    if (line_beat == 0) begin
      in_sof = line_sof;
      in_eof = line_eof;
      in_pad = line_pad;
    end else begin
      in_sof = coin();
      in_eof = coin();
      in_pad = coin();
    end

    line_beat++;
    if (line_beat == LINE_BEATS)
      line_open = 1'b0;
  endtask

  task automatic drive_stream();
    gap_mode_cycles[gap_mode]++;
    if (stream_beat())
      drive_beat();
    else begin
      gaps_before[line_open ? line_beat : 0]++;
      drive_idle();
    end
  endtask

  // A reset drops the line and the frame in progress, and the stream starts
  // again with a new block. In the tile the unit's in_valid can be 1 only on
  // the first cycle of a reset, from the beat sent just before it; free
  // resets also take random beats and any length.
  task automatic start_reset();
    resets++;
    if (line_open && line_beat > 0)
      resets_mid_line++;
    if (frame_open)
      resets_mid_frame++;

    case (reset_inputs)
      RESET_TILE: reset_mode = RESET_TILE;
      RESET_FREE: reset_mode = RESET_FREE;
      default:    reset_mode = chance(500) ? RESET_FREE : RESET_TILE;
    endcase

    if (reset_mode == RESET_FREE) begin
      resets_free++;
      reset_left = chance(500) ? between(1, 7) : between(8, 16);
    end else
      reset_left = between(8, 16);
    if (reset_left < 8)
      resets_short++;
    reset_first = 1'b1;
  endtask

  task automatic drive_reset();
    bit last_beat_due;

    last_beat_due = line_open && line_beat == LINE_BEATS - 1;
    reset         = 1'b1;
    if (reset_mode == RESET_FREE) begin
      drive_idle();
      in_valid = coin();
    end else if (reset_first && stream_beat())
      drive_beat();
    else
      drive_idle();
    if (reset_first && in_valid) begin
      resets_on_beat++;
      if (last_beat_due)
        resets_on_last_beat++;
    end
    reset_first = 1'b0;

    reset_left--;
    if (reset_left == 0) begin
      line_open = 1'b0;
      plan_block(1'b1);
    end
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // From power-on the reference's window and last-row flag are unknown until
  // its first valid beat after the first reset, and only its known bits are
  // compared until then. After that an unknown bit of the reference fails,
  // since the stream can no longer explain it.
  bit reference_settled;

  task automatic fail(input string message);
    $display("MITER FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "miter difference");
  endtask

  function automatic int first_difference(input logic [WINDOW_BITS-1:0] a, input logic [WINDOW_BITS-1:0] b);
    for (int bit_index = 0; bit_index < WINDOW_BITS; bit_index++)
      if (a[bit_index] !== b[bit_index])
        return bit_index;
    return -1;
  endfunction

  task automatic compare_window();
    logic [WINDOW_BITS-1:0] known;
    int                     bit_index;

    if (!reference_settled) begin
      for (int index = 0; index < WINDOW_BITS; index++)
        known[index] = !$isunknown(reference_window[index]);
      unknown_reference_bits += $countones(~known);
    end else begin
      if ($isunknown(reference_window))
        fail($sformatf("window of the reference is unknown: %h", reference_window));
      known = '1;
    end

    if ((lowpower_window & known) !== (reference_window & known)) begin
      bit_index = first_difference(lowpower_window & known, reference_window & known);
      fail($sformatf("window lowpower %h reference %h, first at bit %0d (row %0d, column %0d)",
                     lowpower_window, reference_window, bit_index, bit_index / SPAN, bit_index % SPAN));
    end
  endtask

  task automatic compare_outputs();
    if ($isunknown(reference_window_valid))
      fail($sformatf("window_valid of the reference is unknown: %b", reference_window_valid));
    if (lowpower_window_valid !== reference_window_valid)
      fail($sformatf("window_valid lowpower %b reference %b", lowpower_window_valid, reference_window_valid));

    if ($isunknown(reference_window_last_row)) begin
      if (reference_settled)
        fail($sformatf("window_last_row of the reference is unknown: %b", reference_window_last_row));
      unknown_reference_bits++;
    end else if (lowpower_window_last_row !== reference_window_last_row)
      fail($sformatf("window_last_row lowpower %b reference %b", lowpower_window_last_row,
                     reference_window_last_row));

    compare_window();

    values_compared += 3;
    if (reference_window_valid)
      windows_valid_compared++;
    if (reference_window_last_row === 1'b1)
      last_rows_seen++;
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic require(input string name, input longint count);
    if (count == 0)
      fail($sformatf("coverage: %s was never reached", name));
  endtask

  task automatic summary();
    string beats;
    string gaps;

    beats = "";
    gaps  = "";
    for (int index = 0; index < LINE_BEATS; index++) begin
      beats = {beats, $sformatf(" %0d", beats_at[index])};
      gaps  = {gaps, $sformatf(" %0d", gaps_before[index])};
    end

    $display("MITER COVERAGE beats by index%s", beats);
    $display("MITER COVERAGE gaps before beat index%s", gaps);
    $display("MITER COVERAGE gap mode cycles none %0d sparse %0d bursty %0d long %0d",
             gap_mode_cycles[GAP_NONE], gap_mode_cycles[GAP_SPARSE], gap_mode_cycles[GAP_BURSTY],
             gap_mode_cycles[GAP_LONG]);
    $display("MITER COVERAGE first beat %0d last beat %0d gap on last beat %0d pad lines %0d (random data %0d, before frame %0d, after frame %0d, in frame %0d)",
             beats_at[0], beats_at[LINE_BEATS-1], gaps_before[LINE_BEATS-1], pad_lines, pad_lines_random,
             pad_lines_before_frame, pad_lines_after_frame, pad_lines_in_frame);
    $display("MITER COVERAGE frame starts %0d frame ends %0d one-line frames %0d short frames %0d long frames %0d (longest %0d lines) headless frames %0d",
             frame_starts, frame_ends, one_line_frames, short_frames, long_frames, longest_frame, headless_frames);
    $display("MITER COVERAGE resets %0d mid-line %0d mid-frame %0d beat on first cycle %0d (last beat %0d) shorter than 8 %0d free inputs %0d",
             resets, resets_mid_line, resets_mid_frame, resets_on_beat, resets_on_last_beat, resets_short, resets_free);
    $display("MITER COVERAGE windows valid %0d last rows %0d unknown reference bits before settling %0d",
             windows_valid_compared, last_rows_seen, unknown_reference_bits);

    for (int index = 0; index < LINE_BEATS; index++)
      require($sformatf("a valid beat %0d", index), beats_at[index]);
    require("a gap before the last beat of a line", gaps_before[LINE_BEATS-1]);
    require("gap mode none", gap_mode_cycles[GAP_NONE]);
    require("gap mode sparse", gap_mode_cycles[GAP_SPARSE]);
    require("gap mode bursty", gap_mode_cycles[GAP_BURSTY]);
    require("gap mode long", gap_mode_cycles[GAP_LONG]);
    require("a padding line before a frame", pad_lines_before_frame);
    require("a padding line after a frame", pad_lines_after_frame);
    require("a padding line inside a frame", pad_lines_in_frame);
    require("a padding line of random data", pad_lines_random);
    require("a frame start", frame_starts);
    require("a frame end", frame_ends);
    require("a one-line frame", one_line_frames);
    require("a long frame", long_frames);
    require("a reset in the middle of a line", resets_mid_line);
    require("a reset in the middle of a frame", resets_mid_frame);
    require("a reset with a beat on its first cycle", resets_on_beat);
    require("a reset with a line's last beat on its first cycle", resets_on_last_beat);
    require("a valid window", windows_valid_compared);
    require("a last row", last_rows_seen);
    if (reset_inputs != RESET_TILE)
      require("a reset shorter than 8 cycles", resets_short);

    $display("MITER PASS cycles %0d lines %0d frames %0d resets %0d values compared %0d seed %0d reset inputs %s",
             cycle, lines, frames, resets, values_compared, seed, reset_inputs_name);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial
    forever #1 clk = ~clk;

  // The first rising edge samples reset at 1, and every falling edge from
  // then on compares the outputs of the edge before it.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000000;
    if (!$value$plusargs("reset_inputs=%s", reset_inputs_name))
      reset_inputs_name = "mixed";
    case (reset_inputs_name)
      "tile":  reset_inputs = RESET_TILE;
      "free":  reset_inputs = RESET_FREE;
      "mixed": reset_inputs = RESET_MIXED;
      default: begin
        $display("MITER FAIL: +reset_inputs=%s is not tile, free or mixed", reset_inputs_name);
        $fatal(1, "bad plusarg");
      end
    endcase
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (random_state == '0)
      random_state = 64'h1;
    $display("run hmt_line_buffer_miter: seed %0d, %0d cycles, reset inputs %s", seed, cycles, reset_inputs_name);

    cycle             = 0;
    reference_settled = 1'b0;
    scan_en           = 1'b0;
    reset             = 1'b1;
    longest_frame     = 0;
    drive_idle();
    in_valid = 1'b0;
    plan_block(1'b0);

    reset_mode  = RESET_TILE;
    reset_left  = 10;
    reset_first = 1'b0;
    resets      = 1;
  end

  always @(negedge clk) begin
    bit reset_now;

    cycle++;
    if (in_valid)
      reference_settled = 1'b1;
    compare_outputs();
    if (cycle == cycles) begin
      summary();
      $finish;
    end

    if (reset_left > 0)
      drive_reset();
    else begin
      reset     = 1'b0;
      reset_now = 1'b0;

      // A reset starts at once, or waits for the last beat of a line
      if (!reset_waiting && reset_chance > 0 && chance(reset_chance)) begin
        reset_now     = chance(700);
        reset_waiting = !reset_now;
      end
      if (reset_waiting && line_open && line_beat == LINE_BEATS - 1) begin
        reset_now     = 1'b1;
        reset_waiting = 1'b0;
      end

      if (reset_now) begin
        start_reset();
        drive_reset();
      end else
        drive_stream();
    end
  end

endmodule
