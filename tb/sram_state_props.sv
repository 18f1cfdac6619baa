`timescale 1ns/1ps

module sram_state_props (
  input logic       clk,
  input logic       men,
  input logic       wen,
  input logic       ren,
  input logic       bist_en,
  input logic       quiet,
  input logic       traffic
);

  localparam int BURST_CYCLES = 12;

  real access_time [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};

  wire access = men && (wen || ren) && !bist_en;

  // no SRAM enabled while idle
  always @(posedge clk) begin
    if (quiet && (men === 1'b1 || men === 1'bx))
      leveler_tb.fail($sformatf("state SRAM enabled (men %b) while the chip is idle", men));
  end

  // at most four accesses per state SRAM per burst: any window of one burst
  // slot, outside the clear and away from ring frames
  // The SRAM clock is gated with its group, so the accesses are aged in time
  // rather than in its edges, which would keep the clear's last accesses
  // until the first tap read after it.
  always @(posedge clk) begin
    int count;
    count = 1;
    for (int i = 0; i < 4; i++)
      if ($realtime - access_time[i] < (BURST_CYCLES - 0.5) * leveler_tb.period_ns)
        count++;
    if (access)
      access_time <= '{$realtime, access_time[0], access_time[1], access_time[2]};
    if (traffic && access && count > 4)
      leveler_tb.fail($sformatf("state SRAM made %0d accesses in %0d cycles", count, BURST_CYCLES));
  end

endmodule
