// ----------------------------------------------------------------------------
// hmt_tile_tb.sv  Tile bench for the reset rules of its ports
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hmt_tile_tb;

  localparam int LINE_BEATS   = 16;
  localparam int FRAME_LINES  = 12;
  localparam int PAD_LINES    = 4;
  localparam int RESETS       = 24;
  localparam int MIN_RESET    = 8;
  localparam int READY_WITHIN = 8;

  localparam logic [7:0] CONFIG_HIT_LO = 8'h40;
  localparam logic [7:0] CONFIG_CLASS  = 8'h44;
  localparam int         CENTRE_BIT    = 24;

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic        clk;
  logic        reset;
  logic        in_valid;
  logic [21:0] in_data;
  logic        in_sol;
  logic        in_sof;
  logic        in_eof;
  logic        in_pad;
  logic        in_ready;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_idle;
  logic [15:0] cfg_dropped;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  hmt_tile dut (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_sol      (in_sol),
    .in_sof      (in_sof),
    .in_eof      (in_eof),
    .in_pad      (in_pad),
    .in_ready    (in_ready),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_idle    (cfg_idle),
    .cfg_dropped (cfg_dropped),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clock and run state
  // ==========================================================================

  real    period_ns;
  int     seed;
  longint cycle;
  longint stop_at;
  int     records;
  int     records_in_reset_window;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.667;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("BENCH FAIL hmt_tile_tb: cycle %0d (%0t): %s", cycle, $realtime, message);
    $fatal(1, "check failed");
  endtask

  // ==========================================================================
  // Reset window of the ports
  // ==========================================================================

  // in_ready and rec_valid are 0 after the second edge that samples reset at
  // 1, up to and including the second edge that samples it at 0.
  int ones;
  int zeros;
  bit window;

  initial begin
    ones   = 0;
    zeros  = 0;
    window = 1'b0;
  end

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      ones  = (ones < 1000) ? ones + 1 : ones;
      zeros = 0;
    end else begin
      zeros = (zeros < 1000) ? zeros + 1 : zeros;
      if (zeros >= 2)
        ones = 0;
    end
    window = (ones >= 2) && (zeros < 2);
  end

  always @(negedge clk) begin
    if (window && (in_ready !== 1'b0 || rec_valid !== 1'b0))
      fail($sformatf("in_ready %b and rec_valid %b in the reset window, both must be 0", in_ready, rec_valid));
    if (window)
      records_in_reset_window++;
  end

  always @(negedge clk)
    if (rec_valid === 1'b1 && rec_ready === 1'b1)
      records++;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change half a period after the edge that takes them.
  task automatic idle_inputs;
    in_valid  = 1'b0;
    in_data   = '0;
    in_sol    = 1'b0;
    in_sof    = 1'b0;
    in_eof    = 1'b0;
    in_pad    = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr  = '0;
    cfg_data  = '0;
  endtask

  task automatic config_write(input logic [7:0] address, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_addr  = address;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // Template 0 matches every 1 pixel for class 0, so that records flow.
  task automatic configure;
    config_write(CONFIG_HIT_LO, 32'(1) << CENTRE_BIT);
    config_write(CONFIG_HIT_LO + 8'd1, '0);
    config_write(CONFIG_HIT_LO + 8'd2, '0);
    config_write(CONFIG_HIT_LO + 8'd3, '0);
    config_write(CONFIG_CLASS, 32'h1);
  endtask

  // One line of beats, each sent only while in_ready was 1 at the last edge.
  // Traffic stops wherever it is at cycle stop_at.
  task automatic send_line(input bit first, input bit last, input bit pad, input int density);
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      while (in_ready !== 1'b1 && cycle < stop_at)
        @(negedge clk);
      if (cycle >= stop_at)
        return;
      in_valid = 1'b1;
      in_sol   = (beat == 0);
      in_sof   = first;
      in_eof   = last;
      in_pad   = pad;
      for (int bit_index = 0; bit_index < 22; bit_index++)
        in_data[bit_index] = pad ? 1'b0 : (($urandom % 100) < density);
      @(negedge clk);
      in_valid = 1'b0;
      if ($urandom % 4 == 0)
        @(negedge clk);
    end
  endtask

  task automatic send_frame(input int density);
    for (int line = 0; line < FRAME_LINES; line++)
      send_line(line == 0, line == FRAME_LINES - 1, 1'b0, density);
    for (int line = 0; line < PAD_LINES; line++)
      send_line(1'b0, 1'b0, 1'b1, 0);
  endtask

  task automatic hold_reset(input int cycles);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
  endtask

  // After the window, an empty tile takes beats again.
  task automatic expect_ready;
    repeat (READY_WITHIN) @(negedge clk);
    if (in_ready !== 1'b1)
      fail($sformatf("in_ready %b %0d cycles after the reset, the empty tile must take beats", in_ready, READY_WITHIN));
  endtask

  // The record sink stalls at random, for long stretches at times.
  initial begin
    rec_ready = 1'b1;
    forever begin
      @(negedge clk);
      case ($urandom % 16)
        0:       rec_ready = 1'b0;
        1, 2, 3: rec_ready = 1'b1;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycle     = 0;
    stop_at   = 0;
    records   = 0;
    records_in_reset_window = 0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    reset     = 1'b1;
    idle_inputs();
    $display("run hmt_tile_tb: clk %0.3f ns, seed %0d", period_ns, seed);

    repeat (MIN_RESET + 2) @(negedge clk);
    reset = 1'b0;
    expect_ready();

    // Each round sends traffic, then resets the tile in the middle of it for
    // a random length, at a random point of a frame.
    for (int round = 0; round < RESETS; round++) begin
      int reset_length;
      int reset_after;
      reset_length = MIN_RESET + $urandom % 12;
      reset_after  = 20 + $urandom % 2000;
      configure();
      stop_at = cycle + reset_after;
      send_frame(30 + $urandom % 40);
      send_frame(30 + $urandom % 40);
      while (cycle < stop_at)
        @(negedge clk);
      idle_inputs();
      hold_reset(reset_length);
      expect_ready();
    end

    if (records == 0)
      fail("no record was taken, so the window of rec_valid went untested");
    $display("records %0d, reset-window cycles checked %0d", records, records_in_reset_window);
    $display("BENCH PASS");
    $finish;
  end

endmodule
