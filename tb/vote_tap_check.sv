`timescale 1ns/1ps

module vote_tap_check #(
  parameter int GROUP = 0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         last_read,
  input logic         update,
  input logic [127:0] word,
  input logic [127:0] next_word
);

  localparam int LIMIT = 7;

  // edge at which the last beat of each framed burst left the FIFO, oldest first
  real last_read_ns [$];

  always @(negedge rst_n)
    last_read_ns.delete();

  // The group clock is gated, so the interval is taken in time and counted
  // in core cycles.
  always @(posedge clk) begin
    if (rst_n && update) begin
      if (last_read_ns.size() == 0) begin
        leveler_tb.fail($sformatf("group %0d tap update with no burst read out of the FIFO", GROUP));
      end else begin
        real start_ns;
        int  cycles;
        bit  stepped;
        start_ns = last_read_ns.pop_front();
        cycles = $rtoi(($realtime - start_ns) / leveler_tb.period_ns + 0.5);
        stepped = 1'b0;
        for (int lane = 0; lane < 8; lane++)
          if (next_word[16 * lane +: 7] != word[16 * lane +: 7])
            stepped = 1'b1;
        if (stepped) begin
          leveler_tb.vote_to_tap_steps++;
          if (cycles > leveler_tb.vote_to_tap_worst)
            leveler_tb.vote_to_tap_worst = cycles;
          if (cycles > LIMIT)
            leveler_tb.fail($sformatf("group %0d tap step %0d cycles after the last FIFO read, limit %0d", GROUP,
                                      cycles, LIMIT));
        end
      end
    end
    if (rst_n && last_read)
      last_read_ns.push_back($realtime);
  end

endmodule
