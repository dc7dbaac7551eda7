// ----------------------------------------------------------------------------
// hmt_run_scan.sv  Kept runs of each class ahead of the class FIFO
// ----------------------------------------------------------------------------

module hmt_run_scan
  import hmt_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               cfg_valid,
  input  logic [7:0]                         cfg_addr,
  input  logic [31:0]                        cfg_data,

  input  logic                               cls_valid,
  input  logic [CLASSES*BEAT_PIXELS-1:0]     cls_hits,
  input  logic [$clog2(LINE_BEATS)-1:0]      cls_beat,
  input  logic [ROW_BITS-1:0]                cls_row,
  input  logic                               cls_last_row,

  output logic                               entry_valid,
  output logic [CLASSES*BEAT_PIXELS-1:0]     entry_hits,
  output logic [CLASSES-1:0]                 entry_carried,
  output logic [CLASSES*COL_BITS-1:0]        entry_start,
  output logic [ROW_BITS-1:0]                entry_row,
  output logic [$clog2(LINE_BEATS)-1:0]      entry_beat,
  output logic                               entry_frame_end,

  output logic                               busy
);

  localparam int         BEAT_BITS     = $clog2(LINE_BEATS);
  localparam int         OFFSET_BITS   = $clog2(BEAT_PIXELS);
  localparam int         LENGTH_BITS   = 9;
  localparam int         NEED_BITS     = LENGTH_BITS + 1;
  localparam logic [7:0] RUN_MIN_BASE  = 8'h10;

  // ----------------------------------------------------------------------------
  // Least kept lengths
  // ----------------------------------------------------------------------------

  logic [LENGTH_BITS-1:0] run_min [CLASSES];

  for (genvar c = 0; c < CLASSES; c++) begin : g_run_min
    logic                   run_min_clk;
    logic [LENGTH_BITS-1:0] length;

    hmt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset | (cfg_valid & (cfg_addr == RUN_MIN_BASE + 8'(c)))),
      .test_enable (scan_en),
      .gated_clk   (run_min_clk)
    );

    always_ff @(posedge run_min_clk) begin
      if (reset)
        length <= LENGTH_BITS'(1);
      else
        length <= cfg_data[LENGTH_BITS-1:0];
    end

    assign run_min[c] = length;
  end

  // ----------------------------------------------------------------------------
  // Run ends and kept ends
  // ----------------------------------------------------------------------------

  // Open run of each class, carried from the previous beat of the row.
  // need is RUN_MIN - 1 - its length so far, negative once it is long enough.
  logic [CLASSES-1:0]             open;
  logic [COL_BITS-1:0]            open_start [CLASSES];
  logic [NEED_BITS-1:0]           open_need  [CLASSES];

  logic                           row_end;
  logic [CLASSES-1:0]             open_next;
  logic [COL_BITS-1:0]            start_next [CLASSES];
  logic [NEED_BITS-1:0]           need_next  [CLASSES];
  logic [CLASSES*BEAT_PIXELS-1:0] kept_end_next;
  logic [CLASSES-1:0]             carried_end_next;

  assign row_end = cls_beat == BEAT_BITS'(LINE_BEATS - 1);

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [BEAT_PIXELS-1:0] hits;
      logic [BEAT_PIXELS-1:0] ends;
      logic [BEAT_PIXELS-1:0] lead;
      logic [BEAT_PIXELS-1:0] needed;
      logic [BEAT_PIXELS-1:0] tail;
      logic [BEAT_PIXELS-1:0] pair;
      logic [BEAT_PIXELS-1:0] quad;
      logic [BEAT_PIXELS-1:0] octet;
      logic [BEAT_PIXELS-1:0] window;
      logic [3:0]             span;
      logic                   keep_all;
      logic                   keep_none;
      logic                   lead_kept;
      logic                   continued;
      logic [OFFSET_BITS-1:0] tail_start;

      hits = cls_hits[c*BEAT_PIXELS +: BEAT_PIXELS];

      // Ends inside the beat, and at the row's last column
      ends = hits & ~(hits >> 1);
      ends[BEAT_PIXELS-1] = hits[BEAT_PIXELS-1] & row_end;

      // A run that begins in this beat is kept where the RUN_MIN columns up
      // to its end are all hits. The window is composed from the binary
      // digits of RUN_MIN - 1.
      keep_all  = run_min[c] <= LENGTH_BITS'(1);
      keep_none = run_min[c] > LENGTH_BITS'(BEAT_PIXELS);
      span      = run_min[c][3:0] - 4'd1;
      pair      = hits & (hits << 1);
      quad      = pair & (pair << 2);
      octet     = quad & (quad << 4);
      window    = hits;
      if (span[0])
        window = window & (hits << 1);
      if (span[1])
        window = window & (pair << (2'd1 + span[0]));
      if (span[2])
        window = window & (quad << (3'd1 + span[1:0]));
      if (span[3])
        window = window & (octet << (4'd1 + span[2:0]));
      if (keep_none)
        window = '0;
      else if (keep_all)
        window = hits;

      // Block at column 0 continuing the open run: kept when its columns 0
      // to need are all hits
      lead = hits;
      for (int step = 1; step < BEAT_PIXELS; step = step * 2)
        lead = lead & ~(~lead << step);
      for (int i = 0; i < BEAT_PIXELS; i++)
        needed[i] = OFFSET_BITS'(i) <= open_need[c][OFFSET_BITS-1:0];
      lead_kept = open_need[c][NEED_BITS-1]
                | (open_need[c][NEED_BITS-2:OFFSET_BITS] == '0 && (hits | ~needed) == '1);

      for (int i = 0; i < BEAT_PIXELS; i++)
        kept_end_next[c*BEAT_PIXELS + i] = ends[i] & ((open[c] & lead[i]) ? lead_kept : window[i]);
      carried_end_next[c] = open[c] & ~hits[0] & open_need[c][NEED_BITS-1];

      // Run left open at column 15
      tail = hits;
      for (int step = 1; step < BEAT_PIXELS; step = step * 2)
        tail = tail & ~(~tail >> step);
      tail_start = '0;
      for (int i = 1; i < BEAT_PIXELS; i++)
        if (tail[i] & ~hits[i-1])
          tail_start = tail_start | OFFSET_BITS'(i);
      continued = open[c] & lead[BEAT_PIXELS-1];

      open_next[c]  = hits[BEAT_PIXELS-1] & ~row_end;
      start_next[c] = continued ? open_start[c] : {cls_beat, tail_start};
      need_next[c]  = continued
                    ? open_need[c] - NEED_BITS'(BEAT_PIXELS)
                    : NEED_BITS'(run_min[c]) - NEED_BITS'(BEAT_PIXELS + 1) + NEED_BITS'(tail_start);
    end
  end

  // ----------------------------------------------------------------------------
  // Scan register
  // ----------------------------------------------------------------------------

  logic                           scan_valid;
  logic [CLASSES*BEAT_PIXELS-1:0] scan_hits;
  logic [CLASSES*BEAT_PIXELS-1:0] scan_kept_end;
  logic [CLASSES-1:0]             scan_carried_end;
  logic [CLASSES-1:0]             scan_open;
  logic [CLASSES*COL_BITS-1:0]    scan_start;
  logic [ROW_BITS-1:0]            scan_row;
  logic [BEAT_BITS-1:0]           scan_beat;
  logic                           scan_frame_end;
  logic                           beat_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_valid <= 1'b0;
      open       <= '0;
    end else begin
      scan_valid <= cls_valid;
      if (cls_valid)
        open <= open_next;
    end
  end

  hmt_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (cls_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    scan_hits        <= cls_hits;
    scan_kept_end    <= kept_end_next;
    scan_carried_end <= carried_end_next;
    scan_open        <= open;
    scan_row         <= cls_row;
    scan_beat        <= cls_beat;
    scan_frame_end   <= cls_last_row & row_end;
    for (int c = 0; c < CLASSES; c++) begin
      scan_start[c*COL_BITS +: COL_BITS] <= open_start[c];
      open_start[c]                      <= start_next[c];
      open_need[c]                       <= need_next[c];
    end
  end

  // ----------------------------------------------------------------------------
  // Entry
  // ----------------------------------------------------------------------------

  // Hits of kept runs that end in this beat. Each kept end is spread back
  // over its run by a segmented suffix scan of four steps.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [BEAT_PIXELS-1:0] kept;
      logic [BEAT_PIXELS-1:0] joined;

      kept   = scan_kept_end[c*BEAT_PIXELS +: BEAT_PIXELS];
      joined = scan_hits[c*BEAT_PIXELS +: BEAT_PIXELS] >> 1;
      for (int step = 1; step < BEAT_PIXELS; step = step * 2) begin
        kept   = kept | (joined & (kept >> step));
        joined = joined & (joined >> step);
      end

      entry_hits[c*BEAT_PIXELS +: BEAT_PIXELS] = scan_hits[c*BEAT_PIXELS +: BEAT_PIXELS] & kept;
      entry_carried[c] = (scan_open[c] & scan_hits[c*BEAT_PIXELS] & kept[0]) | scan_carried_end[c];
    end
  end

  assign entry_valid     = scan_valid & (|scan_kept_end | |scan_carried_end | scan_frame_end);
  assign entry_start     = scan_start;
  assign entry_row       = scan_row;
  assign entry_beat      = scan_beat;
  assign entry_frame_end = scan_frame_end;

  assign busy = scan_valid;

endmodule
