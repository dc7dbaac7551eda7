// ----------------------------------------------------------------------------
// hmt_registers.sv  Core-domain register block and APB crossing
// ----------------------------------------------------------------------------

module hmt_registers
  import hmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,

  // APB crossing, held stable in the pclk domain while apb_request is high
  input  logic                    apb_request,
  input  logic [11:2]             apb_addr,
  input  logic                    apb_write,
  input  logic [31:0]             apb_wdata,
  output logic                    apb_acknowledge,
  output logic [31:0]             apb_rdata,
  output logic                    apb_error,

  // Pixel input
  output logic                    ctrl_enable_next,
  output logic [ROW_BITS-1:0]     last_line,
  input  logic                    line_error,
  input  logic                    frame_error,
  input  logic                    frame_start,
  input  logic                    frame_end,
  input  logic                    frame_active,
  input  logic                    input_quiet,

  // Record output
  input  logic                    frame_end_record,

  // Tiles
  input  logic [TILES-1:0]        tile_idle,
  input  logic [TILES-1:0][15:0]  tile_dropped,

  // Configuration bus
  output logic                    config_valid,
  output logic [7:0]              config_addr,
  output logic [31:0]             config_data
);

  localparam logic [ROW_BITS:0] LINES_RESET  = (ROW_BITS+1)'(2048);
  localparam logic [ROW_BITS:0] LINES_LEAST  = (ROW_BITS+1)'(8);
  localparam logic [ROW_BITS:0] LINES_MOST   = (ROW_BITS+1)'(2048);
  localparam logic [31:0]       INFO         = {16'd0, 8'(TILES), 8'(TEMPLATES)};
  localparam logic [9:0]        TEMPLATE_END = 10'(16'h0040 + 8 * TEMPLATES);

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  // Four phases: the request is seen high, the held address and data are
  // captured, decoded, and carried out with the acknowledge raised. The
  // acknowledge falls when the request is seen low.
  logic request;
  logic capture_q;
  logic decode_q;
  logic start;

  hmt_sync u_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (apb_request),
    .q     (request)
  );

  assign start = request & !apb_acknowledge & !capture_q & !decode_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_q       <= 1'b0;
      decode_q        <= 1'b0;
      apb_acknowledge <= 1'b0;
    end else begin
      capture_q <= start;
      decode_q  <= capture_q;
      if (decode_q) begin
        apb_acknowledge <= 1'b1;
      end else if (!request) begin
        apb_acknowledge <= 1'b0;
      end
    end
  end

  // Captured access
  logic [9:0]  word;
  logic        write;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (start) begin
      word  <= apb_addr;
      write <= apb_write;
      wdata <= apb_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic sel_ctrl;
  logic sel_status;
  logic sel_frame_lines;
  logic sel_line_errors;
  logic sel_frame_errors;
  logic sel_frame_count;
  logic sel_info;
  logic sel_dropped;
  logic sel_run_min;
  logic sel_template;
  logic unmapped;
  logic lines_in_range;
  logic template_word;

  assign template_word = (word >= 10'h040) & (word < TEMPLATE_END) & (word[2:0] <= 3'd4);

  always_ff @(posedge clk) begin
    if (capture_q) begin
      sel_ctrl         <= (word == 10'h000);
      sel_status       <= (word == 10'h001);
      sel_frame_lines  <= (word == 10'h002);
      sel_line_errors  <= (word == 10'h003);
      sel_frame_errors <= (word == 10'h004);
      sel_frame_count  <= (word == 10'h005);
      sel_info         <= (word == 10'h006);
      sel_dropped      <= (word[9:3] == 7'h01);
      sel_run_min      <= (word[9:2] == 8'h04);
      sel_template     <= template_word;
      unmapped         <= (word == 10'h007) | ((word >= 10'h014) & (word < 10'h040)) | ((word >= 10'h040) & !template_word);
      lines_in_range   <= (wdata[ROW_BITS:0] >= LINES_LEAST) & (wdata[ROW_BITS:0] <= LINES_MOST);
    end
  end

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  logic                      ctrl_enable;
  logic [ROW_BITS:0]         frame_lines;
  logic                      idle;
  logic                      line_flag;
  logic                      frame_flag;
  logic                      overflow;
  logic [15:0]               line_errors;
  logic [15:0]               frame_errors;
  logic [31:0]               frame_count;
  logic [8:0]                run_min [CLASSES];
  logic [15:0]               dropped [TILES];
  logic                      config_open;
  logic                      refused;
  logic                      write_done;
  logic                      ctrl_write;
  logic [31:0]               read_data;

  // Configuration writes only with ENABLE at 0 and IDLE at 1
  assign config_open = !ctrl_enable & idle;
  assign refused     = unmapped
                     | (write & (sel_frame_lines | sel_run_min | sel_template) & !config_open)
                     | (write & sel_frame_lines & !lines_in_range);
  assign write_done  = decode_q & write & !refused;
  assign ctrl_write  = decode_q & write & sel_ctrl;

  assign ctrl_enable_next = ctrl_write ? wdata[0] : ctrl_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctrl_enable <= 1'b0;
      frame_lines <= LINES_RESET;
      last_line   <= ROW_BITS'(LINES_RESET - 1'b1);
      for (int c = 0; c < CLASSES; c++) begin
        run_min[c] <= 9'd1;
      end
    end else begin
      ctrl_enable <= ctrl_enable_next;
      if (write_done & sel_frame_lines) begin
        frame_lines <= wdata[ROW_BITS:0];
        last_line   <= wdata[ROW_BITS-1:0] - 1'b1;
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (write_done & sel_run_min & (word[1:0] == 2'(c))) begin
          run_min[c] <= wdata[8:0];
        end
      end
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    if (sel_ctrl) begin
      read_data[0] = ctrl_enable;
    end
    if (sel_status) begin
      read_data[4:0] = {frame_active, overflow, frame_flag, line_flag, idle};
    end
    if (sel_frame_lines) begin
      read_data[ROW_BITS:0] = frame_lines;
    end
    if (sel_line_errors) begin
      read_data[15:0] = line_errors;
    end
    if (sel_frame_errors) begin
      read_data[15:0] = frame_errors;
    end
    if (sel_frame_count) begin
      read_data = frame_count;
    end
    if (sel_info) begin
      read_data = INFO;
    end
    if (sel_dropped) begin
      read_data[15:0] = dropped[word[2:0]];
    end
    if (sel_run_min) begin
      read_data[8:0] = run_min[word[1:0]];
    end
  end

  // Response, held while the acknowledge is high. No reset, so that a core
  // reset cannot change it under an acknowledge already on its way.
  always_ff @(posedge clk) begin
    if (decode_q) begin
      apb_rdata <= read_data;
      apb_error <= refused;
    end
  end

  // Configuration bus source
  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= write_done & (sel_run_min | sel_template);
    end
  end

  assign config_addr = word[7:0];
  assign config_data = wdata;

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  // A marker error in the same cycle as a clearing write is kept
  logic clear_line_flag;
  logic clear_frame_flag;
  logic clear_line_errors;
  logic clear_frame_errors;

  assign clear_line_flag    = write_done & sel_status & wdata[1];
  assign clear_frame_flag   = write_done & sel_status & wdata[2];
  assign clear_line_errors  = write_done & sel_line_errors;
  assign clear_frame_errors = write_done & sel_frame_errors;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_flag    <= 1'b0;
      frame_flag   <= 1'b0;
      line_errors  <= '0;
      frame_errors <= '0;
    end else begin
      line_flag  <= line_error | (line_flag & !clear_line_flag);
      frame_flag <= frame_error | (frame_flag & !clear_frame_flag);
      if (clear_line_errors) begin
        line_errors <= 16'(line_error);
      end else if (line_error & (line_errors != '1)) begin
        line_errors <= line_errors + 1'b1;
      end
      if (clear_frame_errors) begin
        frame_errors <= 16'(frame_error);
      end else if (frame_error & (frame_errors != '1)) begin
        frame_errors <= frame_errors + 1'b1;
      end
    end
  end

  // FRAMES counts by bytes, each with a register that is set while the byte
  // is all ones, so that a carry crosses the count through one gate.
  logic [3:0] frame_byte_full;
  logic [3:0] frame_carry;

  for (genvar k = 0; k < 4; k++) begin : g_frame_byte
    if (k == 0) begin : g_low
      assign frame_carry[k] = frame_start;
    end else begin : g_high
      assign frame_carry[k] = frame_start & (&frame_byte_full[k-1:0]);
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        frame_count[8*k+:8] <= '0;
        frame_byte_full[k]  <= 1'b0;
      end else if (frame_carry[k]) begin
        frame_count[8*k+:8] <= frame_count[8*k+:8] + 1'b1;
        frame_byte_full[k]  <= (frame_count[8*k+:8] == 8'hfe);
      end
    end
  end

  // Tile status, one register beside each tile
  logic [TILES-1:0] tile_idle_q;
  logic [TILES-1:0] tile_dropped_any;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_idle_q <= '1;
      for (int s = 0; s < TILES; s++) begin
        dropped[s] <= '0;
      end
    end else begin
      tile_idle_q <= tile_idle;
      for (int s = 0; s < TILES; s++) begin
        dropped[s] <= tile_dropped[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      tile_dropped_any[s] = |dropped[s];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      overflow <= 1'b0;
    end else begin
      overflow <= |tile_dropped_any;
    end
  end

  // --------------------------------------------------------------------------
  // IDLE
  // --------------------------------------------------------------------------

  // Every tile sends one frame-end record a frame after its component
  // records, so the frame-end records still to leave the output tell
  // exactly when every record of the frames sent to the tiles has left.
  // The frame-end records owed and those seen leaving are counted apart, so
  // that neither count adds across the other, and none is due while the two
  // counts are equal.
  logic [11:0] frame_ends_owed;
  logic [11:0] frame_ends_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_ends_owed <= '0;
      frame_ends_seen <= '0;
      idle            <= 1'b1;
    end else begin
      if (frame_end) begin
        frame_ends_owed <= frame_ends_owed + 12'(TILES);
      end
      if (frame_end_record) begin
        frame_ends_seen <= frame_ends_seen + 1'b1;
      end
      idle            <= !ctrl_enable_next & input_quiet & (frame_ends_owed == frame_ends_seen) & (&tile_idle_q);
    end
  end

endmodule
