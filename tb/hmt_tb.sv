// ----------------------------------------------------------------------------
// hmt_tb.sv  Self-checking top-level testbench of Calambac-HMT
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hmt_tb;

  // ==========================================================================
  // Sizes, registers and limits
  // ==========================================================================

  localparam int TILES         = 8;
  localparam int CLASSES       = 4;
  localparam int LINE_BEATS    = 16;
  localparam int TEMPLATES     = 11;

  localparam int CONFIG_DEPTH  = 4096;
  localparam int IMAGE_DEPTH   = 131072;
  localparam int EXPECT_DEPTH  = 131072;
  localparam int TILE_RECORDS  = 32768;
  localparam int STATUS_WORDS  = 11;
  localparam int COUNT_LIMIT   = 65535;

  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_FRAME_LINES  = 12'h008;
  localparam logic [11:0] ADDR_LINE_ERRORS  = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h010;
  localparam logic [11:0] ADDR_FRAME_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_INFO         = 12'h018;
  localparam logic [11:0] ADDR_DROPPED      = 12'h020;
  localparam logic [11:0] ADDR_RUN_MIN      = 12'h040;
  localparam logic [11:0] ADDR_TEMPLATE     = 12'h100;

  localparam int STATUS_IDLE      = 0;
  localparam int STATUS_LINE_ERR  = 1;
  localparam int STATUS_FRAME_ERR = 2;
  localparam int STATUS_OVERFLOW  = 3;
  localparam int STATUS_ACTIVE    = 4;

  // APB outcomes a check accepts
  localparam int APB_OK     = 0;
  localparam int APB_ERROR  = 1;
  localparam int APB_EITHER = 2;

  // Record sink modes
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;

  // Input pause modes
  localparam int PAUSE_NONE         = 0;
  localparam int PAUSE_AFTER_LINE_0 = 1;

  localparam real PCLK_NS          = 5.0;
  localparam real PCLK_PHASE_NS    = 1.234;
  localparam int  APB_TIMEOUT      = 400;
  localparam longint IDLE_AFTER_LAST = 64;
  localparam int  SYNC_EDGES       = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic [127:0]  pix_data;
  logic          pix_valid;
  logic          pix_sol;
  logic          pix_sof;
  logic          pix_ready;
  logic [63:0]   rec_tdata;
  logic          rec_tvalid;
  logic          rec_tready;
  logic          pclk;
  logic          presetn;
  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en;
  logic          test_mode;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

  hmt_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_sol     (pix_sol),
    .pix_sof     (pix_sof),
    .pix_ready   (pix_ready),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       step;
  int          seed;
  real         period_ns;
  real         core_reset_ns;
  real         apb_reset_ns;
  bit          clocks_running = 1'b0;
  bit          checks_armed   = 1'b0;
  longint      cycle;
  longint      watchdog_limit;
  realtime     clk_rise_time;
  realtime     pclk_rise_time;
  int unsigned random_state [4];

  // Pixel source
  bit          source_on;
  bit          source_synthetic;
  int          source_index;
  int          source_end;
  int          source_valid_percent;
  int          source_hold;
  int          source_pause_mode;
  int          source_pause_origin;
  int          source_pause_lines;
  int          pause_left;
  bit          pause_planned;
  int          corrupt_sol_index;
  int          corrupt_sof_index;
  int          noise_end;
  int          flip_end;

  // Stream statistics
  int          accepted;
  int          accepted_since_reset;
  longint      first_accept_cycle;
  longint      last_accept_cycle;
  realtime     first_accept_time;
  realtime     last_accept_time;
  longint      input_hold_cycles;
  longint      ready_falls;
  bit          ready_was_high;

  // Record sink
  int          ready_mode;
  int          ready_percent;
  bit          ready_force_low;
  int          burst_left;
  bit          burst_high;
  int          burst_low_min;
  int          burst_low_max;
  int          burst_high_max;
  longint      records_received;
  longint      last_record_cycle;
  bit          record_held;
  logic [63:0] record_held_data;
  bit          no_record_until_beat;

  // Block model seen from the ports
  bit          model_enable;
  bit          enable_off;
  longint      off_from;
  bit          counting;
  int          frame_beat;
  int          model_frame_lines;
  int          model_frames;
  int          model_line_errors;
  int          model_frame_errors;
  bit          model_line_err;
  bit          model_frame_err;
  logic [8:0]  model_run_min [CLASSES];
  logic [3:0]  model_class0;
  int          core_resets;
  bit          ctrl_write_pending;
  bit          ctrl_write_value;
  longint      ctrl_clear_cycle;

  // Synthetic image
  int          synth_lines;
  int          synth_empty_below;
  bit          synth_stripes;

  // Core reset observation
  int          reset_edges;
  realtime     core_reset_rise_time;
  bit          cover_beat [LINE_BEATS];
  bit          cover_record [3];
  bit          cover_pending;

  // APB master
  bit          apb_busy;
  bit          apb_abort;
  realtime     apb_start_time;
  longint      apb_start_cycle;
  longint      apb_end_cycle;
  bit          inflight_done;
  bit          inflight_error;

  // Case files
  string       case_name;
  int          config_count;
  int          image_count;
  int          expect_total;
  int          case_frame_lines;
  int          case_first_sof;
  int          case_frames;
  logic [43:0]  config_word [CONFIG_DEPTH];
  logic [129:0] image_word  [IMAGE_DEPTH];
  logic [63:0]  expect_word [EXPECT_DEPTH];
  logic [31:0]  status_word [STATUS_WORDS];

  // Expected records of each tile, in frame order
  logic [63:0] expect_record [TILES][TILE_RECORDS];
  bit          expect_used   [TILES][TILE_RECORDS];
  int          expect_count  [TILES];
  int          expect_head   [TILES];
  int          expect_end    [TILES];
  int          tile_dropped  [TILES];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: cycle %0d (%0t), %s: %s", test_name, cycle, $realtime, step, message);
    $fatal(1, "check failed");
  endfunction

  function automatic string describe(input logic [63:0] record);
    if (record[63])
      return $sformatf("frame-end tile %0d frame %0d overflow %0d dropped %0d (%h)",
                       record[62:60], record[47:32], record[59], record[15:0], record);
    return $sformatf("component tile %0d class %0d x %0d..%0d y %0d..%0d hits %0d (%h)",
                     record[62:60], record[59:58], record[57:47], record[46:36],
                     record[35:25], record[24:14], record[13:0], record);
  endfunction

  function automatic int unsigned random_next(input int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk   = 1'b0;
    cycle = 0;
    wait (clocks_running);
    forever begin
      #(period_ns - $floor(period_ns * 500.0 + 0.5) / 1000.0);
      cycle         = cycle + 1;
      clk_rise_time = $realtime;
      clk           = 1'b1;
      #($floor(period_ns * 500.0 + 0.5) / 1000.0);
      clk           = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_running);
    #(PCLK_PHASE_NS);
    forever begin
      pclk_rise_time = $realtime;
      pclk           = 1'b1;
      #(PCLK_NS / 2.0);
      pclk           = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // ==========================================================================
  // Expected records
  // ==========================================================================

  function automatic void expect_clear();
    for (int s = 0; s < TILES; s++) begin
      expect_count[s] = 0;
      expect_head[s]  = 0;
      expect_end[s]   = 0;
      tile_dropped[s] = 0;
    end
  endfunction

  function automatic void expect_push(input logic [63:0] record);
    int s;
    int n;
    s = int'(record[62:60]);
    n = expect_count[s];
    if (n >= TILE_RECORDS)
      fail($sformatf("more than %0d expected records for tile %0d", TILE_RECORDS, s));
    expect_record[s][n] = record;
    expect_used[s][n]   = 1'b0;
    expect_count[s]     = n + 1;
    if (expect_end[s] == n && !record[63])
      expect_end[s] = n + 1;
  endfunction

  function automatic bit all_received();
    for (int s = 0; s < TILES; s++)
      if (expect_head[s] < expect_count[s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int missing_records();
    int missing;
    missing = 0;
    for (int s = 0; s < TILES; s++)
      for (int i = expect_head[s]; i < expect_count[s]; i++)
        if (!expect_used[s][i])
          missing++;
    return missing;
  endfunction

  function automatic void take_record(input logic [63:0] record);
    int s;
    int i;
    int missing;
    if ($isunknown(record))
      fail($sformatf("record with unknown bits: %h", record));
    if (no_record_until_beat)
      fail($sformatf("%s left before any beat was accepted after the core reset", describe(record)));
    s = int'(record[62:60]);
    records_received++;
    last_record_cycle = cycle;
    if (expect_head[s] >= expect_count[s])
      fail($sformatf("%s arrived after every expected record of tile %0d", describe(record), s));

    // Component record of the current frame
    if (!record[63]) begin
      for (i = expect_head[s]; i < expect_end[s]; i++)
        if (!expect_used[s][i] && expect_record[s][i] == record) begin
          expect_used[s][i] = 1'b1;
          return;
        end
      for (i = expect_end[s]; i < expect_count[s]; i++)
        if (!expect_used[s][i] && expect_record[s][i] == record)
          fail($sformatf("%s belongs to a later frame but arrived before %s",
                         describe(record), describe(expect_record[s][expect_end[s]])));
      for (i = 0; i < expect_head[s]; i++)
        if (expect_record[s][i] == record)
          fail($sformatf("%s was sent twice", describe(record)));
      fail($sformatf("unexpected %s", describe(record)));
    end

    // Frame-end record closes the current frame
    if (expect_end[s] >= expect_count[s])
      fail($sformatf("unexpected %s", describe(record)));
    if (record != expect_record[s][expect_end[s]])
      fail($sformatf("got %s, expected %s", describe(record), describe(expect_record[s][expect_end[s]])));
    missing = 0;
    for (i = expect_head[s]; i < expect_end[s]; i++)
      if (!expect_used[s][i])
        missing++;
    for (i = expect_head[s]; i < expect_end[s]; i++)
      if (!expect_used[s][i])
        fail($sformatf("%s arrived before %0d of its component records, among them %s",
                       describe(record), missing, describe(expect_record[s][i])));
    expect_used[s][expect_end[s]] = 1'b1;
    tile_dropped[s] = tile_dropped[s] + int'(record[15:0]);
    if (tile_dropped[s] > 65535)
      tile_dropped[s] = 65535;
    expect_head[s] = expect_end[s] + 1;
    expect_end[s]  = expect_head[s];
    while (expect_end[s] < expect_count[s] && !expect_record[s][expect_end[s]][63])
      expect_end[s]++;
  endfunction

  // ==========================================================================
  // Synthetic image
  // ==========================================================================

  // Three rectangles a tile and frame: A in the upper rows, C in row 3 so
  // that A closes early, B in the last two rows so that its record needs the
  // trailing lines of the frame
  function automatic bit synth_pixel(input int frame, input int row, input int tile, input int column);
    int a_x;
    int a_w;
    int a_y;
    int a_h;
    int b_w;
    if (frame < synth_empty_below)
      return 1'b0;
    a_x = 8 + 24 * ((frame + tile) % 9);
    a_w = 1 + (frame + tile) % 5;
    a_y = frame % 3;
    a_h = 1 + tile % 3;
    b_w = 2 + tile % 3;
    if (row >= a_y && row < a_y + a_h && column >= a_x && column < a_x + a_w)
      return 1'b1;
    if (row == 3 && column >= a_x + 15 && column < a_x + 18)
      return 1'b1;
    if (row >= synth_lines - 2 && column >= a_x + 30 && column < a_x + 30 + b_w)
      return 1'b1;
    return 1'b0;
  endfunction

  // Drop pattern: frame 0 has a hit in every even column of every row, 512
  // runs a tile and row over the four classes, of which only the first 16
  // find a slot. Frame 1 has the even columns 0 to 8 in row 0 only.
  function automatic bit stripe_pixel(input int frame, input int row, input int column);
    if (frame == 0)
      return column % 2 == 0;
    return frame == 1 && row == 0 && column % 2 == 0 && column <= 8;
  endfunction

  function automatic logic [129:0] synth_beat(input int index);
    int          frame_beats;
    int          frame;
    int          line;
    int          beat;
    logic [127:0] data;
    bit          sof;
    bit          sol;
    frame_beats = synth_lines * LINE_BEATS;
    frame       = index / frame_beats;
    line        = (index % frame_beats) / LINE_BEATS;
    beat        = index % LINE_BEATS;
    for (int s = 0; s < TILES; s++)
      for (int i = 0; i < 16; i++)
        data[16 * s + i] = synth_stripes ? stripe_pixel(frame, line, 16 * beat + i)
                                         : synth_pixel(frame, line, s, 16 * beat + i);
    sol = (beat == 0);
    sof = (beat == 0 && line == 0);
    if (index == corrupt_sol_index)
      sol = !sol;
    if (index == corrupt_sof_index)
      sof = !sof;

    // Marker noise: every marker wrong but the frame start's own
    if (index < noise_end && beat != 0)
      sol = !sol;
    if (index < noise_end && (beat != 0 || line != 0))
      sof = !sof;

    // Every marker wrong but the first beat's pix_sof
    if (index < flip_end) begin
      sol = !sol;
      if (index != 0)
        sof = !sof;
    end
    return {sof, sol, data};
  endfunction

  function automatic logic [63:0] component_record(input int tile, input int class_index, input int x,
                                                   input int width, input int y, input int height);
    logic [63:0] record;
    record        = '0;
    record[62:60] = 3'(tile);
    record[59:58] = 2'(class_index);
    record[57:47] = 11'(256 * tile + x);
    record[46:36] = 11'(256 * tile + x + width - 1);
    record[35:25] = 11'(y);
    record[24:14] = 11'(y + height - 1);
    record[13:0]  = 14'(width * height);
    return record;
  endfunction

  function automatic logic [63:0] frame_end_record(input int tile, input int frame);
    logic [63:0] record;
    record        = '0;
    record[63]    = 1'b1;
    record[62:60] = 3'(tile);
    record[47:32] = 16'(frame);
    return record;
  endfunction

  function automatic bit run_kept(input int length, input logic [8:0] run_min);
    return run_min <= 9'd1 || length >= int'(run_min);
  endfunction

  function automatic void synth_expect_frame(input int frame, input int record_frame);
    int a_x;
    int a_w;
    int a_y;
    int a_h;
    int b_w;
    if (synth_stripes) begin
      stripe_expect_frame(frame, record_frame);
      return;
    end
    for (int s = 0; s < TILES; s++) begin
      a_x = 8 + 24 * ((frame + s) % 9);
      a_w = 1 + (frame + s) % 5;
      a_y = frame % 3;
      a_h = 1 + s % 3;
      b_w = 2 + s % 3;
      if (frame >= synth_empty_below)
        for (int c = 0; c < CLASSES; c++)
          if (model_class0[c]) begin
            if (run_kept(a_w, model_run_min[c]))
              expect_push(component_record(s, c, a_x, a_w, a_y, a_h));
            if (run_kept(3, model_run_min[c]))
              expect_push(component_record(s, c, a_x + 15, 3, 3, 1));
            if (run_kept(b_w, model_run_min[c]))
              expect_push(component_record(s, c, a_x + 30, b_w, synth_lines - 2, 2));
          end
      expect_push(frame_end_record(s, record_frame));
    end
  endfunction

  // The runs in columns 0, 2, 4 and 6 of row 0 take the 16 slots, one
  // component for each column and class, and every later run of the row
  // joins none of them. In frame 0 each tile drops 496 runs a row.
  function automatic void stripe_expect_frame(input int frame, input int record_frame);
    logic [63:0] record;
    int          height;
    int          dropped;
    height  = frame == 0 ? synth_lines : 1;
    dropped = frame == 0 ? 496 * synth_lines : 4;
    for (int s = 0; s < TILES; s++) begin
      for (int column = 0; column < 8; column += 2)
        for (int c = 0; c < CLASSES; c++)
          expect_push(component_record(s, c, column, 1, 0, height));
      record        = frame_end_record(s, record_frame);
      record[59]    = 1'b1;
      record[15:0]  = 16'(dropped > COUNT_LIMIT ? COUNT_LIMIT : dropped);
      expect_push(record);
    end
  endfunction

  // ==========================================================================
  // Beat acceptance model
  // ==========================================================================

  function automatic void accept_beat(input bit sof, input bit sol);
    accepted++;
    accepted_since_reset++;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
      first_accept_time  = $realtime;
    end
    last_accept_cycle    = cycle;
    last_accept_time     = $realtime;
    no_record_until_beat = 1'b0;
    if (enable_off)
      fail("a beat was accepted while the enable state is off");

    if (!counting) begin
      if (!sof)
        return;
      counting   = 1'b1;
      frame_beat = 0;
    end

    // Marker checks against the count
    if ((frame_beat % LINE_BEATS == 0) != sol) begin
      model_line_err = 1'b1;
      if (model_line_errors < 65535)
        model_line_errors++;
    end
    if ((frame_beat == 0) != sof) begin
      model_frame_err = 1'b1;
      if (model_frame_errors < 65535)
        model_frame_errors++;
    end

    // Frame start and end
    if (frame_beat == 0) begin
      if (source_synthetic)
        synth_expect_frame(source_index / (synth_lines * LINE_BEATS), model_frames);
      model_frames++;
    end
    frame_beat++;
    if (frame_beat == model_frame_lines * LINE_BEATS) begin
      frame_beat = 0;
      if (ctrl_write_pending && ctrl_write_value != model_enable)
        fail("bench: a write of CTRL.ENABLE spans a frame end, so the enable state is not known");
      if (!model_enable) begin
        counting   = 1'b0;
        enable_off = 1'b1;
        off_from   = cycle;
      end
    end
  endfunction

  function automatic int pause_before(input int index);
    int position;
    if (source_pause_mode != PAUSE_AFTER_LINE_0 || index < source_pause_origin)
      return 0;
    position = (index - source_pause_origin) % (source_pause_lines * LINE_BEATS);
    case (position)
      0:       return ((index / LINE_BEATS) % 3 == 0) ? 37 : 2;
      8:       return 21;
      16:      return 45;
      24:      return 9;
      default: return 0;
    endcase
  endfunction

  function automatic void core_model_reset();
    model_enable        = 1'b0;
    enable_off          = 1'b1;
    off_from            = cycle;
    counting            = 1'b0;
    frame_beat          = 0;
    model_frame_lines   = 2048;
    model_frames        = 0;
    model_line_errors   = 0;
    model_frame_errors  = 0;
    model_line_err      = 1'b0;
    model_frame_err     = 1'b0;
    model_class0        = 4'd0;
    ctrl_write_pending  = 1'b0;
    accepted_since_reset = 0;
    no_record_until_beat = 1'b1;
    for (int c = 0; c < CLASSES; c++)
      model_run_min[c] = 9'd1;
    expect_clear();
  endfunction

  // ==========================================================================
  // Core clock side: checks, pixel source and record sink
  // ==========================================================================

  always @(posedge clk) begin
    logic [129:0] word;
    bit           valid_next;
    bit           beat_taken;
    bit           record_taken;
    int           state;

    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: the run exceeded %0d cycles", watchdog_limit));

    beat_taken   = pix_valid === 1'b1 && pix_ready === 1'b1;
    record_taken = rec_tvalid === 1'b1 && rec_tready === 1'b1;

    // Known outputs after reset
    if (checks_armed) begin
      if ($isunknown(pix_ready))
        fail("pix_ready is unknown");
      if ($isunknown(rec_tvalid))
        fail("rec_tvalid is unknown");
    end

    // Core reset: the ports fall at the third edge and stay low
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges >= 4 && checks_armed && (pix_ready !== 1'b0 || rec_tvalid !== 1'b0))
        fail($sformatf("pix_ready %b and rec_tvalid %b at edge %0d of the core reset, both must be 0 from the third edge",
                       pix_ready, rec_tvalid, reset_edges));
    end else begin
      reset_edges = 0;
    end

    // Handshake state at the first edge of a reset in a sweep
    if (cover_pending) begin
      cover_pending = 1'b0;
      cover_beat[accepted_since_reset % LINE_BEATS] = 1'b1;
      state = rec_tvalid === 1'b0 ? 0 : (rec_tready === 1'b0 ? 1 : 2);
      cover_record[state] = 1'b1;
    end

    // Enable state off
    if (checks_armed && rst_n === 1'b1 && enable_off && cycle > off_from && pix_ready !== 1'b0)
      fail($sformatf("pix_ready is %b while the enable state is off (since cycle %0d)", pix_ready, off_from));

    // AXI4-Stream output rules, suspended by a core reset
    if (rst_n !== 1'b1) begin
      record_held = 1'b0;
    end else if (checks_armed) begin
      if (record_held && rec_tvalid !== 1'b1)
        fail("rec_tvalid fell before rec_tready took the record");
      if (record_held && rec_tdata !== record_held_data)
        fail($sformatf("rec_tdata changed from %h to %h while rec_tvalid waited for rec_tready",
                       record_held_data, rec_tdata));
      record_held      = rec_tvalid === 1'b1 && rec_tready !== 1'b1;
      record_held_data = rec_tdata;
    end

    // Hold statistics
    if (source_on && pix_valid === 1'b1 && pix_ready !== 1'b1 && counting)
      input_hold_cycles++;
    if (source_on && ready_was_high && pix_ready !== 1'b1 && !enable_off)
      ready_falls++;
    ready_was_high = pix_ready === 1'b1;

    // Transfers. At power-on the ports are unknown until the core reset has
    // reached them at its third edge, so nothing is taken before.
    if (!checks_armed && reset_edges < 4) begin
      beat_taken   = 1'b0;
      record_taken = 1'b0;
    end
    if (beat_taken) begin
      accept_beat(pix_sof, pix_sol);
      source_index++;
      pause_planned = 1'b0;
    end
    if (record_taken)
      take_record(rec_tdata);

    // Next beat
    valid_next = source_on && source_index < source_end;
    if (valid_next && !pause_planned) begin
      pause_left    = pause_before(source_index);
      pause_planned = 1'b1;
    end
    if (valid_next && source_hold > 0) begin
      source_hold--;
      valid_next = 1'b0;
    end else if (valid_next && pause_left > 0) begin
      pause_left--;
      valid_next = 1'b0;
    end else if (valid_next && source_valid_percent < 100) begin
      valid_next = random_range(1, 0, 99) < source_valid_percent;
    end
    if (valid_next) begin
      word = source_synthetic ? synth_beat(source_index) : image_word[source_index + 1];
      pix_data <= word[127:0];
      pix_sol  <= word[128];
      pix_sof  <= word[129];
    end
    pix_valid <= valid_next;

    // Next ready
    case (ready_mode)
      READY_RANDOM: rec_tready <= !ready_force_low && random_range(2, 0, 99) < ready_percent;
      READY_BURSTY: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? random_range(2, 1, burst_high_max) : random_range(2, burst_low_min, burst_low_max);
        end
        burst_left--;
        rec_tready <= !ready_force_low && burst_high;
      end
      default: rec_tready <= !ready_force_low;
    endcase
  end

  // Port outputs change only at clock edges
  always @(pix_ready or rec_tvalid) begin
    if (checks_armed && $realtime != clk_rise_time)
      fail($sformatf("pix_ready (%b) or rec_tvalid (%b) changed between clock edges", pix_ready, rec_tvalid));
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  always @(posedge pclk) begin
    if (checks_armed && presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown in an access phase");
      if (apb_pready === 1'b1 && $isunknown(apb_pslverr))
        fail("apb_pslverr is unknown at a completion");
      if (apb_pready === 1'b1 && !apb_pwrite && apb_pslverr === 1'b0 && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata is unknown at a read of %h", apb_paddr));
    end
  end

  function automatic void apb_effect(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word_address;
    word_address = address & 12'hFFC;
    if (!write)
      return;
    if (word_address == ADDR_CTRL) begin
      model_enable = data[0];
      if (!data[0] && !enable_off && (!counting || frame_beat == 0)) begin
        counting   = 1'b0;
        enable_off = 1'b1;
        off_from   = cycle + 2;
      end
      if (!data[0])
        ctrl_clear_cycle = cycle;
    end else if (word_address == ADDR_STATUS) begin
      if (data[STATUS_LINE_ERR])
        model_line_err = 1'b0;
      if (data[STATUS_FRAME_ERR])
        model_frame_err = 1'b0;
    end else if (word_address == ADDR_FRAME_LINES) begin
      model_frame_lines = int'(data[11:0]);
    end else if (word_address == ADDR_LINE_ERRORS) begin
      model_line_errors = 0;
    end else if (word_address == ADDR_FRAME_ERRORS) begin
      model_frame_errors = 0;
    end else if (word_address >= ADDR_RUN_MIN && word_address < ADDR_RUN_MIN + 12'(4 * CLASSES)) begin
      model_run_min[(word_address - ADDR_RUN_MIN) / 4] = data[8:0];
    end else if (word_address == ADDR_TEMPLATE + 12'h010) begin
      model_class0 = data[3:0];
    end
  endfunction

  // One access; an APB reset abandons it at the next pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed);
    int      waited;
    int      epoch;
    realtime start;
    wait (!apb_busy && presetn === 1'b1);
    apb_busy  = 1'b1;
    apb_abort = 1'b0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? wdata : 32'(random_next(3));
    start           = $realtime;
    apb_start_time  = start;
    apb_start_cycle = cycle;
    epoch           = core_resets;
    if (write && (address & 12'hFFC) == ADDR_CTRL) begin
      ctrl_write_pending = 1'b1;
      ctrl_write_value   = wdata[0];
      if (wdata[0])
        enable_off = 1'b0;
    end
    completed = 1'b0;
    error     = 1'b0;
    rdata     = '0;
    @(posedge pclk);
    if (!apb_abort) begin
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_abort)
          break;
        if (apb_pready === 1'b1) begin
          completed = 1'b1;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT)
          fail($sformatf("APB %s of %h did not complete in %0d pclk cycles",
                         write ? "write" : "read", address, APB_TIMEOUT));
      end
    end
    if (completed) begin
      error = apb_pslverr === 1'b1;
      rdata = apb_prdata;
    end
    apb_psel      <= 1'b0;
    apb_penable   <= 1'b0;
    apb_end_cycle  = cycle;
    if (epoch == core_resets) begin
      if (write && (address & 12'hFFC) == ADDR_CTRL)
        ctrl_write_pending = 1'b0;
      if (completed && !error)
        apb_effect(write, address, wdata);
    end
    apb_busy = 1'b0;
  endtask

  function automatic string outcome_name(input int outcome);
    return outcome == APB_OK ? "no PSLVERR" : (outcome == APB_ERROR ? "PSLVERR" : "either");
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int outcome);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    apb_access(1'b1, address, data, rdata, error, completed);
    if (!completed)
      fail($sformatf("APB write of %h to %h was abandoned", data, address));
    if (outcome != APB_EITHER && error != (outcome == APB_ERROR))
      fail($sformatf("APB write of %h to %h: PSLVERR %0d, expected %s", data, address, error, outcome_name(outcome)));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input int outcome);
    bit error;
    bit completed;
    apb_access(1'b0, address, '0, data, error, completed);
    if (!completed)
      fail($sformatf("APB read of %h was abandoned", address));
    if (outcome != APB_EITHER && error != (outcome == APB_ERROR))
      fail($sformatf("APB read of %h: PSLVERR %0d, expected %s", address, error, outcome_name(outcome)));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data, APB_OK);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  task automatic apb_expect_masked(input logic [11:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask, input string name);
    logic [31:0] data;
    apb_read(address, data, APB_OK);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h in the bits %h", name, address, data, expected, mask));
  endtask

  task automatic apb_in_flight(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    inflight_done = 1'b0;
    apb_access(write, address, data, rdata, error, completed);
    inflight_error = error;
    inflight_done  = 1'b1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert(input real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n                = 1'b1;
    core_reset_rise_time = $realtime;
    core_resets++;
    core_model_reset();
    ready_force_low      = 1'b0;
    source_index         = 0;
    source_hold          = 0;
    pause_planned        = 1'b0;
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    if (apb_busy) begin
      apb_abort   = 1'b1;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Wait until an access may no longer see the core in reset
  task automatic wait_core_ready();
    realtime ready_time;
    ready_time = core_reset_rise_time + 4 * PCLK_NS + SYNC_EDGES * period_ns;
    while ($realtime < ready_time)
      @(posedge pclk);
  endtask

  // Core reset at its minimum length, away from traffic
  task automatic core_reset();
    source_on = 1'b0;
    core_reset_assert(0.5);
    #(core_reset_ns);
    core_reset_release();
    wait_core_ready();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string base;
    int    tile;
    int    frames [TILES];
    base = {"tests/cases/", name, "/"};
    require_file({base, "config.hex"});
    require_file({base, "image.hex"});
    require_file({base, "expected.hex"});
    require_file({base, "status.hex"});
    $readmemh({base, "config.hex"}, config_word);
    $readmemh({base, "image.hex"}, image_word);
    $readmemh({base, "expected.hex"}, expect_word);
    $readmemh({base, "status.hex"}, status_word);
    case_name    = name;
    config_count = int'(config_word[0]);
    image_count  = int'(image_word[0]);
    expect_total = int'(expect_word[0]);
    if (config_count < 0 || config_count >= CONFIG_DEPTH || image_count <= 0 || image_count >= IMAGE_DEPTH
        || expect_total < 0 || expect_total >= EXPECT_DEPTH)
      fail($sformatf("case %s: counts %0d, %0d, %0d are out of the bench's range",
                     name, config_count, image_count, expect_total));
    if ($isunknown(config_word[config_count]) || $isunknown(image_word[image_count])
        || $isunknown(expect_word[expect_total]) || $isunknown(status_word[STATUS_WORDS - 1]))
      fail($sformatf("case %s: a file is shorter than its count", name));

    // Frame height from the configuration
    case_frame_lines = 2048;
    for (int i = 1; i <= config_count; i++)
      if ((config_word[i][43:32] & 12'hFFC) == ADDR_FRAME_LINES)
        case_frame_lines = int'(config_word[i][11:0]);

    // Whole frames after the first frame start
    case_first_sof = -1;
    for (int i = 1; i <= image_count && case_first_sof < 0; i++)
      if (image_word[i][129])
        case_first_sof = i - 1;
    case_frames = 0;
    if (case_first_sof >= 0) begin
      if ((image_count - case_first_sof) % (case_frame_lines * LINE_BEATS) != 0)
        fail($sformatf("case %s ends inside a frame", name));
      case_frames = (image_count - case_first_sof) / (case_frame_lines * LINE_BEATS);
    end

    // Expected records: tile by tile, frames in order, a frame-end record last
    tile = 0;
    for (int s = 0; s < TILES; s++)
      frames[s] = 0;
    for (int i = 1; i <= expect_total; i++) begin
      if (int'(expect_word[i][62:60]) < tile)
        fail($sformatf("case %s: expected records are not grouped by tile at word %0d", name, i));
      tile = int'(expect_word[i][62:60]);
      if (expect_word[i][63]) begin
        if (int'(expect_word[i][47:32]) != frames[tile])
          fail($sformatf("case %s: tile %0d frame-end record %0d is out of order", name, tile, i));
        frames[tile]++;
      end
    end
    for (int s = 0; s < TILES; s++)
      if (frames[s] != case_frames)
        fail($sformatf("case %s: tile %0d has %0d frame-end records for %0d frames", name, s, frames[s], case_frames));
    $display("case %s: %0d writes, %0d beats, %0d frames of %0d lines, %0d records",
             name, config_count, image_count, case_frames, case_frame_lines, expect_total);
  endtask

  function automatic void expect_case();
    expect_clear();
    for (int i = 1; i <= expect_total; i++)
      expect_push(expect_word[i]);
  endfunction

  // Template hit and miss masks survive a core reset, so a repeated case
  // writes only what the reset cleared
  function automatic bit survives_core_reset(input logic [11:0] address);
    logic [11:0] offset;
    if (address < ADDR_TEMPLATE)
      return 1'b0;
    offset = (address - ADDR_TEMPLATE) & 12'h01C;
    return offset != 12'h010;
  endfunction

  task automatic apply_config(input bit masks_kept);
    logic [11:0] address;
    for (int i = 1; i <= config_count; i++) begin
      address = config_word[i][43:32];
      if (!(masks_kept && survives_core_reset(address)))
        apb_write(address, config_word[i][31:0], APB_OK);
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic stream_statistics_clear();
    accepted           = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    input_hold_cycles  = 0;
    ready_falls        = 0;
    records_received   = 0;
  endtask

  task automatic start_case_source();
    source_synthetic     = 1'b0;
    source_index         = 0;
    source_end           = image_count;
    source_pause_origin  = case_first_sof < 0 ? 0 : case_first_sof;
    source_pause_lines   = case_frame_lines;
    pause_planned        = 1'b0;
    stream_statistics_clear();
    source_on            = 1'b1;
  endtask

  task automatic start_synthetic_source(input int lines, input int frames);
    synth_lines          = lines;
    source_synthetic     = 1'b1;
    source_index         = 0;
    source_end           = frames * lines * LINE_BEATS;
    source_pause_mode    = PAUSE_NONE;
    pause_planned        = 1'b0;
    stream_statistics_clear();
    source_on            = 1'b1;
  endtask

  task automatic wait_source_done();
    wait (source_index >= source_end);
    @(posedge clk);
  endtask

  task automatic wait_accepted(input int count);
    wait (accepted >= count);
  endtask

  // Stop the synthetic stream at the end of the frame under way
  task automatic end_synthetic_at_frame();
    int frame_beats;
    frame_beats = synth_lines * LINE_BEATS;
    source_end  = (source_index / frame_beats + 1) * frame_beats;
    wait_source_done();
  endtask

  // IDLE rises only after every record has left, and within a bound after the last one
  task automatic wait_idle(input longint limit);
    logic [31:0] status;
    longint      start;
    longint      begin_wait;
    bit          bound_applies;
    begin_wait = cycle;
    forever begin
      bound_applies = all_received() && records_received > 0;
      start         = cycle;
      apb_read(ADDR_STATUS, status, APB_OK);
      if (status[STATUS_IDLE]) begin
        if (!all_received())
          fail($sformatf("STATUS.IDLE is 1 while %0d expected records have not left", missing_records()));
        break;
      end
      if (bound_applies && start > last_record_cycle + IDLE_AFTER_LAST && start > ctrl_clear_cycle + IDLE_AFTER_LAST)
        fail($sformatf("STATUS.IDLE is still 0 %0d cycles after the last record (cycle %0d)",
                       start - last_record_cycle, last_record_cycle));
      if (cycle - begin_wait > limit)
        fail($sformatf("STATUS.IDLE did not rise in %0d cycles, %0d records missing", limit, missing_records()));
    end
  endtask

  function automatic logic [31:0] expected_status(input bit idle);
    logic [31:0] value;
    bit          overflow;
    overflow = 1'b0;
    for (int s = 0; s < TILES; s++)
      if (tile_dropped[s] != 0)
        overflow = 1'b1;
    value                   = '0;
    value[STATUS_IDLE]      = idle;
    value[STATUS_LINE_ERR]  = model_line_err;
    value[STATUS_FRAME_ERR] = model_frame_err;
    value[STATUS_OVERFLOW]  = overflow;
    return value;
  endfunction

  // Status registers against the bench's own count, and against status.hex
  task automatic check_status(input bit with_file);
    logic [31:0] value;
    apb_read(ADDR_LINE_ERRORS, value, APB_OK);
    if (value !== 32'(model_line_errors))
      fail($sformatf("LINE_ERRORS is %0d, the bench counted %0d", value, model_line_errors));
    if (with_file && value !== status_word[0])
      fail($sformatf("LINE_ERRORS is %0d, the reference model gives %0d", value, status_word[0]));
    apb_read(ADDR_FRAME_ERRORS, value, APB_OK);
    if (value !== 32'(model_frame_errors))
      fail($sformatf("FRAME_ERRORS is %0d, the bench counted %0d", value, model_frame_errors));
    if (with_file && value !== status_word[1])
      fail($sformatf("FRAME_ERRORS is %0d, the reference model gives %0d", value, status_word[1]));
    apb_read(ADDR_FRAME_COUNT, value, APB_OK);
    if (value !== 32'(model_frames))
      fail($sformatf("FRAME_COUNT is %0d, the bench counted %0d", value, model_frames));
    if (with_file && value !== status_word[2])
      fail($sformatf("FRAME_COUNT is %0d, the reference model gives %0d", value, status_word[2]));
    for (int s = 0; s < TILES; s++) begin
      apb_read(ADDR_DROPPED + 12'(4 * s), value, APB_OK);
      if (value !== 32'(tile_dropped[s]))
        fail($sformatf("DROPPED[%0d] is %0d, the frame-end records of tile %0d sum to %0d", s, value, s, tile_dropped[s]));
      if (with_file && value !== status_word[3 + s])
        fail($sformatf("DROPPED[%0d] is %0d, the reference model gives %0d", s, value, status_word[3 + s]));
    end
    apb_expect(ADDR_STATUS, expected_status(1'b1), "STATUS");
    apb_expect(ADDR_CTRL, 32'(model_enable), "CTRL");
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic case_begin(input string name, input bit masks_kept);
    step = {"case ", name};
    if (name != case_name)
      load_case(name);
    core_reset();
    apply_config(masks_kept);
    if (model_frame_lines != case_frame_lines)
      fail("bench: FRAME_LINES differs from the case's configuration");
    expect_case();
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    start_case_source();
  endtask

  task automatic case_end();
    wait_source_done();
    source_on = 1'b0;
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    wait_idle(200000);
    check_status(1'b1);
    $display("case %s: %0d beats, %0d records checked, %0d hold cycles", case_name, accepted, records_received, input_hold_cycles);
  endtask

  function automatic int pixels_per_cycle_x1000();
    longint span;
    span = last_accept_cycle - first_accept_cycle + 1;
    return int'((128 * 1000 * accepted) / span);
  endfunction

  task automatic report_rate(input string figure);
    longint span;
    int     rate;
    span = last_accept_cycle - first_accept_cycle + 1;
    rate = pixels_per_cycle_x1000();
    if (longint'(accepted) == span)
      $display("FIGURE %s 128", figure);
    else
      $display("FIGURE %s %0d.%03d", figure, rate / 1000, rate % 1000);
    $display("%s: %0d beats in %0d cycles", figure, accepted, span);
    if (longint'(accepted) != span)
      fail($sformatf("%s is below 128: %0d beats in %0d cycles", figure, accepted, span));
  endtask

  function automatic void sink(input int mode, input int percent);
    ready_mode      = mode;
    ready_percent   = percent;
    ready_force_low = 1'b0;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    watchdog_limit = 400000;
    sink(READY_HIGH, 100);
    source_valid_percent = 100;
    case_begin("workload", 1'b0);
    wait_source_done();
    report_rate("pixels_per_cycle");
    $display("FIGURE workload_start_ns %0d", longint'(first_accept_time));
    $display("FIGURE workload_end_ns %0d", longint'(last_accept_time));
    case_end();
  endtask

  task automatic run_limit();
    watchdog_limit = 400000;
    sink(READY_HIGH, 100);
    source_valid_percent = 100;
    case_begin("run_limit_bunched", 1'b0);
    wait_source_done();
    report_rate("pixels_per_cycle_bunched");
    case_end();
    case_begin("run_limit_spread", 1'b0);
    wait_source_done();
    report_rate("pixels_per_cycle_spread");
    case_end();
  endtask

  task automatic run_stall();
    longint start;
    int     half;
    watchdog_limit = 400000;
    source_valid_percent = 100;

    // Above the record rate the input holds and no record is lost
    sink(READY_HIGH, 100);
    case_begin("records_dense", 1'b0);
    for (int s = 0; s < TILES; s++)
      if (status_word[3 + s] != 0)
        fail($sformatf("case records_dense drops runs in tile %0d", s));
    wait_source_done();
    if (input_hold_cycles == 0)
      fail("records_dense never held the input, so it did not exceed the record rate");
    case_end();

    // Output blocked for 2,000 cycles in the middle of a frame
    sink(READY_RANDOM, 80);
    case_begin("records_dense", 1'b1);
    half = case_first_sof + case_frame_lines * LINE_BEATS / 2;
    wait_accepted(half);
    step = "output blocked for 2000 cycles mid-frame";
    ready_force_low = 1'b1;
    start = cycle;
    wait (cycle >= start + 2000);
    ready_force_low = 1'b0;
    step = "case records_dense";
    case_end();
  endtask

  task automatic run_shapes();
    watchdog_limit = 200000;
    sink(READY_RANDOM, 90);
    source_valid_percent = 100;
    case_begin("shapes", 1'b0);
    case_end();
    sink(READY_HIGH, 100);
    case_begin("full_frame", 1'b0);
    case_end();
    sink(READY_RANDOM, 90);
    case_begin("crowded", 1'b0);
    case_end();
    case_begin("large_joins", 1'b0);
    case_end();
  endtask

  task automatic run_random();
    watchdog_limit = 400000;
    burst_low_min  = 20;
    burst_low_max  = 400;
    burst_high_max = 60;
    sink(READY_BURSTY, 100);
    source_valid_percent = 70;
    case_begin("random", 1'b0);
    case_end();
    case_begin("classes", 1'b0);
    case_end();
    source_valid_percent = 100;
  endtask

  // A long output stall with records queued while beats stream: the class
  // FIFO sits at its high-water mark at every phase of a line
  task automatic run_hold();
    watchdog_limit = 400000;
    burst_low_min  = 300;
    burst_low_max  = 900;
    burst_high_max = 200;
    sink(READY_BURSTY, 100);
    source_valid_percent = 100;
    case_begin("records_dense", 1'b0);
    wait_source_done();
    if (ready_falls < 3)
      fail($sformatf("the input was held only %0d times", ready_falls));
    $display("hold: pix_ready fell %0d times, %0d hold cycles", ready_falls, input_hold_cycles);
    case_end();
  endtask

  task automatic run_frames();
    longint blocked_since;
    watchdog_limit = 400000;

    // Pauses after the next frame's line 0 and inside it
    sink(READY_RANDOM, 85);
    source_valid_percent = 100;
    source_pause_mode    = PAUSE_AFTER_LINE_0;
    case_begin("frames", 1'b0);
    case_end();
    source_pause_mode    = PAUSE_NONE;

    // Frame-end records of frames without kept runs behind a blocked output
    step = "frames without kept runs, output blocked";
    core_reset();
    synth_template();
    synth_empty_below = 36;
    apb_write(ADDR_FRAME_LINES, 32'd8, APB_OK);
    apb_write(ADDR_TEMPLATE + 12'h010, 32'd1, APB_OK);
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    sink(READY_HIGH, 100);
    ready_force_low = 1'b1;
    start_synthetic_source(8, 40);
    blocked_since = cycle;
    while (source_index < source_end && cycle - blocked_since < 300) begin
      @(posedge clk);
      if (pix_ready === 1'b1)
        blocked_since = cycle;
    end
    $display("frames: output released after %0d beats, %0d frames", accepted, model_frames);
    if (model_frames <= 36)
      fail("the blocked output held the input before any frame with components");
    ready_force_low = 1'b0;
    wait_source_done();
    source_on = 1'b0;
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    wait_idle(100000);
    check_status(1'b0);
    synth_empty_below = 0;
  endtask

  // Both marker counts past their limit and FRAME_COUNT past 8 bits: 513
  // frames of 8 lines with every marker wrong but the first pix_sof, which
  // gives 65,664 pix_sol and 65,663 pix_sof mismatches
  task automatic run_error_limits();
    int frames;
    watchdog_limit = 100000;
    frames = 513;
    sink(READY_HIGH, 100);
    source_valid_percent = 100;
    step = "configure";
    core_reset();
    synth_empty_below = frames;
    apb_write(ADDR_FRAME_LINES, 32'd8, APB_OK);
    apb_write(ADDR_CTRL, 32'd1, APB_OK);

    step = "513 frames with wrong markers";
    flip_end = frames * 8 * LINE_BEATS;
    start_synthetic_source(8, frames);
    wait_source_done();
    source_on = 1'b0;
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    wait_idle(20000);
    if (accepted != flip_end || model_frames != frames)
      fail($sformatf("bench: %0d beats and %0d frames taken, expected %0d and %0d",
                     accepted, model_frames, flip_end, frames));

    step = "counts at their limits";
    apb_expect(ADDR_LINE_ERRORS, 32'(COUNT_LIMIT), "LINE_ERRORS");
    apb_expect(ADDR_FRAME_ERRORS, 32'(COUNT_LIMIT), "FRAME_ERRORS");
    apb_expect(ADDR_FRAME_COUNT, 32'(frames), "FRAME_COUNT");
    apb_expect(ADDR_STATUS, 32'h7, "STATUS");
    check_status(1'b0);

    // A write clears a saturated count
    step = "saturated counts cleared";
    apb_write(ADDR_LINE_ERRORS, 32'h0, APB_OK);
    apb_expect(ADDR_LINE_ERRORS, 32'h0, "LINE_ERRORS");
    apb_expect(ADDR_FRAME_ERRORS, 32'(COUNT_LIMIT), "FRAME_ERRORS");
    apb_write(ADDR_FRAME_ERRORS, 32'h0, APB_OK);
    apb_expect(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");
    apb_expect(ADDR_FRAME_COUNT, 32'(frames), "FRAME_COUNT");
    flip_end          = 0;
    synth_empty_below = 0;
  endtask

  // DROPPED and the dropped field of a frame-end record past their limit:
  // 133 rows of 496 drops in each tile, then a frame with 4 drops
  task automatic run_drop_limits();
    int lines;
    watchdog_limit = 250000;
    lines = 133;
    sink(READY_HIGH, 100);
    source_valid_percent = 100;
    step = "configure";
    core_reset();
    synth_template();
    synth_stripes = 1'b1;
    apb_write(ADDR_FRAME_LINES, 32'(lines), APB_OK);
    apb_write(ADDR_TEMPLATE + 12'h010, 32'hF, APB_OK);
    apb_write(ADDR_CTRL, 32'd1, APB_OK);

    step = "65,968 drops in frame 0, 4 in frame 1";
    start_synthetic_source(lines, 2);
    wait_source_done();
    source_on = 1'b0;
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    wait_idle(20000);

    step = "counts at their limits";
    for (int s = 0; s < TILES; s++)
      apb_expect(ADDR_DROPPED + 12'(4 * s), 32'(COUNT_LIMIT), $sformatf("DROPPED[%0d]", s));
    apb_expect(ADDR_STATUS, 32'h9, "STATUS");
    apb_expect(ADDR_FRAME_COUNT, 32'd2, "FRAME_COUNT");
    check_status(1'b0);
    synth_stripes = 1'b0;
  endtask

  // Identity template: template 0 hits at every set pixel
  task automatic synth_template();
    apb_write(ADDR_TEMPLATE + 12'h000, 32'h0100_0000, APB_OK);
    apb_write(ADDR_TEMPLATE + 12'h004, 32'h0000_0000, APB_OK);
    apb_write(ADDR_TEMPLATE + 12'h008, 32'h0000_0000, APB_OK);
    apb_write(ADDR_TEMPLATE + 12'h00C, 32'h0000_0000, APB_OK);
  endtask

  task automatic run_disable();
    int frame_beats;
    watchdog_limit = 100000;
    frame_beats = 16 * LINE_BEATS;
    sink(READY_RANDOM, 70);
    source_valid_percent = 100;
    step = "configure";
    core_reset();
    synth_template();
    apb_write(ADDR_FRAME_LINES, 32'd16, APB_OK);
    apb_write(ADDR_TEMPLATE + 12'h010, 32'd1, APB_OK);
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    start_synthetic_source(16, 1000);

    // Clear and set again inside frame 0: no effect
    step = "ENABLE cleared and set again in frame 0";
    wait_accepted(40);
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    if (accepted >= frame_beats)
      fail("bench: the writes to CTRL took longer than a frame");

    // Clear in frame 1 with pix_valid held high
    step = "ENABLE cleared in frame 1";
    wait_accepted(frame_beats + 40);
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    if (accepted >= 2 * frame_beats)
      fail("bench: the write to CTRL took longer than a frame");
    wait_idle(20000);
    if (accepted != 2 * frame_beats)
      fail($sformatf("%0d beats accepted, expected the end of frame 1 at %0d", accepted, 2 * frame_beats));
    check_status(1'b0);

    // Set again: the offered beat starts frame 2
    step = "ENABLE set again";
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    wait_accepted(3 * frame_beats + 40);
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    wait_idle(20000);
    if (accepted != 4 * frame_beats)
      fail($sformatf("%0d beats accepted, expected the end of frame 3 at %0d", accepted, 4 * frame_beats));
    check_status(1'b0);

    // Clear while beats are discarded before a frame start
    step = "ENABLE cleared while beats are discarded";
    source_index = 16;
    source_end   = 16 + 200;
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    wait_accepted(4 * frame_beats + 8);
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    repeat (100) @(posedge clk);
    if (model_frames != 4)
      fail("bench: a discarded beat started a frame");
    check_status(1'b0);
    source_on = 1'b0;
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic [11:0] unmapped [10];
    logic [11:0] last_template;
    watchdog_limit = 100000;
    sink(READY_HIGH, 100);
    source_valid_percent = 100;

    // Reset values
    step = "reset values";
    apb_expect(ADDR_CTRL, 32'h0, "CTRL");
    apb_expect(ADDR_STATUS, 32'h1, "STATUS");
    apb_expect(ADDR_FRAME_LINES, 32'd2048, "FRAME_LINES");
    apb_expect(ADDR_LINE_ERRORS, 32'h0, "LINE_ERRORS");
    apb_expect(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");
    apb_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT");
    apb_expect(ADDR_INFO, {16'h0, 8'd8, 8'(TEMPLATES)}, "INFO");
    for (int s = 0; s < TILES; s++)
      apb_expect(ADDR_DROPPED + 12'(4 * s), 32'h0, "DROPPED");
    for (int c = 0; c < CLASSES; c++)
      apb_expect(ADDR_RUN_MIN + 12'(4 * c), 32'h1, "RUN_MIN");

    // Unmapped addresses
    step = "unmapped addresses";
    last_template = ADDR_TEMPLATE + 12'(32 * TEMPLATES);
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h050;
    unmapped[2] = 12'h0FC;
    unmapped[3] = 12'h114;
    unmapped[4] = 12'h118;
    unmapped[5] = 12'h11C;
    unmapped[6] = last_template;
    unmapped[7] = last_template + 12'h010;
    unmapped[8] = 12'hFFC;
    unmapped[9] = 12'h03C + 12'h004 * 12'(CLASSES + 1);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, APB_ERROR);
      apb_write(unmapped[i], 32'hFFFF_FFFF, APB_ERROR);
    end
    apb_expect(ADDR_CTRL, 32'h0, "CTRL");
    apb_expect(ADDR_FRAME_LINES, 32'd2048, "FRAME_LINES");
    apb_expect(ADDR_RUN_MIN + 12'h00C, 32'h1, "RUN_MIN[3]");

    // Address bits 1 and 0, field widths and the FRAME_LINES range
    step = "fields";
    apb_write(ADDR_FRAME_LINES | 12'h002, 32'd16, APB_OK);
    apb_expect(ADDR_FRAME_LINES | 12'h001, 32'd16, "FRAME_LINES");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE, APB_OK);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL");
    apb_write(ADDR_RUN_MIN + 12'h004, 32'hFFFF_FFFF, APB_OK);
    apb_expect(ADDR_RUN_MIN + 12'h004, 32'h1FF, "RUN_MIN[1]");
    apb_write(ADDR_RUN_MIN + 12'h004, 32'd1, APB_OK);
    apb_write(ADDR_FRAME_LINES, 32'd7, APB_ERROR);
    apb_write(ADDR_FRAME_LINES, 32'd2049, APB_ERROR);
    apb_write(ADDR_FRAME_LINES, 32'd0, APB_ERROR);
    apb_expect(ADDR_FRAME_LINES, 32'd16, "FRAME_LINES");
    apb_write(ADDR_FRAME_LINES, 32'd2048, APB_OK);
    apb_expect(ADDR_FRAME_LINES, 32'd2048, "FRAME_LINES");
    apb_write(ADDR_FRAME_LINES, 32'd8, APB_OK);
    apb_expect(ADDR_FRAME_LINES, 32'd8, "FRAME_LINES");

    // Write-only template registers read 0
    step = "template registers";
    synth_template();
    apb_write(ADDR_TEMPLATE + 12'h010, 32'd1, APB_OK);
    for (int r = 0; r < 5; r++)
      apb_expect(ADDR_TEMPLATE + 12'(4 * r), 32'h0, "template 0 register");
    last_template = ADDR_TEMPLATE + 12'(32 * (TEMPLATES - 1));
    apb_write(last_template, 32'hFFFF_FFFF, APB_OK);
    apb_write(last_template + 12'h004, 32'h0001_FFFF, APB_OK);
    apb_write(last_template + 12'h010, 32'h0, APB_OK);
    apb_expect(last_template, 32'h0, "last template HIT_LO");
    apb_expect(last_template + 12'h004, 32'h0, "last template HIT_HI");
    apb_expect(last_template + 12'h010, 32'h0, "last template CLASS");

    // Read-only registers ignore writes
    step = "read-only registers";
    apb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, APB_EITHER);
    apb_write(ADDR_INFO, 32'h0, APB_EITHER);
    apb_write(ADDR_DROPPED + 12'h00C, 32'hFFFF, APB_EITHER);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, APB_OK);
    apb_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT");
    apb_expect(ADDR_INFO, {16'h0, 8'd8, 8'(TEMPLATES)}, "INFO");
    apb_expect(ADDR_DROPPED + 12'h00C, 32'h0, "DROPPED[3]");
    apb_expect(ADDR_STATUS, 32'h1, "STATUS");

    // Configuration is refused while ENABLE is 1
    step = "configuration while enabled";
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, APB_OK);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after ENABLE");
    config_refused();

    // Three frames with a stray pix_sol and pix_sof in frame 1
    step = "traffic";
    corrupt_sol_index = 128 + 5;
    corrupt_sof_index = 128 + 48;
    start_synthetic_source(8, 3);
    wait_accepted(10);
    apb_expect(ADDR_STATUS, 32'h10, "STATUS in a frame");

    // Cleared ENABLE in frame 2, then the flush, with the output blocked so that IDLE stays 0
    step = "configuration just after ENABLE is cleared";
    wait_accepted(2 * 128 + 16);
    ready_force_low = 1'b1;
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    if (accepted >= 3 * 128)
      fail("bench: the write to CTRL took longer than a frame");
    config_refused();
    step = "configuration during the flush";
    wait_source_done();
    config_refused();
    // Whether a frame in its flush counts as ACTIVE is left open
    apb_expect_masked(ADDR_STATUS, expected_status(1'b0), ~(32'h1 << STATUS_ACTIVE), "STATUS in the flush");
    ready_force_low = 1'b0;
    wait_idle(20000);
    check_status(1'b0);
    corrupt_sol_index = -1;
    corrupt_sof_index = -1;

    // Sticky and clear-on-write error registers
    step = "error bits";
    apb_write(ADDR_STATUS, 32'h0, APB_OK);
    apb_expect(ADDR_STATUS, 32'h7, "STATUS");
    apb_write(ADDR_STATUS, 32'h2, APB_OK);
    apb_expect(ADDR_STATUS, 32'h5, "STATUS");
    apb_expect(ADDR_LINE_ERRORS, 32'h1, "LINE_ERRORS");
    apb_write(ADDR_STATUS, 32'h4, APB_OK);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS");
    apb_expect(ADDR_FRAME_ERRORS, 32'h1, "FRAME_ERRORS");
    apb_write(ADDR_LINE_ERRORS, 32'h0, APB_OK);
    apb_write(ADDR_FRAME_ERRORS, 32'hFFFF, APB_OK);
    apb_expect(ADDR_LINE_ERRORS, 32'h0, "LINE_ERRORS");
    apb_expect(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");

    // Accepted once IDLE is 1, and used by the next frames
    step = "configuration after IDLE";
    apb_write(ADDR_FRAME_LINES, 32'd16, APB_OK);
    apb_write(ADDR_RUN_MIN, 32'd2, APB_OK);
    apb_write(ADDR_TEMPLATE + 12'h010, 32'd3, APB_OK);
    apb_expect(ADDR_FRAME_LINES, 32'd16, "FRAME_LINES");
    apb_expect(ADDR_RUN_MIN, 32'd2, "RUN_MIN[0]");
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    start_synthetic_source(16, 2);
    wait_source_done();
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    wait_idle(20000);
    check_status(1'b0);

    // Error counts past 8 bits: 480 wrong pix_sol and 510 wrong pix_sof
    step = "error counts";
    apb_write(ADDR_LINE_ERRORS, 32'h0, APB_OK);
    apb_write(ADDR_FRAME_ERRORS, 32'h0, APB_OK);
    apb_write(ADDR_STATUS, 32'h6, APB_OK);
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    noise_end = 2 * 16 * LINE_BEATS;
    start_synthetic_source(16, 2);
    wait_source_done();
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    wait_idle(20000);
    if (model_line_errors != 480 || model_frame_errors != 510)
      fail($sformatf("bench: marker noise gave %0d and %0d errors", model_line_errors, model_frame_errors));
    check_status(1'b0);
    noise_end = 0;
    source_on = 1'b0;
  endtask

  // Writes that must complete with PSLVERR and change nothing
  task automatic config_refused();
    logic [31:0] frame_lines;
    frame_lines = 32'(model_frame_lines);
    apb_write(ADDR_FRAME_LINES, 32'd32, APB_ERROR);
    apb_write(ADDR_RUN_MIN, 32'd257, APB_ERROR);
    apb_write(ADDR_TEMPLATE + 12'h010, 32'd4, APB_ERROR);
    apb_write(ADDR_TEMPLATE + 12'h000, 32'h0, APB_ERROR);
    apb_write(ADDR_TEMPLATE + 12'h008, 32'h0100_0000, APB_ERROR);
    apb_expect(ADDR_FRAME_LINES, frame_lines, "FRAME_LINES after a refused write");
    apb_expect(ADDR_RUN_MIN, 32'(model_run_min[0]), "RUN_MIN[0] after a refused write");
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  localparam int RESET_CORE = 0;
  localparam int RESET_APB  = 1;
  localparam int RESET_BOTH = 2;
  localparam int MAX_OFFSETS = 128;

  bit offset_done [MAX_OFFSETS];

  // After a core reset: an access in the first pclk cycle, a beat offered
  // from the first clk cycle, then the synthetic traffic again
  task automatic after_core_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    apb_access(1'b1, ADDR_FRAME_LINES, 32'd8, rdata, error, completed);
    if (!completed)
      fail("the first access after the core reset was abandoned");
    wait_core_ready();

    // A refused first write has no effect. The write of ENABLE in flight
    // must not survive the reset, which the check on pix_ready sees while
    // the first beat waits.
    apb_read(ADDR_FRAME_LINES, value, APB_OK);
    if (value !== (error ? 32'd2048 : 32'd8))
      fail($sformatf("FRAME_LINES reads %0d after a first write that completed with PSLVERR %0d", value, error));
    if (error)
      apb_write(ADDR_FRAME_LINES, 32'd8, APB_OK);
    apb_write(ADDR_TEMPLATE + 12'h010, 32'd1, APB_OK);
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
  endtask

  // An access that begins while the core is in reset
  task automatic access_in_core_reset(input realtime release_time);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    realtime     start;
    apb_access(1'b1, ADDR_FRAME_LINES, 32'd8, rdata, error, completed);
    start = apb_start_time;
    if (!completed)
      fail("an access that began in the core reset was abandoned");
    if (start < release_time && !error)
      fail("an access that began in the core reset completed without PSLVERR");
  endtask

  task automatic reset_values();
    apb_expect(ADDR_CTRL, 32'h0, "CTRL");
    apb_expect(ADDR_STATUS, 32'h1, "STATUS");
    apb_expect(ADDR_FRAME_LINES, 32'd2048, "FRAME_LINES");
    apb_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT");
    apb_expect(ADDR_LINE_ERRORS, 32'h0, "LINE_ERRORS");
    apb_expect(ADDR_DROPPED, 32'h0, "DROPPED[0]");
    apb_expect(ADDR_RUN_MIN, 32'h1, "RUN_MIN[0]");
  endtask

  function automatic bit covered_all(input int offsets);
    for (int i = 0; i < offsets; i++)
      if (!offset_done[i])
        return 1'b0;
    for (int i = 0; i < LINE_BEATS; i++)
      if (!cover_beat[i])
        return 1'b0;
    for (int i = 0; i < 3; i++)
      if (!cover_record[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Resets in mid-traffic at every clk offset of an access in flight, with
  // the stream shifted so that the resets also meet every beat of a line
  task automatic reset_sweep(input int kind, input string final_case);
    int          duration;
    int          offsets;
    int          offset;
    int          target;
    int          lead;
    int          iteration;
    longint      decision_cycle;
    longint      launch_edge;
    real         fraction;
    realtime     launch_time;
    realtime     fall_time;
    realtime     next_time;
    logic [31:0] value;

    watchdog_limit = 600000;
    sink(READY_RANDOM, 50);
    source_valid_percent = 100;

    // Synthetic traffic of 8-line frames
    step = "reset sweep set-up";
    core_reset();
    reset_values();
    synth_template();
    apb_write(ADDR_FRAME_LINES, 32'd8, APB_OK);
    apb_write(ADDR_TEMPLATE + 12'h010, 32'd1, APB_OK);
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    start_synthetic_source(8, 1 << 20);
    wait (accepted_since_reset >= 120);

    // Length of the access in flight
    apb_write(ADDR_CTRL, 32'd1, APB_OK);
    duration = int'(apb_end_cycle - apb_start_cycle);
    offsets  = duration + 2;
    if (offsets > MAX_OFFSETS)
      fail($sformatf("an access takes %0d cycles, more than the sweep allows", duration));
    foreach (offset_done[i])
      offset_done[i] = 1'b0;
    foreach (cover_beat[i])
      cover_beat[i] = 1'b0;
    foreach (cover_record[i])
      cover_record[i] = 1'b0;
    $display("reset sweep: an access takes %0d cycles, %0d offsets", duration, offsets);

    iteration = 0;
    while (!covered_all(offsets)) begin
      if (iteration >= offsets + 48)
        fail($sformatf("the reset sweep did not reach every case: beats %p, records %p (idle, held, taken)",
                       cover_beat, cover_record));
      offset = iteration < offsets ? iteration : random_range(0, 0, offsets - 1);
      target = iteration % LINE_BEATS;
      step   = $sformatf("reset %0d at offset %0d of an access", iteration, offset);
      wait (accepted_since_reset >= 120);

      // The access starts at the second pclk edge from here
      @(posedge pclk);
      decision_cycle  = cycle;
      launch_time     = $realtime + 2 * PCLK_NS;
      launch_edge     = cycle + longint'($floor((launch_time - clk_rise_time) / period_ns));
      lead            = int'(launch_edge + longint'(offset) - decision_cycle);
      source_hold     = ((accepted_since_reset % LINE_BEATS + lead - target) % LINE_BEATS + LINE_BEATS) % LINE_BEATS;
      ready_force_low = iteration % 3 == 1;
      @(posedge pclk);
      fork
        apb_in_flight(1'b1, ADDR_CTRL, 32'd1);
      join_none
      wait (apb_psel === 1'b1);
      repeat (offset) @(posedge clk);
      fraction  = 0.1 + 0.8 * real'(random_range(0, 0, 100)) / 100.0;
      next_time = clk_rise_time + fraction * period_ns;
      if (next_time <= $realtime)
        next_time = $realtime + 0.001;
      #(next_time - $realtime);

      // Resets
      fall_time       = $realtime;
      ready_force_low = 1'b0;
      cover_pending   = 1'b1;
      if (kind != RESET_APB)
        rst_n = 1'b0;
      if (kind != RESET_CORE)
        apb_reset_assert();
      if (kind == RESET_APB) begin
        #(apb_reset_ns);
        presetn = 1'b1;
        apb_read(ADDR_FRAME_LINES, value, APB_OK);
        if (value !== 32'd8)
          fail($sformatf("FRAME_LINES reads %0d after the APB reset, the core must keep 8", value));
        apb_expect(ADDR_CTRL, 32'h1, "CTRL after the APB reset");
      end else begin
        if (kind == RESET_BOTH && iteration % 2 == 1) begin
          #(apb_reset_ns);
          presetn = 1'b1;
          fork
            access_in_core_reset(fall_time + core_reset_ns);
          join_none
        end
        if (fall_time + core_reset_ns > $realtime)
          #(fall_time + core_reset_ns - $realtime);
        core_reset_release();
        presetn = 1'b1;
        after_core_reset();
      end
      offset_done[offset] = 1'b1;
      iteration++;
    end
    $display("reset sweep: %0d resets", iteration);

    // End of the synthetic traffic
    step = "after the reset sweep";
    wait (accepted_since_reset >= 100);
    end_synthetic_at_frame();
    source_on = 1'b0;
    apb_write(ADDR_CTRL, 32'd0, APB_OK);
    wait_idle(20000);
    check_status(1'b0);

    // Class masks are cleared by a core reset
    if (kind != RESET_APB) begin
      step = "class masks after a core reset";
      core_reset();
      reset_values();
      apb_write(ADDR_FRAME_LINES, 32'd8, APB_OK);
      apb_write(ADDR_CTRL, 32'd1, APB_OK);
      start_synthetic_source(8, 2);
      wait_source_done();
      source_on = 1'b0;
      apb_write(ADDR_CTRL, 32'd0, APB_OK);
      wait_idle(20000);
      check_status(1'b0);

      // The tiles' copies of RUN_MIN return to 1 in a core reset: the same
      // image with every class above 1, then after a core reset with only
      // the class mask written again
      sink(READY_RANDOM, 80);
      case_begin("run_min", 1'b0);
      case_end();
      case_begin("run_min_reset", 1'b1);
      case_end();
      for (int c = 0; c < CLASSES; c++)
        apb_expect(ADDR_RUN_MIN + 12'(4 * c), 32'h1, "RUN_MIN after the core reset");
    end

    // A full case after the resets
    sink(READY_RANDOM, 80);
    case_begin(final_case, 1'b0);
    case_end();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string final_case;
    rst_n                = 1'b0;
    presetn              = 1'b0;
    pix_data             = '0;
    pix_valid            = 1'b0;
    pix_sol              = 1'b0;
    pix_sof              = 1'b0;
    rec_tready           = 1'b0;
    apb_paddr            = '0;
    apb_psel             = 1'b0;
    apb_penable          = 1'b0;
    apb_pwrite           = 1'b0;
    apb_pwdata           = '0;
    scan_en              = 1'b0;
    test_mode            = 1'b0;
    scan_in              = '0;
    step                 = "power-on reset";
    checks_armed         = 1'b0;
    watchdog_limit       = 100000;
    source_on            = 1'b0;
    source_synthetic     = 1'b0;
    source_index         = 0;
    source_end           = 0;
    source_valid_percent = 100;
    source_hold          = 0;
    source_pause_mode    = PAUSE_NONE;
    source_pause_origin  = 0;
    source_pause_lines   = 2048;
    pause_left           = 0;
    pause_planned        = 1'b0;
    corrupt_sol_index    = -1;
    corrupt_sof_index    = -1;
    noise_end            = 0;
    flip_end             = 0;
    ready_mode           = READY_HIGH;
    ready_percent        = 100;
    ready_force_low      = 1'b0;
    burst_left           = 0;
    burst_high           = 1'b0;
    burst_low_min        = 1;
    burst_low_max        = 1;
    burst_high_max       = 1;
    records_received     = 0;
    last_record_cycle    = 0;
    record_held          = 1'b0;
    record_held_data     = '0;
    ready_was_high       = 1'b0;
    synth_lines          = 8;
    synth_empty_below    = 0;
    synth_stripes        = 1'b0;
    reset_edges          = 0;
    cover_pending        = 1'b0;
    core_resets          = 0;
    apb_busy             = 1'b0;
    apb_abort            = 1'b0;
    inflight_done        = 1'b0;
    inflight_error       = 1'b0;
    ctrl_clear_cycle     = 0;
    case_name            = "";
    clk_rise_time        = 0.0;
    stream_statistics_clear();
    accepted_since_reset = 0;
    core_model_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", final_case))
      final_case = test_name == "reset_apb" ? "full_frame" : (test_name == "reset_both" ? "frames" : "shapes");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.667;
    for (int i = 0; i < 4; i++)
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h632B_E5AB * (i + 1);

    // Minimum reset lengths
    core_reset_ns = 64.0 * period_ns;
    if (core_reset_ns < 8.0 * PCLK_NS)
      core_reset_ns = 8.0 * PCLK_NS;
    apb_reset_ns = 4.0 * PCLK_NS;
    if (apb_reset_ns < 8.0 * period_ns)
      apb_reset_ns = 8.0 * period_ns;
    $display("run %s: clk %0.3f ns, pclk %0.1f ns, seed %0d", test_name, period_ns, PCLK_NS, seed);

    // Power-on reset of both domains
    clocks_running = 1'b1;
    #(core_reset_ns + 1.0);
    presetn = 1'b1;
    core_reset_release();
    @(posedge clk);
    checks_armed = 1'b1;
    wait_core_ready();

    case (test_name)
      "workload":     run_workload();
      "run_limit": begin
        run_limit();
        run_drop_limits();
      end
      "stall":        run_stall();
      "shapes":       run_shapes();
      "config":       run_config();
      "disable":      run_disable();
      "reset_core":   reset_sweep(RESET_CORE, final_case);
      "reset_apb":    reset_sweep(RESET_APB, final_case);
      "reset_both":   reset_sweep(RESET_BOTH, final_case);
      "hold":         run_hold();
      "frames": begin
        run_frames();
        run_error_limits();
      end
      "random":       run_random();
      "error_limits": run_error_limits();
      "drop_limits":  run_drop_limits();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
