// ----------------------------------------------------------------------------
// hmt_record_fifo.sv  Record FIFO of one tile, 32 entries in flops
// ----------------------------------------------------------------------------

module hmt_record_fifo
  import hmt_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Tile port
  input  logic                   rec_valid,
  input  logic [RECORD_BITS-1:0] rec_data,
  output logic                   rec_ready,

  // Merge
  output logic                   head_valid_next,
  output logic [RECORD_BITS-1:0] head_data,
  input  logic                   pop
);

  localparam int         DEPTH        = 32;
  localparam int         POINTER_BITS = $clog2(DEPTH);
  localparam int         COUNT_BITS   = POINTER_BITS + 1;
  localparam int         STORED_BITS  = RECORD_BITS - 6;
  localparam logic [2:0] TILE_FIELD   = 3'(TILE);

  // A record leaves the tile's port register at edge L and is counted here at
  // L+2. When rec_ready falls at edge F, the count seen at F-1 misses the
  // records launched at F-2 and F-1, and the tile may launch 4 more from F
  // on, so rec_ready is high only while the count is below 32 - 6.
  localparam logic [COUNT_BITS-1:0] READY_BELOW = COUNT_BITS'(DEPTH - 6);

  // --------------------------------------------------------------------------
  // Tile port register
  // --------------------------------------------------------------------------

  // The tile field and bits 10:8 of xmin are fixed for this tile, so they are
  // not stored. Bits 46:44 carry xmax bits 10:8 in a component record and
  // frame number bits in a frame-end record.
  logic                   write_q;
  logic [STORED_BITS-1:0] write_data_q;
  logic [2:0]             xmax_high;

  assign xmax_high = rec_data[63] ? rec_data[46:44] : TILE_FIELD;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= {rec_data[63], rec_data[59:58], rec_data[54:47], xmax_high, rec_data[43:0]};
  end

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  // The read side keeps a one-hot pointer so that the head multiplexer
  // needs no decoder in front of the merge stage. It is kept twice, each copy
  // selecting half of the head's bits, so that no pointer bit drives more
  // than 29 multiplexer inputs on the way to the merge.
  localparam int LOW_BITS = STORED_BITS / 2;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [DEPTH-1:0]        read_select_high;
  logic [COUNT_BITS-1:0]   count;
  logic                    filled;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer    <= '0;
      read_select      <= DEPTH'(1);
      read_select_high <= DEPTH'(1);
      count            <= '0;
      filled           <= 1'b0;
      rec_ready        <= 1'b0;
    end else begin
      if (write_q) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_select      <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        read_select_high <= {read_select_high[DEPTH-2:0], read_select_high[DEPTH-1]};
      end
      if (write_q & !pop) begin
        count <= count + 1'b1;
      end else if (!write_q & pop) begin
        count <= count - 1'b1;
      end
      filled    <= head_valid_next;
      rec_ready <= (count < READY_BELOW);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [STORED_BITS-1:0] entry_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   write_enable;
    logic                   entry_clk;
    logic [STORED_BITS-1:0] data;

    assign write_enable = write_q & (write_pointer == POINTER_BITS'(i));

    hmt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data_q;
    end

    assign entry_data[i] = data;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  logic [STORED_BITS-1:0] head_stored;
  logic [2:0]             xmin_high;

  always_comb begin
    head_stored = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_stored = head_stored | (entry_data[i] & {{(STORED_BITS - LOW_BITS){read_select_high[i]}},
                                                    {LOW_BITS{read_select[i]}}});
    end
  end

  assign xmin_high       = head_stored[57] ? 3'b000 : TILE_FIELD;
  assign head_data       = {head_stored[57], TILE_FIELD, head_stored[56:55], xmin_high, head_stored[54:0]};
  assign head_valid_next = write_q | (count > COUNT_BITS'(1)) | (filled & !pop);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks start after the first reset edge, because the state before it is
  // unknown. The flag loads nothing, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset && write_q) begin
      no_overflow : assert (count != COUNT_BITS'(DEPTH) || pop);
    end
  end

endmodule
