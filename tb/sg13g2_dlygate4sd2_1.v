`timescale 1ns/1ps

// Delay cell model with one scheduler for all cells. Verilator evaluates
// every trigger and every delay process in every time step, so a process per
// cell cost about 20 us a step with the chip's 2,736 cells, and each DQ edge
// took 76 steps of its own. Here a cell is only a slot in the tables below.
// When a line's first input changes, the scheduler computes the whole edge
// down the line at once, with each cell's own rise or fall delay, and wakes
// only when the line's last cell is due.
//
// The outputs of cells that drive another delay cell are written to their
// nets at the next such wake-up of any line, not at their own times. The
// edge times that pass from cell to cell are exact to the picosecond, so
// every net holds its exact value whenever a line end changes, which is when
// the flops that sample the taps are clocked. An inner tap can therefore show
// its new value late by at most the time its edge takes to reach the line end
// (75 cells, 11.6 ns at fast and 29.0 ns at slow), and only to logic that
// is not clocked from a line end. Two more differences from a cell with a
// process of its own: an edge that enters a cell while the one before it is
// still pending is kept rather than replacing it (no pulse in the bench is
// narrower than a cell delay, and an edge that would overtake another stops
// the run), and the lines settle at once at start-up instead of walking.
package delay_cell_pkg;

  // Liberty delays at about 15 fF of load (fast 1.32 V -40 C, slow 1.08 V
  // 125 C). A strobe-line cell drives only the next cell, so it gets the
  // placed line's fast figure and a slow one scaled by the DQ cells' ratio.
  localparam longint FAST_RISE_PS = 154;
  localparam longint FAST_FALL_PS = 166;
  localparam longint SLOW_RISE_PS = 374;
  localparam longint SLOW_FALL_PS = 399;
  localparam longint STROBE_FAST_RISE_PS = 126;
  localparam longint STROBE_FAST_FALL_PS = 136;
  localparam longint STROBE_SLOW_RISE_PS = 308;
  localparam longint STROBE_SLOW_FALL_PS = 328;

  localparam int CELLS = 4096;
  localparam int ID_BITS = 12;

  // the nets as the cells see them
  bit inputs [CELLS];
  bit outputs [CELLS];

  // the cells
  int     cells = 0;
  longint rise_ps [CELLS];
  longint fall_ps [CELLS];
  int     driver [CELLS];
  bit     inverted [CELLS];
  int     followers [CELLS][$];
  bit     seen [CELLS];
  longint last_change_ps [CELLS];

  // output changes by due time, each entry 2 * cell + level
  int unsigned changes [longint][$];
  int unsigned tick = 0;

  // connection probe
  int probe_bit = -1;
  bit base [CELLS];
  int code [CELLS];
  bit driven [CELLS];
  bit level [CELLS];
  int order [$];

  // Class methods are compiled once, where a package task would be copied
  // into every cell that calls it.
  class scheduler;

    // $realtime is taken into a real first, because Verilator rounds it to
    // the time unit when it stands inside a wider expression
    static function automatic longint now_ps();
      real now_ns;
      now_ns = $realtime;
      return $rtoi(now_ns * 1000.0 + 0.5);
    endfunction

    // the corner and the line kind set the delays
    static function automatic int enrol(input string path);
      bit slow;
      bit strobe;

      if (cells == CELLS)
        $fatal(1, "more than %0d delay cells", CELLS);
      slow = $test$plusargs("corner=slow");
      strobe = 1'b0;
      for (int i = 0; i + 8 <= path.len(); i++)
        if (path.substr(i, i + 7) == "u_strobe")
          strobe = 1'b1;
      if (strobe) begin
        rise_ps[cells] = slow ? STROBE_SLOW_RISE_PS : STROBE_FAST_RISE_PS;
        fall_ps[cells] = slow ? STROBE_SLOW_FALL_PS : STROBE_FAST_FALL_PS;
      end else begin
        rise_ps[cells] = slow ? SLOW_RISE_PS : FAST_RISE_PS;
        fall_ps[cells] = slow ? SLOW_FALL_PS : FAST_FALL_PS;
      end
      driver[cells] = -1;
      last_change_ps[cells] = 0;
      cells++;
      return cells - 1;
    endfunction

    // An input flipped in round b belongs to a cell whose driver has bit b of
    // its number set, and the last round flips every output.
    static function automatic void probe_result(input int round);
      for (int k = 0; k < cells; k++)
        if (inputs[k] != base[k]) begin
          if (round < ID_BITS)
            code[k] |= 1 << round;
          else
            driven[k] = 1'b1;
        end
    endfunction

    static function automatic void connect();
      for (int k = 0; k < cells; k++)
        if (driven[k]) begin
          if (code[k] >= cells || code[k] == k)
            $fatal(1, "delay cell %0d: no single delay cell drives its input", k);
          driver[k] = code[k];
          inverted[k] = base[k] ^ outputs[code[k]];
          followers[code[k]].push_back(k);
        end

      // settle every line from its first cell down
      for (int k = 0; k < cells; k++)
        if (!driven[k])
          order.push_back(k);
      for (int i = 0; i < order.size(); i++) begin
        int k;
        k = order[i];
        level[k] = driven[k] ? level[driver[k]] ^ inverted[k] : inputs[k];
        changes[now_ps()].push_back(2 * k + level[k]);
        foreach (followers[k][f])
          order.push_back(followers[k][f]);
      end
      if (order.size() != cells)
        $fatal(1, "delay cells form a loop");
    endfunction

    // one edge from a line's first cell to its end
    static task automatic launch(input int first, input bit first_level, input longint start_ps);
      int     stack_cell [$];
      bit     stack_level [$];
      longint stack_ps [$];

      stack_cell.push_back(first);
      stack_level.push_back(first_level);
      stack_ps.push_back(start_ps);
      while (stack_cell.size() > 0) begin
        int     cell_id;
        bit     cell_level;
        longint due_ps;

        cell_id = stack_cell.pop_back();
        cell_level = stack_level.pop_back();
        due_ps = stack_ps.pop_back() + (cell_level ? rise_ps[cell_id] : fall_ps[cell_id]);
        if (due_ps <= last_change_ps[cell_id])
          $fatal(1, "delay cell %0d: an edge overtakes the one before it", cell_id);
        last_change_ps[cell_id] = due_ps;
        changes[due_ps].push_back(2 * cell_id + cell_level);

        if (followers[cell_id].size() == 0) begin
          fork
            automatic longint wait_ps = due_ps - now_ps();
            begin
              #(wait_ps / 1000.0);
              tick++;
            end
          join_none
        end

        foreach (followers[cell_id][i]) begin
          stack_cell.push_back(followers[cell_id][i]);
          stack_level.push_back(cell_level ^ inverted[followers[cell_id][i]]);
          stack_ps.push_back(due_ps);
        end
      end
    endtask

    static task automatic run();
      // probe which cell drives each input, one picosecond a flip
      for (int k = 0; k < cells; k++)
        base[k] = inputs[k];
      for (int round = 0; round <= ID_BITS; round++) begin
        probe_bit = round;
        tick++;
        #0.001;
        probe_result(round);
        tick++;
        #0.001;
      end
      probe_bit = -1;
      connect();
      tick++;
      #0.001;
      for (int k = 0; k < cells; k++)
        seen[k] = inputs[k];

      // a first cell's input starts an edge; any other input must follow its driver
      forever begin
        @(inputs);
        for (int k = 0; k < cells; k++)
          if (inputs[k] != seen[k]) begin
            seen[k] = inputs[k];
            if (driver[k] < 0)
              launch(k, inputs[k], now_ps());
            else if (inputs[k] != (outputs[driver[k]] ^ inverted[k]))
              $fatal(1, "delay cell %0d: its input changed without its driver", k);
          end
      end
    endtask

  endclass

  // Every write to the output nets happens here, in a cell's own process on
  // the tick. Verilator then runs the cells' assignments only in the time
  // steps that tick, and it loses them altogether after a write inside a
  // class method.
  function automatic void apply();
    longint due;
    longint now;

    if (probe_bit >= 0) begin
      for (int k = 0; k < cells; k++)
        if (probe_bit == ID_BITS || k[probe_bit])
          outputs[k] = !outputs[k];
      return;
    end

    now = scheduler::now_ps();
    while (changes.first(due) && due <= now) begin
      foreach (changes[due][i])
        outputs[changes[due][i] >> 1] = changes[due][i][0];
      changes.delete(due);
    end
  endfunction

endpackage

// kit delay cell with the delays above, picked by +corner=fast|slow and by
// whether the instance lies in a strobe line
module sg13g2_dlygate4sd2_1 (X, A);

  output X;
  input  A;

  int id;

  always_comb delay_cell_pkg::inputs[id] = A;
  assign X = delay_cell_pkg::outputs[id];

  always @(delay_cell_pkg::tick)
    if (id == 0)
      delay_cell_pkg::apply();

  initial id = delay_cell_pkg::scheduler::enrol($sformatf("%m"));

  // The first cell runs the scheduler for all of them, once every cell has
  // enrolled. The number is set in a process of its own, because a write in a
  // process that waits would make Verilator run the assignments above in
  // every time step.
  initial begin
    #0.001;
    if (id == 0)
      delay_cell_pkg::scheduler::run();
  end

endmodule
