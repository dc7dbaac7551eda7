// ----------------------------------------------------------------------------
// hmt_apb_bridge.sv  APB slave and request handshake on pclk
// ----------------------------------------------------------------------------

module hmt_apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core domain
  input  logic        core_reset,
  output logic        request,
  output logic [11:2] addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        acknowledge,
  input  logic [31:0] rdata,
  input  logic        error
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // Neither is reset with the APB side, so both follow the core through an
  // APB reset and the first access after it sees the true state.
  logic acknowledge_seen;
  logic core_in_reset;

  hmt_sync u_acknowledge_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  hmt_sync u_core_reset_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  logic setup;
  logic pending;
  logic done_normal;
  logic done_refused;
  logic done;

  // An access completes normally once its acknowledge is seen, even if the
  // core reset is seen in the same cycle, because the core's response
  // registers are not reset. Without an acknowledge, a core reset ends it
  // with PSLVERR. A new request is raised only after the last acknowledge
  // has been seen low.
  // An access is taken at its setup phase, or at its access phase where the
  // setup phase fell in the last cycles of an APB reset: the address, the
  // direction and the data are stable over the whole access, and once an
  // access has completed the selected slave sees a setup phase next.
  assign setup        = apb_psel & !pending & !apb_pready;
  assign done_normal  = pending & request & acknowledge_seen;
  assign done_refused = pending & !done_normal & core_in_reset;
  assign done         = done_normal | done_refused;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pending     <= 1'b0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      if (setup) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
      if (done) begin
        request <= 1'b0;
      end else if (pending & !acknowledge_seen & !core_in_reset) begin
        request <= 1'b1;
      end
      apb_pready <= done;
      if (done) begin
        apb_pslverr <= done_normal ? error : 1'b1;
        apb_prdata  <= done_normal ? rdata : '0;
      end
    end
  end

  // Held stable from the setup phase to the next one
  always_ff @(posedge pclk) begin
    if (setup) begin
      addr  <= apb_paddr[11:2];
      write <= apb_pwrite;
      wdata <= apb_pwdata;
    end
  end

endmodule
