// ----------------------------------------------------------------------------
// hmt_merger.sv  Component merger with two-cycle match and update
// ----------------------------------------------------------------------------

module hmt_merger
  import hmt_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Runs
  input  logic                   run_valid,
  output logic                   run_ready,
  input  logic                   run_frame_end,
  input  logic [1:0]             run_class,
  input  logic [COL_BITS-1:0]    run_start,
  input  logic [COL_BITS-1:0]    run_end,
  input  logic [ROW_BITS-1:0]    run_row,

  // Records
  output logic                   rec_valid,
  output logic [RECORD_BITS-1:0] rec_data,
  input  logic                   rec_ready,

  // Status
  output logic                   merger_idle,
  output logic [15:0]            dropped
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MATCH,
    STATE_UPDATE,
    STATE_WAIT
  } state_t;

  function automatic logic [SLOTS-1:0] first_slot(input logic [SLOTS-1:0] slots);
    return slots & (~slots + 1'b1);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_number(input logic [SLOTS-1:0] one_hot);
    logic [SLOT_BITS-1:0] number;
    number = '0;
    for (int s = 0; s < SLOTS; s++) begin
      number = number | (one_hot[s] ? SLOT_BITS'(s) : '0);
    end
    return number;
  endfunction

  state_t state;
  state_t state_next;
  logic   matching;
  logic   updating;
  logic   waiting;
  logic   take;

  logic                held_clk;
  logic                held_frame_end;
  logic                held_next_row;
  logic                held_new_row;
  logic [1:0]          held_class;
  logic [COL_BITS-1:0] held_start;
  logic [COL_BITS-1:0] held_end;
  logic [COL_BITS:0]   held_length;
  logic [ROW_BITS-1:0] held_row;

  logic                row_active;
  logic [ROW_BITS-1:0] current_row;
  logic [ROW_BITS-1:0] following_row;

  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_closed;
  logic [SLOTS-1:0] slot_extended;

  logic             row_advance;
  logic             row_jump;
  logic             close_all;
  logic [SLOTS-1:0] close_slots;
  logic [SLOTS-1:0] match_slots;
  logic             match_any;
  logic [SLOTS-1:0] matched_slots;
  logic [SLOTS-1:0] free_slots;
  logic             current_full;
  logic             table_full;
  logic             any_match;
  logic             any_free;
  logic             any_closed;
  logic             must_wait;

  logic             decide_join;
  logic             decide_open;
  logic             decide_drop;
  logic             join_next;
  logic [SLOTS-1:0] joined_slots;
  logic [SLOTS-1:0] joined_box_slots;
  logic [SLOTS-1:0] joined_hit_slots;
  logic [SLOTS-1:0] joined_entry_slots;
  logic [SLOTS-1:0] target_slots;

  logic             apply;
  logic [SLOTS-1:0] opened_slots;
  logic [SLOTS-1:0] absorbed_slots;
  logic             drop_now;

  logic             frame_end_pending;
  logic             frame_end_pending_next;
  logic [15:0]      frame_number;
  logic [15:0]      frame_dropped;

  logic [SLOTS-1:0]                 pending_slots;
  logic [SLOTS-1:0]                 leaving_slots;
  logic                             frame_end_leaving;
  logic [SLOTS-1:0][1:0]            slot_class;
  logic [SLOTS-1:0][COL_BITS-1:0]   slot_xmin;
  logic [SLOTS-1:0][COL_BITS-1:0]   slot_xmax;
  logic [SLOTS-1:0][ROW_BITS-1:0]   slot_ymin;
  logic [SLOTS-1:0][ROW_BITS-1:0]   slot_ymax;
  logic [SLOTS-1:0][HIT_BITS-1:0]   slot_hits;

  // ==========================================================================
  // Entry register
  // ==========================================================================

  assign take = run_valid & run_ready;

  hmt_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // The row relation and the run length are settled when the entry is
  // taken, so the match cycle starts from registered table selects and the
  // hit sum from a registered addend.
  always_ff @(posedge held_clk) begin
    held_frame_end <= run_frame_end;
    held_next_row  <= row_active & (run_row == following_row);
    held_new_row   <= ~row_active | ((run_row != current_row) & (run_row != following_row));
    held_class     <= run_class;
    held_start     <= run_start;
    held_end       <= run_end;
    held_length    <= (COL_BITS + 1)'(run_end) - (COL_BITS + 1)'(run_start) + 1'b1;
    held_row       <= run_row;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  assign matching = (state == STATE_MATCH);
  assign updating = (state == STATE_UPDATE);
  assign waiting  = (state == STATE_WAIT);

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (take) begin
          state_next = STATE_MATCH;
        end
      end
      STATE_MATCH: begin
        if (held_frame_end) begin
          state_next = STATE_IDLE;
        end else if (must_wait) begin
          state_next = STATE_WAIT;
        end else begin
          state_next = STATE_UPDATE;
        end
      end
      STATE_UPDATE: begin
        state_next = take ? STATE_MATCH : STATE_IDLE;
      end
      STATE_WAIT: begin
        if (any_free) begin
          state_next = STATE_UPDATE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign frame_end_pending_next = (frame_end_pending & ~frame_end_leaving) | (matching & held_frame_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= STATE_IDLE;
      run_ready <= 1'b0;
    end else begin
      state     <= state_next;
      run_ready <= (state_next == STATE_UPDATE) | ((state_next == STATE_IDLE) & ~frame_end_pending_next);
    end
  end

  // ==========================================================================
  // Match cycle
  // ==========================================================================

  // The frame-end token and a row that skips one close every open
  // component. The next row closes those that the finished row missed.
  // The token leaves the tables as they are, and the first run of the
  // next frame empties them because row_active is then low.
  assign row_advance = matching & ~held_frame_end & held_next_row;
  assign row_jump    = matching & ~held_frame_end & held_new_row;
  assign close_all   = matching & (held_frame_end | held_new_row);
  assign close_slots = close_all   ? slot_open
                     : row_advance ? slot_open & ~slot_extended
                     : '0;

  assign matched_slots = held_new_row ? '0 : match_slots;
  assign free_slots    = ~slot_open & ~slot_closed;
  assign table_full    = ~held_next_row & ~held_new_row & current_full;
  assign any_match     = ~held_new_row & match_any;
  assign any_free      = |free_slots;
  assign any_closed    = |(slot_closed | close_slots);
  assign must_wait     = ~table_full & ~any_match & ~any_free & any_closed;

  assign join_next     = ~table_full & any_match;

  // Decisions are read only in the update cycle, which always follows a
  // match or wait cycle, so they carry no reset. The joined set is held in
  // copies, one for each group of its loads, because it fans out to every
  // masked field of the boxes and to the slot number of every table entry.
  always_ff @(posedge clk) begin
    if (matching) begin
      decide_join        <= join_next;
      decide_open        <= ~table_full & ~any_match & any_free;
      decide_drop        <= table_full | (~any_match & ~any_free & ~any_closed);
      joined_slots       <= matched_slots;
      joined_box_slots   <= matched_slots;
      joined_hit_slots   <= matched_slots;
      joined_entry_slots <= matched_slots;
    end else if (waiting) begin
      decide_open <= any_free;
    end

    if (matching || waiting) begin
      target_slots <= (matching && join_next) ? first_slot(matched_slots) : first_slot(free_slots);
    end
  end

  // ==========================================================================
  // Update cycle
  // ==========================================================================

  // A join keeps the first joined slot, and an open finds no joined slot
  assign apply          = updating & (decide_join | decide_open);
  assign opened_slots   = apply ? target_slots : '0;
  assign absorbed_slots = apply ? joined_slots & ~target_slots : '0;
  assign drop_now       = updating & decide_drop;

  // ==========================================================================
  // Slot state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_open     <= '0;
      slot_closed   <= '0;
      slot_extended <= '0;
    end else begin
      slot_open     <= (slot_open & ~close_slots & ~absorbed_slots) | opened_slots;
      slot_closed   <= (slot_closed | close_slots) & ~leaving_slots;
      slot_extended <= (row_advance | row_jump) ? '0 : slot_extended | opened_slots;
    end
  end

  // ==========================================================================
  // Row and frame state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      row_active <= 1'b0;
    end else if (matching) begin
      row_active <= ~held_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (matching && !held_frame_end) begin
      current_row   <= held_row;
      following_row <= held_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_end_pending <= 1'b0;
      frame_number      <= '0;
      frame_dropped     <= '0;
      dropped           <= '0;
    end else begin
      frame_end_pending <= frame_end_pending_next;
      if (frame_end_leaving) begin
        frame_number  <= frame_number + 1'b1;
        frame_dropped <= '0;
      end else if (drop_now && frame_dropped != '1) begin
        frame_dropped <= frame_dropped + 1'b1;
      end
      if (drop_now && dropped != '1) begin
        dropped <= dropped + 1'b1;
      end
    end
  end

  // The flag falls on the edge that takes an entry, so that the tile never
  // sees the merger idle just after the run queue has given up its entry.
  // Slot state needs no term. Inside a frame row_active is set, and after
  // the frame-end token frame_end_pending holds until the last record leaves.
  always_ff @(posedge clk) begin
    if (reset) begin
      merger_idle <= 1'b1;
    end else begin
      merger_idle <= (state == STATE_IDLE) & ~take & ~frame_end_pending & ~row_active;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  hmt_merger_tables u_tables (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .take           (take),
    .incoming_class (run_class),
    .incoming_start (run_start),
    .incoming_end   (run_end),
    .run_class      (held_class),
    .run_start      (held_start),
    .run_end        (held_end),
    .match_current  (held_next_row),
    .match_slots    (match_slots),
    .match_any      (match_any),
    .row_advance    (row_advance),
    .row_clear      (row_jump),
    .update         (apply),
    .joined_slots   (joined_entry_slots),
    .target_slot    (slot_number(target_slots)),
    .current_full   (current_full)
  );

  hmt_merger_boxes u_boxes (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .issue         (apply),
    .joined_slots  (joined_box_slots),
    .counted_slots (joined_hit_slots),
    .target_slots  (target_slots),
    .run_class     (held_class),
    .run_start     (held_start),
    .run_end       (held_end),
    .run_length    (held_length),
    .run_row       (held_row),
    .pending_slots (pending_slots),
    .slot_class    (slot_class),
    .slot_xmin     (slot_xmin),
    .slot_xmax     (slot_xmax),
    .slot_ymin     (slot_ymin),
    .slot_ymax     (slot_ymax),
    .slot_hits     (slot_hits)
  );

  hmt_record_emitter u_emitter (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .closed_slots      (slot_closed),
    .slot_class        (slot_class),
    .slot_xmin         (slot_xmin),
    .slot_xmax         (slot_xmax),
    .slot_ymin         (slot_ymin),
    .slot_ymax         (slot_ymax),
    .slot_hits         (slot_hits),
    .frame_end_pending (frame_end_pending),
    .frame_number      (frame_number),
    .frame_dropped     (frame_dropped),
    .leaving_slots     (leaving_slots),
    .frame_end_leaving (frame_end_leaving),
    .rec_ready         (rec_ready),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start after the first reset edge, because the state before it is
  // unknown. The flag loads nothing, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // A slot closes no earlier than the edge that writes its box, and the
  // emitter selects it one edge later, so no record reads a box in flight.
  property leave_after_write;
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) (leaving_slots & pending_slots) == '0;
  endproperty

  assert property (leave_after_write);

  // The tables compare a run with their entries on the edge that takes it,
  // which holds only if no entry is taken in a match or wait cycle.
  property take_outside_match;
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) take |-> !(matching || waiting);
  endproperty

  assert property (take_outside_match);

  // The top fills the tile number and the high column bits, so the tile
  // leaves them 0.
  property tile_fields_clear;
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      rec_valid |-> rec_data[62:60] == 3'b000 && rec_data[57:55] == 3'b000 && (rec_data[63] || rec_data[46:44] == 3'b000);
  endproperty

  assert property (tile_fields_clear);

endmodule
