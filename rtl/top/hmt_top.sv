// ----------------------------------------------------------------------------
// hmt_top.sv  Calambac-HMT block: eight tiles and the spine
// ----------------------------------------------------------------------------

module hmt_top
  import hmt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] pix_data,
  input  logic         pix_valid,
  input  logic         pix_sol,
  input  logic         pix_sof,
  output logic         pix_ready,
  output logic [63:0]  rec_tdata,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam int SPAN = BEAT_PIXELS + 2 * APRON;

  // Copies of the core reset: the pixel input, the register block, each
  // record FIFO and each merge column
  localparam int RESET_PIXEL     = 0;
  localparam int RESET_REGISTERS = 1;
  localparam int RESET_FIFO      = 2;
  localparam int RESET_MERGE     = RESET_FIFO + TILES;
  localparam int RESET_COPIES    = RESET_MERGE + TILES / 2;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  // Resets
  logic                              port_reset;
  logic [RESET_COPIES-1:0]           core_reset;
  logic [TILES-1:0]                  tile_reset;
  logic                              apb_reset;

  // Beats
  logic                              beat_valid;
  logic                              beat_sol;
  logic                              beat_sof;
  logic                              beat_eof;
  logic                              beat_pad;
  logic [TILES*BEAT_PIXELS-1:0]      beat_data;

  // Tile ports
  logic [TILES-1:0]                  tile_in_valid;
  logic [TILES-1:0][SPAN-1:0]        tile_in_data;
  logic [TILES-1:0]                  tile_in_sol;
  logic [TILES-1:0]                  tile_in_sof;
  logic [TILES-1:0]                  tile_in_eof;
  logic [TILES-1:0]                  tile_in_pad;
  logic [TILES-1:0]                  tile_in_ready;
  logic [TILES-1:0]                  tile_rec_valid;
  logic [TILES-1:0][RECORD_BITS-1:0] tile_rec_data;
  logic [TILES-1:0]                  tile_rec_ready;
  logic [TILES-1:0]                  tile_cfg_valid;
  logic [TILES-1:0][7:0]             tile_cfg_addr;
  logic [TILES-1:0][31:0]            tile_cfg_data;
  logic [TILES-1:0]                  tile_cfg_idle;
  logic [TILES-1:0][15:0]            tile_cfg_dropped;

  // Records
  logic [TILES-1:0]                  head_valid_next;
  logic [TILES-1:0][RECORD_BITS-1:0] head_data;
  logic [TILES-1:0]                  head_pop;
  logic                              frame_end_record;

  // Registers
  logic                              ctrl_enable_next;
  logic [ROW_BITS-1:0]               last_line;
  logic                              line_error;
  logic                              frame_error;
  logic                              frame_start;
  logic                              frame_end;
  logic                              frame_active;
  logic                              input_quiet;
  logic                              config_valid;
  logic [7:0]                        config_addr;
  logic [31:0]                       config_data;

  // APB crossing
  logic                              apb_request;
  logic [11:2]                       apb_addr;
  logic                              apb_write;
  logic [31:0]                       apb_wdata;
  logic                              apb_acknowledge;
  logic [31:0]                       apb_rdata;
  logic                              apb_error;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  hmt_reset #(
    .CORE_COPIES (RESET_COPIES)
  ) u_reset (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .port_reset (port_reset),
    .core_reset (core_reset),
    .tile_reset (tile_reset),
    .apb_reset  (apb_reset)
  );

  // --------------------------------------------------------------------------
  // Pixel path
  // --------------------------------------------------------------------------

  hmt_pixel_input u_pixel_input (
    .clk              (clk),
    .port_reset       (port_reset),
    .core_reset       (core_reset[RESET_PIXEL]),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_sol          (pix_sol),
    .pix_sof          (pix_sof),
    .pix_ready        (pix_ready),
    .tile_ready       (tile_in_ready),
    .ctrl_enable_next (ctrl_enable_next),
    .last_line        (last_line),
    .line_error       (line_error),
    .frame_error      (frame_error),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_active     (frame_active),
    .input_quiet      (input_quiet),
    .beat_valid       (beat_valid),
    .beat_sol         (beat_sol),
    .beat_sof         (beat_sof),
    .beat_eof         (beat_eof),
    .beat_pad         (beat_pad),
    .beat_data        (beat_data)
  );

  hmt_distribution u_distribution (
    .clk        (clk),
    .beat_valid (beat_valid),
    .beat_sol   (beat_sol),
    .beat_sof   (beat_sof),
    .beat_eof   (beat_eof),
    .beat_pad   (beat_pad),
    .beat_data  (beat_data),
    .tile_valid (tile_in_valid),
    .tile_sol   (tile_in_sol),
    .tile_sof   (tile_in_sof),
    .tile_eof   (tile_in_eof),
    .tile_pad   (tile_in_pad),
    .tile_data  (tile_in_data)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  hmt_tile u_tile0 (
    .clk         (clk),
    .reset       (tile_reset[0]),
    .in_valid    (tile_in_valid[0]),
    .in_data     (tile_in_data[0]),
    .in_sol      (tile_in_sol[0]),
    .in_sof      (tile_in_sof[0]),
    .in_eof      (tile_in_eof[0]),
    .in_pad      (tile_in_pad[0]),
    .in_ready    (tile_in_ready[0]),
    .rec_valid   (tile_rec_valid[0]),
    .rec_data    (tile_rec_data[0]),
    .rec_ready   (tile_rec_ready[0]),
    .cfg_valid   (tile_cfg_valid[0]),
    .cfg_addr    (tile_cfg_addr[0]),
    .cfg_data    (tile_cfg_data[0]),
    .cfg_idle    (tile_cfg_idle[0]),
    .cfg_dropped (tile_cfg_dropped[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  hmt_tile u_tile1 (
    .clk         (clk),
    .reset       (tile_reset[1]),
    .in_valid    (tile_in_valid[1]),
    .in_data     (tile_in_data[1]),
    .in_sol      (tile_in_sol[1]),
    .in_sof      (tile_in_sof[1]),
    .in_eof      (tile_in_eof[1]),
    .in_pad      (tile_in_pad[1]),
    .in_ready    (tile_in_ready[1]),
    .rec_valid   (tile_rec_valid[1]),
    .rec_data    (tile_rec_data[1]),
    .rec_ready   (tile_rec_ready[1]),
    .cfg_valid   (tile_cfg_valid[1]),
    .cfg_addr    (tile_cfg_addr[1]),
    .cfg_data    (tile_cfg_data[1]),
    .cfg_idle    (tile_cfg_idle[1]),
    .cfg_dropped (tile_cfg_dropped[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  hmt_tile u_tile2 (
    .clk         (clk),
    .reset       (tile_reset[2]),
    .in_valid    (tile_in_valid[2]),
    .in_data     (tile_in_data[2]),
    .in_sol      (tile_in_sol[2]),
    .in_sof      (tile_in_sof[2]),
    .in_eof      (tile_in_eof[2]),
    .in_pad      (tile_in_pad[2]),
    .in_ready    (tile_in_ready[2]),
    .rec_valid   (tile_rec_valid[2]),
    .rec_data    (tile_rec_data[2]),
    .rec_ready   (tile_rec_ready[2]),
    .cfg_valid   (tile_cfg_valid[2]),
    .cfg_addr    (tile_cfg_addr[2]),
    .cfg_data    (tile_cfg_data[2]),
    .cfg_idle    (tile_cfg_idle[2]),
    .cfg_dropped (tile_cfg_dropped[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  hmt_tile u_tile3 (
    .clk         (clk),
    .reset       (tile_reset[3]),
    .in_valid    (tile_in_valid[3]),
    .in_data     (tile_in_data[3]),
    .in_sol      (tile_in_sol[3]),
    .in_sof      (tile_in_sof[3]),
    .in_eof      (tile_in_eof[3]),
    .in_pad      (tile_in_pad[3]),
    .in_ready    (tile_in_ready[3]),
    .rec_valid   (tile_rec_valid[3]),
    .rec_data    (tile_rec_data[3]),
    .rec_ready   (tile_rec_ready[3]),
    .cfg_valid   (tile_cfg_valid[3]),
    .cfg_addr    (tile_cfg_addr[3]),
    .cfg_data    (tile_cfg_data[3]),
    .cfg_idle    (tile_cfg_idle[3]),
    .cfg_dropped (tile_cfg_dropped[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  hmt_tile u_tile4 (
    .clk         (clk),
    .reset       (tile_reset[4]),
    .in_valid    (tile_in_valid[4]),
    .in_data     (tile_in_data[4]),
    .in_sol      (tile_in_sol[4]),
    .in_sof      (tile_in_sof[4]),
    .in_eof      (tile_in_eof[4]),
    .in_pad      (tile_in_pad[4]),
    .in_ready    (tile_in_ready[4]),
    .rec_valid   (tile_rec_valid[4]),
    .rec_data    (tile_rec_data[4]),
    .rec_ready   (tile_rec_ready[4]),
    .cfg_valid   (tile_cfg_valid[4]),
    .cfg_addr    (tile_cfg_addr[4]),
    .cfg_data    (tile_cfg_data[4]),
    .cfg_idle    (tile_cfg_idle[4]),
    .cfg_dropped (tile_cfg_dropped[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  hmt_tile u_tile5 (
    .clk         (clk),
    .reset       (tile_reset[5]),
    .in_valid    (tile_in_valid[5]),
    .in_data     (tile_in_data[5]),
    .in_sol      (tile_in_sol[5]),
    .in_sof      (tile_in_sof[5]),
    .in_eof      (tile_in_eof[5]),
    .in_pad      (tile_in_pad[5]),
    .in_ready    (tile_in_ready[5]),
    .rec_valid   (tile_rec_valid[5]),
    .rec_data    (tile_rec_data[5]),
    .rec_ready   (tile_rec_ready[5]),
    .cfg_valid   (tile_cfg_valid[5]),
    .cfg_addr    (tile_cfg_addr[5]),
    .cfg_data    (tile_cfg_data[5]),
    .cfg_idle    (tile_cfg_idle[5]),
    .cfg_dropped (tile_cfg_dropped[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  hmt_tile u_tile6 (
    .clk         (clk),
    .reset       (tile_reset[6]),
    .in_valid    (tile_in_valid[6]),
    .in_data     (tile_in_data[6]),
    .in_sol      (tile_in_sol[6]),
    .in_sof      (tile_in_sof[6]),
    .in_eof      (tile_in_eof[6]),
    .in_pad      (tile_in_pad[6]),
    .in_ready    (tile_in_ready[6]),
    .rec_valid   (tile_rec_valid[6]),
    .rec_data    (tile_rec_data[6]),
    .rec_ready   (tile_rec_ready[6]),
    .cfg_valid   (tile_cfg_valid[6]),
    .cfg_addr    (tile_cfg_addr[6]),
    .cfg_data    (tile_cfg_data[6]),
    .cfg_idle    (tile_cfg_idle[6]),
    .cfg_dropped (tile_cfg_dropped[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  hmt_tile u_tile7 (
    .clk         (clk),
    .reset       (tile_reset[7]),
    .in_valid    (tile_in_valid[7]),
    .in_data     (tile_in_data[7]),
    .in_sol      (tile_in_sol[7]),
    .in_sof      (tile_in_sof[7]),
    .in_eof      (tile_in_eof[7]),
    .in_pad      (tile_in_pad[7]),
    .in_ready    (tile_in_ready[7]),
    .rec_valid   (tile_rec_valid[7]),
    .rec_data    (tile_rec_data[7]),
    .rec_ready   (tile_rec_ready[7]),
    .cfg_valid   (tile_cfg_valid[7]),
    .cfg_addr    (tile_cfg_addr[7]),
    .cfg_data    (tile_cfg_data[7]),
    .cfg_idle    (tile_cfg_idle[7]),
    .cfg_dropped (tile_cfg_dropped[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[35:32] = 4'b0000;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  hmt_record_fifo #(
    .TILE (0)
  ) u_record_fifo0 (
    .clk             (clk),
    .core_reset      (core_reset[RESET_FIFO+0]),
    .scan_en         (scan_en),
    .rec_valid       (tile_rec_valid[0]),
    .rec_data        (tile_rec_data[0]),
    .rec_ready       (tile_rec_ready[0]),
    .head_valid_next (head_valid_next[0]),
    .head_data       (head_data[0]),
    .pop             (head_pop[0])
  );

  hmt_record_fifo #(
    .TILE (1)
  ) u_record_fifo1 (
    .clk             (clk),
    .core_reset      (core_reset[RESET_FIFO+1]),
    .scan_en         (scan_en),
    .rec_valid       (tile_rec_valid[1]),
    .rec_data        (tile_rec_data[1]),
    .rec_ready       (tile_rec_ready[1]),
    .head_valid_next (head_valid_next[1]),
    .head_data       (head_data[1]),
    .pop             (head_pop[1])
  );

  hmt_record_fifo #(
    .TILE (2)
  ) u_record_fifo2 (
    .clk             (clk),
    .core_reset      (core_reset[RESET_FIFO+2]),
    .scan_en         (scan_en),
    .rec_valid       (tile_rec_valid[2]),
    .rec_data        (tile_rec_data[2]),
    .rec_ready       (tile_rec_ready[2]),
    .head_valid_next (head_valid_next[2]),
    .head_data       (head_data[2]),
    .pop             (head_pop[2])
  );

  hmt_record_fifo #(
    .TILE (3)
  ) u_record_fifo3 (
    .clk             (clk),
    .core_reset      (core_reset[RESET_FIFO+3]),
    .scan_en         (scan_en),
    .rec_valid       (tile_rec_valid[3]),
    .rec_data        (tile_rec_data[3]),
    .rec_ready       (tile_rec_ready[3]),
    .head_valid_next (head_valid_next[3]),
    .head_data       (head_data[3]),
    .pop             (head_pop[3])
  );

  hmt_record_fifo #(
    .TILE (4)
  ) u_record_fifo4 (
    .clk             (clk),
    .core_reset      (core_reset[RESET_FIFO+4]),
    .scan_en         (scan_en),
    .rec_valid       (tile_rec_valid[4]),
    .rec_data        (tile_rec_data[4]),
    .rec_ready       (tile_rec_ready[4]),
    .head_valid_next (head_valid_next[4]),
    .head_data       (head_data[4]),
    .pop             (head_pop[4])
  );

  hmt_record_fifo #(
    .TILE (5)
  ) u_record_fifo5 (
    .clk             (clk),
    .core_reset      (core_reset[RESET_FIFO+5]),
    .scan_en         (scan_en),
    .rec_valid       (tile_rec_valid[5]),
    .rec_data        (tile_rec_data[5]),
    .rec_ready       (tile_rec_ready[5]),
    .head_valid_next (head_valid_next[5]),
    .head_data       (head_data[5]),
    .pop             (head_pop[5])
  );

  hmt_record_fifo #(
    .TILE (6)
  ) u_record_fifo6 (
    .clk             (clk),
    .core_reset      (core_reset[RESET_FIFO+6]),
    .scan_en         (scan_en),
    .rec_valid       (tile_rec_valid[6]),
    .rec_data        (tile_rec_data[6]),
    .rec_ready       (tile_rec_ready[6]),
    .head_valid_next (head_valid_next[6]),
    .head_data       (head_data[6]),
    .pop             (head_pop[6])
  );

  hmt_record_fifo #(
    .TILE (7)
  ) u_record_fifo7 (
    .clk             (clk),
    .core_reset      (core_reset[RESET_FIFO+7]),
    .scan_en         (scan_en),
    .rec_valid       (tile_rec_valid[7]),
    .rec_data        (tile_rec_data[7]),
    .rec_ready       (tile_rec_ready[7]),
    .head_valid_next (head_valid_next[7]),
    .head_data       (head_data[7]),
    .pop             (head_pop[7])
  );

  hmt_record_merge u_record_merge (
    .clk              (clk),
    .port_reset       (port_reset),
    .core_reset       (core_reset[RESET_MERGE+:TILES/2]),
    .head_valid_next  (head_valid_next),
    .head_data        (head_data),
    .pop              (head_pop),
    .rec_tdata        (rec_tdata),
    .rec_tvalid       (rec_tvalid),
    .rec_tready       (rec_tready),
    .frame_end_record (frame_end_record)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  hmt_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .apb_reset   (apb_reset),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_reset  (core_reset[RESET_REGISTERS]),
    .request     (apb_request),
    .addr        (apb_addr),
    .write       (apb_write),
    .wdata       (apb_wdata),
    .acknowledge (apb_acknowledge),
    .rdata       (apb_rdata),
    .error       (apb_error)
  );

  hmt_registers u_registers (
    .clk              (clk),
    .core_reset       (core_reset[RESET_REGISTERS]),
    .apb_request      (apb_request),
    .apb_addr         (apb_addr),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_acknowledge  (apb_acknowledge),
    .apb_rdata        (apb_rdata),
    .apb_error        (apb_error),
    .ctrl_enable_next (ctrl_enable_next),
    .last_line        (last_line),
    .line_error       (line_error),
    .frame_error      (frame_error),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_active     (frame_active),
    .input_quiet      (input_quiet),
    .frame_end_record (frame_end_record),
    .tile_idle        (tile_cfg_idle),
    .tile_dropped     (tile_cfg_dropped),
    .config_valid     (config_valid),
    .config_addr      (config_addr),
    .config_data      (config_data)
  );

  hmt_config_bus u_config_bus (
    .clk         (clk),
    .write_valid (config_valid),
    .write_addr  (config_addr),
    .write_data  (config_data),
    .cfg_valid   (tile_cfg_valid),
    .cfg_addr    (tile_cfg_addr),
    .cfg_data    (tile_cfg_data)
  );

endmodule
