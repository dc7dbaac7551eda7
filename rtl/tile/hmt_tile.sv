// ----------------------------------------------------------------------------
// hmt_tile.sv  One 256-column stripe from pixel beats to records
// ----------------------------------------------------------------------------

module hmt_tile
  import hmt_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          in_valid,
  input  logic [BEAT_PIXELS+2*APRON-1:0] in_data,
  input  logic                          in_sol,
  input  logic                          in_sof,
  input  logic                          in_eof,
  input  logic                          in_pad,
  output logic                          in_ready,

  output logic                          rec_valid,
  output logic [RECORD_BITS-1:0]        rec_data,
  input  logic                          rec_ready,

  input  logic                          cfg_valid,
  input  logic [7:0]                    cfg_addr,
  input  logic [31:0]                   cfg_data,
  output logic                          cfg_idle,
  output logic [15:0]                   cfg_dropped,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out
);

  localparam int SPAN            = BEAT_PIXELS + 2 * APRON;
  localparam int BEAT_BITS       = $clog2(LINE_BEATS);
  localparam int HITS_BITS       = CLASSES * BEAT_PIXELS;
  localparam int ENTRY_BITS      = 1 + BEAT_BITS + ROW_BITS + CLASSES * COL_BITS + CLASSES + HITS_BITS;
  localparam int RUN_QUEUE_DEPTH = 16;

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------

  logic                   reset_q;
  logic                   in_valid_q;
  logic [SPAN-1:0]        in_data_q;
  logic                   in_sol_q;
  logic                   in_sof_q;
  logic                   in_eof_q;
  logic                   in_pad_q;
  logic                   rec_ready_q;
  logic                   cfg_valid_q;
  logic [7:0]             cfg_addr_q;
  logic [31:0]            cfg_data_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid_q  <= 1'b0;
      rec_ready_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      in_valid_q  <= in_valid;
      rec_ready_q <= rec_ready;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q  <= in_data;
    in_sol_q   <= in_sol;
    in_sof_q   <= in_sof;
    in_eof_q   <= in_eof;
    in_pad_q   <= in_pad;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // ----------------------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------------------

  logic                                  window_valid;
  logic [WINDOW*SPAN-1:0]                window;
  logic                                  window_last_row;
  logic                                  match_valid;
  logic [TEMPLATES*BEAT_PIXELS-1:0]      match;
  logic                                  cls_valid;
  logic [HITS_BITS-1:0]                  cls_hits;
  logic [BEAT_BITS-1:0]                  cls_beat;
  logic [ROW_BITS-1:0]                   cls_row;
  logic                                  cls_last_row;

  hmt_line_buffer u_line_buffer (
    .clk             (clk),
    .reset           (reset_q),
    .scan_en         (scan_en),
    .in_valid        (in_valid_q),
    .in_data         (in_data_q),
    .in_sol          (in_sol_q),
    .in_sof          (in_sof_q),
    .in_eof          (in_eof_q),
    .in_pad          (in_pad_q),
    .window_valid    (window_valid),
    .window          (window),
    .window_last_row (window_last_row)
  );

  hmt_template_array u_template_array (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_data     (cfg_data_q),
    .window_valid (window_valid),
    .window       (window),
    .match_valid  (match_valid),
    .match        (match)
  );

  hmt_class_reducer u_class_reducer (
    .clk             (clk),
    .reset           (reset_q),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_data        (cfg_data_q),
    .window_last_row (window_last_row),
    .match_valid     (match_valid),
    .match           (match),
    .cls_valid       (cls_valid),
    .cls_hits        (cls_hits),
    .cls_beat        (cls_beat),
    .cls_row         (cls_row),
    .cls_last_row    (cls_last_row)
  );

  // ----------------------------------------------------------------------------
  // Run scan and class FIFO
  // ----------------------------------------------------------------------------

  logic                          entry_valid;
  logic [HITS_BITS-1:0]          entry_hits;
  logic [CLASSES-1:0]            entry_carried;
  logic [CLASSES*COL_BITS-1:0]   entry_start;
  logic [ROW_BITS-1:0]           entry_row;
  logic [BEAT_BITS-1:0]          entry_beat;
  logic                          entry_frame_end;
  logic                          scan_busy;

  hmt_run_scan u_run_scan (
    .clk             (clk),
    .reset           (reset_q),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_data        (cfg_data_q),
    .cls_valid       (cls_valid),
    .cls_hits        (cls_hits),
    .cls_beat        (cls_beat),
    .cls_row         (cls_row),
    .cls_last_row    (cls_last_row),
    .entry_valid     (entry_valid),
    .entry_hits      (entry_hits),
    .entry_carried   (entry_carried),
    .entry_start     (entry_start),
    .entry_row       (entry_row),
    .entry_beat      (entry_beat),
    .entry_frame_end (entry_frame_end),
    .busy            (scan_busy)
  );

  logic                          head_valid;
  logic [ENTRY_BITS-1:0]         head_data;
  logic                          head_pop;
  logic                          fifo_ready;
  logic                          fifo_empty;
  logic [HITS_BITS-1:0]          head_hits;
  logic [CLASSES-1:0]            head_carried;
  logic [CLASSES*COL_BITS-1:0]   head_start;
  logic [ROW_BITS-1:0]           head_row;
  logic [BEAT_BITS-1:0]          head_beat;
  logic                          head_frame_end;

  hmt_class_fifo #(
    .WIDTH (ENTRY_BITS)
  ) u_class_fifo (
    .clk        (clk),
    .reset      (reset_q),
    .scan_en    (scan_en),
    .push       (entry_valid),
    .push_data  ({entry_frame_end, entry_beat, entry_row, entry_start, entry_carried, entry_hits}),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (head_pop),
    .ready      (fifo_ready),
    .empty      (fifo_empty)
  );

  assign {head_frame_end, head_beat, head_row, head_start, head_carried, head_hits} = head_data;

  // ----------------------------------------------------------------------------
  // Run drain and run queue
  // ----------------------------------------------------------------------------

  logic                  run_taken;
  logic                  push;
  logic                  push_frame_end;
  logic [1:0]            push_class;
  logic [COL_BITS-1:0]   push_start;
  logic [COL_BITS-1:0]   push_end;
  logic [ROW_BITS-1:0]   push_row;
  logic                  drain_busy;

  hmt_run_drain #(
    .QUEUE_DEPTH (RUN_QUEUE_DEPTH)
  ) u_run_drain (
    .clk            (clk),
    .reset          (reset_q),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_hits      (head_hits),
    .head_carried   (head_carried),
    .head_start     (head_start),
    .head_row       (head_row),
    .head_beat      (head_beat),
    .head_frame_end (head_frame_end),
    .head_pop       (head_pop),
    .run_taken      (run_taken),
    .push           (push),
    .push_frame_end (push_frame_end),
    .push_class     (push_class),
    .push_start     (push_start),
    .push_end       (push_end),
    .push_row       (push_row),
    .busy           (drain_busy)
  );

  logic                  run_valid;
  logic                  run_ready;
  logic                  run_frame_end;
  logic [1:0]            run_class;
  logic [COL_BITS-1:0]   run_start;
  logic [COL_BITS-1:0]   run_end;
  logic [ROW_BITS-1:0]   run_row;
  logic                  queue_empty;

  hmt_run_queue #(
    .DEPTH (RUN_QUEUE_DEPTH)
  ) u_run_queue (
    .clk            (clk),
    .reset          (reset_q),
    .scan_en        (scan_en),
    .push           (push),
    .push_frame_end (push_frame_end),
    .push_class     (push_class),
    .push_start     (push_start),
    .push_end       (push_end),
    .push_row       (push_row),
    .run_valid      (run_valid),
    .run_ready      (run_ready),
    .run_frame_end  (run_frame_end),
    .run_class      (run_class),
    .run_start      (run_start),
    .run_end        (run_end),
    .run_row        (run_row),
    .empty          (queue_empty)
  );

  assign run_taken = run_valid & run_ready;

  // ----------------------------------------------------------------------------
  // Merger
  // ----------------------------------------------------------------------------

  logic                   merger_rec_valid;
  logic [RECORD_BITS-1:0] merger_rec_data;
  logic                   merger_idle;
  logic [15:0]            dropped;

  hmt_merger u_merger (
    .clk           (clk),
    .reset         (reset_q),
    .scan_en       (scan_en),
    .run_valid     (run_valid),
    .run_ready     (run_ready),
    .run_frame_end (run_frame_end),
    .run_class     (run_class),
    .run_start     (run_start),
    .run_end       (run_end),
    .run_row       (run_row),
    .rec_valid     (merger_rec_valid),
    .rec_data      (merger_rec_data),
    .rec_ready     (rec_ready_q),
    .merger_idle   (merger_idle),
    .dropped       (dropped)
  );

  // ----------------------------------------------------------------------------
  // Idle
  // ----------------------------------------------------------------------------

  // The template array's first stage has no valid at its ports, so it is
  // followed here.
  logic partial_busy;
  logic idle;

  always_ff @(posedge clk)
    partial_busy <= window_valid;

  assign idle = ~in_valid_q & ~window_valid & ~partial_busy & ~match_valid & ~cls_valid
              & ~scan_busy & fifo_empty & ~drain_busy & queue_empty & merger_idle;

  // ----------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_ready  <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      in_ready  <= fifo_ready;
      rec_valid <= merger_rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_data    <= merger_rec_data;
    cfg_idle    <= idle;
    cfg_dropped <= dropped;
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
