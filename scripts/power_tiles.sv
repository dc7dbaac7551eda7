// ----------------------------------------------------------------------------
// power_tiles.sv  Net samples of the block for power_tiles.py
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Each netlist samples its nets on every change of tick, a quarter period
// after each edge of clk, when every net has settled. Samples count from
// +power_from_ns on, and with +power_to_ns the run ends there.
module power_tiles_dump;
  import "DPI-C" function void power_tiles_window(input int counting);
  import "DPI-C" function void power_tiles_write(input string file, input real sample_ns);

  string file;
  real   from_ns;
  real   to_ns;
  real   period_ns;
  bit    tick = 1'b0;

  initial begin
    if (!$value$plusargs("power_counts=%s", file))
      $fatal(1, "power_tiles: no +power_counts");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.667;
    if (!$value$plusargs("power_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("power_to_ns=%f", to_ns))
      to_ns = 0.0;
    power_tiles_window(from_ns == 0.0);
    if (from_ns > 0.0) begin
      #(from_ns);
      power_tiles_window(1);
    end
    $display("power_tiles: samples from %0.3f ns", $realtime);
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      power_tiles_window(0);
      $display("power_tiles: samples to %0.3f ns", $realtime);
      $finish;
    end
  end

  always @(hmt_tb.clk) begin
    #(period_ns / 4.0);
    tick = ~tick;
  end

  final power_tiles_write(file, period_ns / 2.0);
endmodule

bind hmt_tb power_tiles_dump power_tiles_dump();
