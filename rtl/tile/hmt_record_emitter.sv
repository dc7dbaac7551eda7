// ----------------------------------------------------------------------------
// hmt_record_emitter.sv  Component and frame-end record output
// ----------------------------------------------------------------------------

module hmt_record_emitter
  import hmt_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Slots and frame state
  input  logic [SLOTS-1:0]               closed_slots,
  input  logic [SLOTS-1:0][1:0]          slot_class,
  input  logic [SLOTS-1:0][COL_BITS-1:0] slot_xmin,
  input  logic [SLOTS-1:0][COL_BITS-1:0] slot_xmax,
  input  logic [SLOTS-1:0][ROW_BITS-1:0] slot_ymin,
  input  logic [SLOTS-1:0][ROW_BITS-1:0] slot_ymax,
  input  logic [SLOTS-1:0][HIT_BITS-1:0] slot_hits,
  input  logic                           frame_end_pending,
  input  logic [15:0]                    frame_number,
  input  logic [15:0]                    frame_dropped,
  output logic [SLOTS-1:0]               leaving_slots,
  output logic                           frame_end_leaving,

  // Records
  input  logic                           rec_ready,
  output logic                           rec_valid,
  output logic [RECORD_BITS-1:0]         rec_data
);

  localparam int BODY_BITS = 55;

  logic [SLOTS-1:0]       candidate_slots;
  logic [SLOTS-1:0]       first_candidate;
  logic                   frame_end_due;

  logic [SLOTS-1:0]       selected_slots;
  logic                   selected_frame_end;
  logic                   selected_any;

  logic [1:0]             read_class;
  logic [COL_BITS-1:0]    read_xmin;
  logic [COL_BITS-1:0]    read_xmax;
  logic [ROW_BITS-1:0]    read_ymin;
  logic [ROW_BITS-1:0]    read_ymax;
  logic [HIT_BITS-1:0]    read_hits;

  logic [BODY_BITS-1:0]   component_body;
  logic [BODY_BITS-1:0]   frame_body;

  logic                   record_type;
  logic [1:0]             record_tag;
  logic [BODY_BITS-1:0]   record_body;
  logic                   record_clk;

  // ==========================================================================
  // Selection
  // ==========================================================================

  // The selected slot stays closed until its record leaves, so it is
  // masked here to avoid sending it twice.
  assign candidate_slots = closed_slots & ~selected_slots;
  assign first_candidate = candidate_slots & (~candidate_slots + 1'b1);
  assign frame_end_due   = frame_end_pending & ~|closed_slots & ~selected_frame_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      selected_slots     <= '0;
      selected_frame_end <= 1'b0;
    end else begin
      selected_slots     <= rec_ready ? first_candidate : '0;
      selected_frame_end <= rec_ready & frame_end_due;
    end
  end

  assign selected_any      = |selected_slots | selected_frame_end;
  assign leaving_slots     = selected_slots;
  assign frame_end_leaving = selected_frame_end;

  // ==========================================================================
  // Slot read
  // ==========================================================================

  always_comb begin
    read_class = '0;
    read_xmin  = '0;
    read_xmax  = '0;
    read_ymin  = '0;
    read_ymax  = '0;
    read_hits  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_class = read_class | ({2{selected_slots[s]}} & slot_class[s]);
      read_xmin  = read_xmin  | ({COL_BITS{selected_slots[s]}} & slot_xmin[s]);
      read_xmax  = read_xmax  | ({COL_BITS{selected_slots[s]}} & slot_xmax[s]);
      read_ymin  = read_ymin  | ({ROW_BITS{selected_slots[s]}} & slot_ymin[s]);
      read_ymax  = read_ymax  | ({ROW_BITS{selected_slots[s]}} & slot_ymax[s]);
      read_hits  = read_hits  | ({HIT_BITS{selected_slots[s]}} & slot_hits[s]);
    end
  end

  // ==========================================================================
  // Record formats
  // ==========================================================================

  // The tile field and column bits 10:8 are 0 in a tile's records, and
  // bits 62:60 and 57:55 are 0 in both formats, so they carry no register.
  assign component_body = {read_xmin, 3'b000, read_xmax, read_ymin, read_ymax, read_hits};
  assign frame_body     = {7'd0, frame_number, 16'd0, frame_dropped};

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= selected_any;
    end
  end

  hmt_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (selected_any),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_type <= selected_frame_end;
    record_tag  <= selected_frame_end ? {|frame_dropped, 1'b0} : read_class;
    record_body <= selected_frame_end ? frame_body : component_body;
  end

  assign rec_data = {record_type, 3'b000, record_tag, 3'b000, record_body};

endmodule
