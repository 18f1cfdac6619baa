`timescale 1ns/1ps

module group_clock_check #(
  parameter int GROUP = 0
) (
  input logic clk,
  input logic gated_clk
);

  // edge 65 writes the last address of the state SRAM clear
  localparam int CLEAR_END = 65;
  localparam int EDGES = 1 << 18;
  localparam logic [14:0] ADDR_ARRIVAL = 15'h0004;

  bit enabled = 1'b0;
  bit busy [EDGES];
  int quiet_edges = 0;
  int gated_edges = 0;
  int idle_hits = 0;
  int last_idle_edge = -1000;

  function automatic int edge_number();
    return $rtoi($floor(($realtime - leveler_tb.cycle_time(0)) / leveler_tb.period_ns + 0.5));
  endfunction

  task automatic mark(input int first, input int last);
    if (last >= EDGES)
      leveler_tb.fail($sformatf("group clock check cannot run: edge %0d lies beyond its table", last));
    for (int n = (first < 0 ? 0 : first); n <= last && n < EDGES; n++)
      busy[n] = 1'b1;
  endtask

  function automatic bit idle(input int n);
    if (n <= CLEAR_END || n <= leveler_tb.state_access_until[GROUP])
      return 1'b0;
    return n >= EDGES || !busy[n];
  endfunction

  initial begin
    bit arrival_written;
    bit learned;
    int next_reset;

    wait (leveler_tb.loaded);

    // the BIST runs every SRAM through the group clocks, so no group is idle
    if (leveler_tb.bist_mode) begin
      $display("group %0d clock: not checked in BIST mode", GROUP);
    end else begin
      for (int n = 0; n < EDGES; n++)
        busy[n] = 1'b0;

      // a core reset holds the clock open to the end of its clear
      for (int r = 0; r < leveler_tb.reset_count; r++)
        if (leveler_tb.reset_line[r][0])
          mark(leveler_tb.reset_line[r][55:24], leveler_tb.reset_line[r][55:24] + leveler_tb.reset_line[r][23:8] + CLEAR_END);

      // A(g) stays 0 until the group frames a burst or the ring writes ARRIVAL
      arrival_written = 1'b0;
      for (int f = 0; f < leveler_tb.frame_count; f++)
        if (leveler_tb.ring_line[f][143] && leveler_tb.ring_line[f][142:128] == ADDR_ARRIVAL)
          arrival_written = 1'b1;
      learned = arrival_written;
      next_reset = 0;

      for (int c = 0; c < leveler_tb.command_count; c++) begin
        int command_cycle;
        int tpre;
        int window_end;

        command_cycle = leveler_tb.cmd_line[c][39:8];
        tpre = leveler_tb.command_tpre[c][GROUP];
        while (next_reset < leveler_tb.reset_count && int'(leveler_tb.reset_line[next_reset][55:24]) < command_cycle) begin
          if (leveler_tb.reset_line[next_reset][0])
            learned = arrival_written;
          next_reset++;
        end

        // An enabled group's burst is in flight from its command to 60
        // cycles after Tpre, the bound of the bench's idle flag. A disabled
        // group only steps its PRBS, no earlier than Tpre, because a seed
        // written until then still applies to the burst. The step is decided
        // with no strobe in the cycle after the window ends (Tpre + 9 while
        // A(g) is 0, at most Tpre + 16 otherwise) and is loaded at the edge
        // after that.
        if (leveler_tb.command_enable[c][GROUP]) begin
          mark(command_cycle, tpre + 60);
          learned = 1'b1;
        end else begin
          window_end = learned ? tpre + 16 : tpre + 9;
          mark(tpre, window_end + 2);
        end
      end
      enabled = 1'b1;

      // a clock that never runs, or a run with no idle edge, proves nothing
      leveler_tb.wait_until(leveler_tb.cycle_time(leveler_tb.end_cycle));
      if (gated_edges == 0 || quiet_edges == 0)
        leveler_tb.fail($sformatf("group clock check cannot run: group %0d clock gave %0d edges, %0d idle edges",
                                  GROUP, gated_edges, quiet_edges));
      else
        $display("group %0d clock: %0d edges, %0d of them in %0d idle cycles", GROUP, gated_edges, idle_hits,
                 quiet_edges);
    end
  end

  always @(posedge clk)
    if (enabled && idle(edge_number()))
      quiet_edges++;

  // each stretch of idle edges that the clock reaches is reported once
  always @(posedge gated_clk) begin
    if (enabled) begin
      int n;
      n = edge_number();
      gated_edges++;
      if (idle(n)) begin
        idle_hits++;
        if (n != last_idle_edge + 1)
          leveler_tb.fail($sformatf("group %0d clock edge %0d while the group is idle", GROUP, n));
        last_idle_edge = n;
      end
    end
  end

endmodule
