`timescale 1ns/1ps

module sram_log_props #(
  parameter int READ_LATENCY = 1
) (
  input logic core_clk,
  input logic rst_n,
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_men,
  input logic bist_ren,
  input logic load_clk,
  input logic quiet
);

  // Events are kept as times and compared in whole cycles of the core clock,
  // because the SRAM clock and the output register's clock are both gated and
  // their edges carry no count of the cycles in between.
  real last_read = -1.0e9;
  real last_ring_read = -1.0e9;
  real last_load = -1.0e9;
  real last_reset = -1.0e9;

  wire port_men = bist_en ? bist_men : men;
  wire port_ren = bist_en ? bist_ren : ren;

  function automatic int cycles_since(input real event_time);
    return $rtoi(($realtime - event_time) / leveler_tb.period_ns + 0.5);
  endfunction

  // no SRAM enabled while idle
  always @(posedge clk) begin
    if (quiet && (men === 1'b1 || men === 1'bx))
      leveler_tb.fail($sformatf("log SRAM enabled (men %b) while the chip is idle", men));
  end

  // nothing in the cycle after a read of a multicycle read
  always @(posedge clk) begin
    if (READ_LATENCY > 1 && port_men === 1'b1 && cycles_since(last_read) == 1)
      leveler_tb.fail($sformatf("log SRAM enabled (wen %b ren %b) in the cycle after a read",
                                bist_en ? !bist_ren : wen, port_ren));
    if (port_men === 1'b1 && port_ren === 1'b1) begin
      last_read = $realtime;
      if (!bist_en)
        last_ring_read = $realtime;
    end
  end

  // output register: loads only READ_LATENCY cycles after a read, and after every ring read
  // The base's read flag has no reset, so a load before its first read after a
  // reset (from the power-up state or a cut read) is its own, not judged there.
  always @(posedge load_clk) begin
    if (!(READ_LATENCY == 1 && last_read <= last_reset) && cycles_since(last_read) != READ_LATENCY)
      leveler_tb.fail($sformatf("log SRAM output register loaded %0d cycles after a read, not %0d",
                                cycles_since(last_read), READ_LATENCY));
    last_load = $realtime;
  end

  always @(negedge rst_n)
    last_reset = $realtime;

  always @(posedge core_clk) begin
    if (cycles_since(last_ring_read) == READ_LATENCY + 1 && last_reset < last_ring_read &&
        cycles_since(last_load) != 1)
      leveler_tb.fail($sformatf("log SRAM output register not loaded %0d cycles after a read", READ_LATENCY));
  end

endmodule
