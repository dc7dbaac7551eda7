// ----------------------------------------------------------------------------
// hmt_record_merge.sv  Round-robin record merge along the spine
// ----------------------------------------------------------------------------

module hmt_record_merge
  import hmt_pkg::*;
(
  input  logic                              clk,
  input  logic                              port_reset,
  input  logic [TILES/2-1:0]                core_reset,

  // Record FIFOs
  input  logic [TILES-1:0]                  head_valid_next,
  input  logic [TILES-1:0][RECORD_BITS-1:0] head_data,
  output logic [TILES-1:0]                  pop,

  // Record port
  output logic [RECORD_BITS-1:0]            rec_tdata,
  output logic                              rec_tvalid,
  input  logic                              rec_tready,

  // Registers
  output logic                              frame_end_record
);

  localparam int COLUMNS    = TILES / 2;
  localparam int TYPE_BIT   = 63;
  localparam int TILE_LOW   = 60;
  localparam int LINK_SLOTS = 3;

  // Tile a comes before tile b in the turn that starts at tile first
  function automatic logic comes_before(input logic [2:0] a, input logic [2:0] b, input logic [2:0] first);
    return (a - first) < (b - first);
  endfunction

  // Stage c sits at column c and takes from the records of stage c-1 and
  // from the FIFOs of tiles 2c and 2c+1, the first of them in tile order
  // from a pointer just past the tile it took last, so the chain serves the
  // eight FIFOs in turn. The choice for the next cycle is made from the next
  // state of the candidates and registered, so that a record moves under
  // register control. Between columns only registers meet: a stage sends on
  // a credit for a 3-entry link buffer in the next stage, which returns the
  // credit through a register when it takes the record, and three credits
  // cover that loop at one record a cycle. The last stage feeds the two
  // output slots. Each column has its own copy of the core reset.
  logic [COLUMNS-2:0]                  link_valid;
  logic [COLUMNS-2:0][RECORD_BITS-1:0] link_data;
  logic [COLUMNS-1:1]                  credit_return;
  logic                                output_valid;
  logic [RECORD_BITS-1:0]              output_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int         NORTH        = 2 * c;
    localparam int         SOUTH        = 2 * c + 1;
    localparam logic [2:0] NORTH_SOURCE = 3'(NORTH);
    localparam logic [2:0] SOUTH_SOURCE = 3'(SOUTH);

    logic                   upstream_valid_next;
    logic [2:0]             upstream_source_next;
    logic [RECORD_BITS-1:0] upstream_data;
    logic                   grant_upstream;
    logic                   grant_north;
    logic                   grant_south;
    logic                   pick_upstream;
    logic                   pick_north;
    logic                   pick_south;
    logic [2:0]             pointer;
    logic [2:0]             pointer_after;
    logic [2:0]             sent_source;
    logic                   room;
    logic                   send;
    logic [RECORD_BITS-1:0] incoming_data;

    // ------------------------------------------------------------------------
    // Link buffer
    // ------------------------------------------------------------------------

    if (c == 0) begin : g_west
      assign upstream_valid_next  = 1'b0;
      assign upstream_source_next = 3'd0;
      assign upstream_data        = '0;
    end else begin : g_link
      logic                   upstream_take;
      logic                   returned;
      logic [LINK_SLOTS-1:0]  slot_valid;
      logic [LINK_SLOTS-1:0]  kept_valid;
      logic [LINK_SLOTS-1:0]  write_slot;
      logic [RECORD_BITS-1:0] slot_data [LINK_SLOTS];

      // Slot 0 always holds the oldest record
      for (genvar i = 0; i < LINK_SLOTS; i++) begin : g_slot
        logic                   shifted_valid;
        logic [RECORD_BITS-1:0] shifted_data;

        if (i == LINK_SLOTS - 1) begin : g_last
          assign shifted_valid = 1'b0;
          assign shifted_data  = slot_data[i];
        end else begin : g_inner
          assign shifted_valid = slot_valid[i+1];
          assign shifted_data  = slot_data[i+1];
        end

        assign kept_valid[i] = upstream_take ? shifted_valid : slot_valid[i];

        if (i == 0) begin : g_head
          assign write_slot[i] = link_valid[c-1] & !kept_valid[i];
        end else begin : g_tail
          assign write_slot[i] = link_valid[c-1] & !kept_valid[i] & kept_valid[i-1];
        end

        always_ff @(posedge clk) begin
          if (core_reset[c]) begin
            slot_valid[i] <= 1'b0;
          end else begin
            slot_valid[i] <= kept_valid[i] | write_slot[i];
          end
        end

        always_ff @(posedge clk) begin
          if (write_slot[i]) begin
            slot_data[i] <= link_data[c-1];
          end else if (upstream_take) begin
            slot_data[i] <= shifted_data;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (core_reset[c]) begin
          returned <= 1'b0;
        end else begin
          returned <= upstream_take;
        end
      end

      assign upstream_take        = room & grant_upstream;
      assign upstream_data        = slot_data[0];
      assign upstream_valid_next  = kept_valid[0] | write_slot[0];
      assign upstream_source_next = write_slot[0]  ? link_data[c-1][TILE_LOW+2:TILE_LOW]
                                  : upstream_take  ? slot_data[1][TILE_LOW+2:TILE_LOW]
                                  :                  slot_data[0][TILE_LOW+2:TILE_LOW];
      assign credit_return[c]     = returned;
    end

    // ------------------------------------------------------------------------
    // Send
    // ------------------------------------------------------------------------

    // A grant is only given to a candidate that is still there in the next
    // cycle, because nothing but this stage removes one
    assign send       = room & (grant_upstream | grant_north | grant_south);
    assign pop[NORTH] = room & grant_north;
    assign pop[SOUTH] = room & grant_south;

    assign incoming_data = (upstream_data     & {RECORD_BITS{grant_upstream}})
                         | (head_data[NORTH]  & {RECORD_BITS{grant_north}})
                         | (head_data[SOUTH]  & {RECORD_BITS{grant_south}});

    // ------------------------------------------------------------------------
    // Round-robin choice for the next cycle
    // ------------------------------------------------------------------------

    always_comb begin
      if (grant_upstream) begin
        sent_source = upstream_data[TILE_LOW+2:TILE_LOW];
      end else if (grant_north) begin
        sent_source = NORTH_SOURCE;
      end else begin
        sent_source = SOUTH_SOURCE;
      end
    end

    assign pointer_after = send ? sent_source + 1'b1 : pointer;

    assign pick_upstream = upstream_valid_next
                         & (!head_valid_next[NORTH] | comes_before(upstream_source_next, NORTH_SOURCE, pointer_after))
                         & (!head_valid_next[SOUTH] | comes_before(upstream_source_next, SOUTH_SOURCE, pointer_after));
    assign pick_north    = head_valid_next[NORTH] & !pick_upstream
                         & (!head_valid_next[SOUTH] | comes_before(NORTH_SOURCE, SOUTH_SOURCE, pointer_after));
    assign pick_south    = head_valid_next[SOUTH] & !pick_upstream & !pick_north;

    always_ff @(posedge clk) begin
      if (core_reset[c]) begin
        pointer        <= 3'd0;
        grant_upstream <= 1'b0;
        grant_north    <= 1'b0;
        grant_south    <= 1'b0;
      end else begin
        pointer        <= pointer_after;
        grant_upstream <= pick_upstream;
        grant_north    <= pick_north;
        grant_south    <= pick_south;
      end
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    if (c < COLUMNS - 1) begin : g_send
      logic [1:0]             credits;
      logic                   send_q;
      logic [RECORD_BITS-1:0] send_data;

      assign room = (credits != 2'd0) | credit_return[c+1];

      always_ff @(posedge clk) begin
        if (core_reset[c]) begin
          credits <= 2'(LINK_SLOTS);
          send_q  <= 1'b0;
        end else begin
          if (send & !credit_return[c+1]) begin
            credits <= credits - 1'b1;
          end else if (!send & credit_return[c+1]) begin
            credits <= credits + 1'b1;
          end
          send_q <= send;
        end
      end

      always_ff @(posedge clk) begin
        send_data <= incoming_data;
      end

      assign link_valid[c] = send_q;
      assign link_data[c]  = send_data;
    end else begin : g_port
      // Two output slots in a ring, as deep as a port register and its skid
      // register. rec_tready moves only the read side, so that it reaches a
      // few registers rather than every data bit. A slot is written only
      // while it is free at the start of the cycle, and room counts only
      // slots that are free then.
      logic                   write_slot;
      logic                   read_slot;
      logic                   take;
      logic                   two_full;
      logic                   port_valid;
      logic [RECORD_BITS-1:0] slot_data [2];

      assign take = port_valid & rec_tready;
      assign room = !two_full;

      always_ff @(posedge clk) begin
        if (port_reset) begin
          port_valid <= 1'b0;
        end else begin
          port_valid <= two_full | send | (port_valid & !take);
        end
      end

      always_ff @(posedge clk) begin
        if (core_reset[c]) begin
          two_full   <= 1'b0;
          write_slot <= 1'b0;
          read_slot  <= 1'b0;
        end else begin
          two_full   <= !take & (two_full | (port_valid & send));
          write_slot <= write_slot ^ send;
          read_slot  <= read_slot ^ take;
        end
      end

      for (genvar i = 0; i < 2; i++) begin : g_slot
        always_ff @(posedge clk) begin
          if (send & (write_slot == 1'(i))) begin
            slot_data[i] <= incoming_data;
          end
        end
      end

      assign output_valid = port_valid;
      assign output_data  = read_slot ? slot_data[1] : slot_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Record port
  // --------------------------------------------------------------------------

  assign rec_tvalid = output_valid;
  assign rec_tdata  = output_data;

  always_ff @(posedge clk) begin
    if (core_reset[COLUMNS-1]) begin
      frame_end_record <= 1'b0;
    end else begin
      frame_end_record <= rec_tvalid & rec_tready & rec_tdata[TYPE_BIT];
    end
  end

endmodule
