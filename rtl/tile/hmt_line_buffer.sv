// ----------------------------------------------------------------------------
// hmt_line_buffer.sv  Stripe line history and 7 x 22 window register
// ----------------------------------------------------------------------------

module hmt_line_buffer
  import hmt_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  input  logic                                    in_valid,
  input  logic [BEAT_PIXELS+2*APRON-1:0]          in_data,
  input  logic                                    in_sol,
  input  logic                                    in_sof,
  input  logic                                    in_eof,
  input  logic                                    in_pad,

  output logic                                    window_valid,
  output logic [WINDOW*(BEAT_PIXELS+2*APRON)-1:0] window,
  output logic                                    window_last_row
);

  localparam int SPAN      = BEAT_PIXELS + 2 * APRON;
  localparam int CENTRE    = APRON + 1;
  localparam int BEAT_BITS = $clog2(LINE_BEATS);

  // Line position
  logic [BEAT_BITS-1:0] beat;
  logic                 line_first_beat;
  logic                 line_last_beat;
  logic                 line_end;

  always_ff @(posedge clk) begin
    if (reset)
      beat <= '0;
    else if (in_valid)
      beat <= beat + 1'b1;
  end

  assign line_first_beat = beat == '0;
  assign line_last_beat  = beat == BEAT_BITS'(LINE_BEATS - 1);
  assign line_end        = in_valid & line_last_beat;

  // ----------------------------------------------------------------------------
  // Pixel history
  // ----------------------------------------------------------------------------

  // Every beat moves one place along a chain of seven lines, so that line
  // age a holds the beat of the same index from a lines back, with no read
  // multiplexer. Stage 0 of line a holds the beat that arrived 16 a - 15
  // beats ago.
  //
  // Each stage stores the complement of the stage before it, so odd stages
  // hold inverted pixels. The kit's flip-flops have only an inverting output,
  // and a chain of true values would need an inverter at every stage.
  logic [BEAT_PIXELS-1:0] in_pixels;
  logic [APRON-1:0]       history_tail;

  assign in_pixels = in_data[APRON +: BEAT_PIXELS];

  for (genvar age = 1; age <= WINDOW; age++) begin : g_line
    logic [BEAT_PIXELS-1:0] beats [LINE_BEATS];
    logic [BEAT_PIXELS-1:0] entry;
    logic                   line_clk;

    if (age == 1) begin : g_entry
      assign entry = in_pixels;
    end else begin : g_entry
      assign entry = ~g_line[age-1].beats[LINE_BEATS-1];
    end

    hmt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      beats[0] <= entry;
      for (int stage = 1; stage < LINE_BEATS; stage++)
        beats[stage] <= ~beats[stage-1];
    end

    // Last pixels of the previous beat of the oldest line
    if (age == WINDOW) begin : g_tail
      always_ff @(posedge line_clk)
        history_tail <= ~beats[LINE_BEATS-1][BEAT_PIXELS-1 -: APRON];
    end
  end

  // ----------------------------------------------------------------------------
  // Aprons
  // ----------------------------------------------------------------------------

  // The right apron of a line comes with its beat 0 and is last needed at
  // beat 15 of the seventh line after it, so eight are held. The left apron
  // comes with beat 15 and is last needed at beat 0 of the seventh line after
  // it, so seven are held.
  logic [APRON-1:0] apron_arriving;
  logic [APRON-1:0] apron_left  [1:WINDOW];
  logic [APRON-1:0] apron_right [1:WINDOW];
  logic             apron_clk;

  always_ff @(posedge clk) begin
    if (in_valid && in_sol)
      apron_arriving <= in_data[SPAN-1 -: APRON];
  end

  hmt_clock_gate u_apron_gate (
    .clk         (clk),
    .enable      (line_end),
    .test_enable (scan_en),
    .gated_clk   (apron_clk)
  );

  always_ff @(posedge apron_clk) begin
    apron_left[1]  <= in_data[APRON-1:0];
    apron_right[1] <= apron_arriving;
    for (int age = 2; age <= WINDOW; age++) begin
      apron_left[age]  <= apron_left[age-1];
      apron_right[age] <= apron_right[age-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Line tags
  // ----------------------------------------------------------------------------

  // Arriving line
  logic current_pad;
  logic current_parity;
  logic current_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_pad    <= 1'b1;
      current_parity <= 1'b0;
      current_last   <= 1'b0;
    end else if (in_valid && in_sol) begin
      current_pad    <= in_pad;
      current_parity <= current_parity ^ in_sof;
      current_last   <= in_eof;
    end
  end

  // Stored lines by age
  logic [WINDOW:1] line_pad;
  logic [WINDOW:1] line_parity;
  logic [CENTRE:1] line_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_pad    <= '1;
      line_parity <= '0;
      line_last   <= '0;
    end else if (line_end) begin
      line_pad    <= {line_pad[WINDOW-1:1], current_pad};
      line_parity <= {line_parity[WINDOW-1:1], current_parity};
      line_last   <= {line_last[CENTRE-1:1], current_last};
    end
  end

  // Rows seen by the centre row
  logic [WINDOW:1] row_enable;

  for (genvar age = 1; age <= WINDOW; age++) begin : g_row_enable
    assign row_enable[age] = ~line_pad[age] & ~line_pad[CENTRE] & (line_parity[age] ~^ line_parity[CENTRE]);
  end

  // ----------------------------------------------------------------------------
  // Window register
  // ----------------------------------------------------------------------------

  // Window row dy holds the line of age 7 - dy, tile columns 16 k - 3 to
  // 16 k + 18 of beat k.
  logic [WINDOW*SPAN-1:0] window_next;
  logic                   window_clk;

  for (genvar dy = 0; dy < WINDOW; dy++) begin : g_window_row
    localparam int AGE = WINDOW - dy;

    logic [APRON-1:0]       left;
    logic [APRON-1:0]       right;
    logic [APRON-1:0]       previous;
    logic [BEAT_PIXELS-1:0] centre;
    logic [APRON-1:0]       next;

    if (AGE == WINDOW) begin : g_previous
      assign previous = history_tail;
    end else begin : g_previous
      assign previous = g_line[AGE+1].beats[0][BEAT_PIXELS-1 -: APRON];
    end

    assign centre = ~g_line[AGE].beats[LINE_BEATS-1];
    assign next   = g_line[AGE].beats[LINE_BEATS-2][APRON-1:0];

    assign left  = line_first_beat ? apron_left[AGE]  : previous;
    assign right = line_last_beat  ? apron_right[AGE] : next;

    assign window_next[dy*SPAN +: SPAN] = {right, centre, left} & {SPAN{row_enable[AGE]}};
  end

  hmt_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk)
    window <= window_next;

  always_ff @(posedge clk) begin
    if (reset)
      window_valid <= 1'b0;
    else
      window_valid <= in_valid & ~line_pad[CENTRE];
  end

  always_ff @(posedge clk)
    window_last_row <= line_last[CENTRE];

endmodule
