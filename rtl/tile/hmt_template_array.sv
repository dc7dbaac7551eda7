// ----------------------------------------------------------------------------
// hmt_template_array.sv  Hit and miss masks matched at 16 positions
// ----------------------------------------------------------------------------

module hmt_template_array
  import hmt_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  input  logic                                    cfg_valid,
  input  logic [7:0]                              cfg_addr,
  input  logic [31:0]                             cfg_data,

  input  logic                                    window_valid,
  input  logic [WINDOW*(BEAT_PIXELS+2*APRON)-1:0] window,

  output logic                                    match_valid,
  output logic [TEMPLATES*BEAT_PIXELS-1:0]        match
);

  localparam int         SPAN          = BEAT_PIXELS + 2 * APRON;
  localparam logic [7:0] TEMPLATE_BASE = 8'h40;
  localparam int         LOW_BITS      = 32;
  localparam int         HIGH_BITS     = MASK_BITS - LOW_BITS;
  localparam int         GROUP_ROWS    = 4;
  localparam int         GROUP_BITS    = GROUP_ROWS * WINDOW;
  localparam int         GROUPS        = (MASK_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // Stage valids
  logic partial_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      match_valid   <= 1'b0;
    end else begin
      partial_valid <= window_valid;
      match_valid   <= partial_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Mask registers
  // ----------------------------------------------------------------------------

  logic [MASK_BITS-1:0] hit  [TEMPLATES];
  logic [MASK_BITS-1:0] miss [TEMPLATES];

  for (genvar t = 0; t < TEMPLATES; t++) begin : g_mask
    logic [3:0]           word_write;
    logic [3:0]           word_clk;
    logic [LOW_BITS-1:0]  hit_low;
    logic [HIGH_BITS-1:0] hit_high;
    logic [LOW_BITS-1:0]  miss_low;
    logic [HIGH_BITS-1:0] miss_high;

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign word_write[word] = cfg_valid & (cfg_addr == TEMPLATE_BASE + 8'(8 * t + word));

      hmt_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (word_write[word]),
        .test_enable (scan_en),
        .gated_clk   (word_clk[word])
      );
    end

    always_ff @(posedge word_clk[0])
      hit_low <= cfg_data;

    always_ff @(posedge word_clk[1])
      hit_high <= cfg_data[HIGH_BITS-1:0];

    always_ff @(posedge word_clk[2])
      miss_low <= cfg_data;

    always_ff @(posedge word_clk[3])
      miss_high <= cfg_data[HIGH_BITS-1:0];

    assign hit[t]  = {hit_high, hit_low};
    assign miss[t] = {miss_high, miss_low};
  end

  // ----------------------------------------------------------------------------
  // Matches
  // ----------------------------------------------------------------------------

  // Window seen by each position, bit 7 dy + dx
  logic [MASK_BITS-1:0] position_window [BEAT_PIXELS];

  for (genvar i = 0; i < BEAT_PIXELS; i++) begin : g_position_window
    for (genvar dy = 0; dy < WINDOW; dy++) begin : g_row
      assign position_window[i][dy*WINDOW +: WINDOW] = window[dy*SPAN + i +: WINDOW];
    end
  end

  // Partial ANDs over groups of window rows, then the final AND
  for (genvar t = 0; t < TEMPLATES; t++) begin : g_template
    logic                   partial_clk;
    logic                   match_clk;
    logic [BEAT_PIXELS-1:0] template_match;

    hmt_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (window_valid),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    hmt_clock_gate u_match_gate (
      .clk         (clk),
      .enable      (partial_valid),
      .test_enable (scan_en),
      .gated_clk   (match_clk)
    );

    for (genvar i = 0; i < BEAT_PIXELS; i++) begin : g_position
      logic [MASK_BITS-1:0] agree;
      logic [GROUPS-1:0]    partial_next;
      logic [GROUPS-1:0]    partial;

      assign agree = ~((hit[t] & ~position_window[i]) | (miss[t] & position_window[i]));

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int FIRST = g * GROUP_BITS;
        localparam int LAST  = FIRST + GROUP_BITS > MASK_BITS ? MASK_BITS - 1 : FIRST + GROUP_BITS - 1;

        assign partial_next[g] = &agree[LAST:FIRST];
      end

      always_ff @(posedge partial_clk)
        partial <= partial_next;

      always_ff @(posedge match_clk)
        template_match[i] <= &partial;
    end

    assign match[t*BEAT_PIXELS +: BEAT_PIXELS] = template_match;
  end

endmodule
