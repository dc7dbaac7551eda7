// ----------------------------------------------------------------------------
// reset_x_tb.sv  Known top outputs after both resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic [127:0] pix_data = '0;
  logic         pix_valid = 1'b0;
  logic         pix_sol = 1'b0;
  logic         pix_sof = 1'b0;
  logic         pix_ready;
  logic [63:0]  rec_tdata;
  logic         rec_tvalid;
  logic         rec_tready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  hmt_top dut (.*);

  always #0.3335 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  int controls_unknown;
  int data_unknown;
  int samples;

  task automatic sample();
    if ($isunknown({pix_ready, rec_tvalid, apb_pready, apb_pslverr})) begin
      if (!controls_unknown)
        $display("at %.3f ns: pix_ready %b rec_tvalid %b apb_pready %b apb_pslverr %b",
                 $realtime, pix_ready, rec_tvalid, apb_pready, apb_pslverr);
      controls_unknown++;
    end
    if ($isunknown({rec_tdata, apb_prdata, scan_out})) begin
      if (!data_unknown)
        $display("at %.3f ns: rec_tdata %h apb_prdata %h scan_out %h", $realtime, rec_tdata, apb_prdata, scan_out);
      data_unknown++;
    end
    samples++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // +skip_reset leaves both resets high from the start, the fault that the
  // bad case plants. The design's assertions are off until the resets have
  // reached every register, since they read an unknown reset before that.
  initial begin
    $assertoff(0, dut);
    rst_n   = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    presetn = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    repeat (8) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // The reset sequence and the tile reset pipeline settle well within
    // 100 core cycles; outputs are then sampled over 400 more and 40 APB cycles.
    repeat (100) @(posedge clk);
    $asserton(0, dut);
    fork
      repeat (400) begin
        @(negedge clk);
        sample();
      end
      repeat (40) begin
        @(negedge pclk);
        sample();
      end
    join

    // Data outputs may stay unknown while their valid is low, so they are
    // reported and only the controls decide.
    if (data_unknown)
      $display("note: %0d of %0d samples with a data output unknown (rec_tdata, apb_prdata or scan_out)",
               data_unknown, samples);
    if (controls_unknown) begin
      $display("FAIL reset_x: %0d of %0d samples with pix_ready, rec_tvalid, apb_pready or apb_pslverr unknown",
               controls_unknown, samples);
      $error("control outputs unknown after reset");
    end else begin
      $display("PASS reset_x: pix_ready, rec_tvalid, apb_pready and apb_pslverr known in all %0d samples after both resets",
               samples);
    end
    $finish;
  end

endmodule
