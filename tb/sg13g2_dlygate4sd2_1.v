`timescale 1ns/1ps

// Delay cell model with one scheduler for all cells. Verilator evaluates
// every trigger and every delay process in every time step, so a process per
// cell cost about 20 us a step with the chip's 2,736 cells, and each DQ edge
// took 76 steps of its own. Here a cell is only a slot in the tables below.
// When a line's first input changes, the scheduler computes the whole edge
// down the line at once, with each cell's own rise or fall delay. A line
// wakes the scheduler 1 ps before its last cell is due and again when it is
// due, except a DQ line (an instance path with u_lane), whose taps only the
// flops clocked from a strobe line end sample.
//
// At each wake-up the scheduler writes every cell output that is due by then
// and no other. The edge times that pass from cell to cell are exact to the
// picosecond, so every tap holds its exact value 1 ps before a strobe line
// end changes and when it changes, which is when the flops that sample the
// DQ taps are clocked. Between wake-ups an output can lag: an inner tap by at
// most the time its edge takes to reach its line end (11.6 ns at fast, 29.0
// ns at slow), a DQ tap until the next strobe edge reaches its line end. Only
// logic that is not clocked from a strobe line end could see the lag. In the
// functional mode the chip has none on these nets; in test mode the capture
// flops take clk, and no bench run samples DQ taps there. Two more
// differences from a cell with a process of its own: an edge that enters a
// cell while the one before it is still pending is kept rather than replacing
// it (no pulse in the bench is narrower than a cell delay, and an edge that
// would overtake another stops the run), and the lines settle at once at
// start-up instead of walking.
//
// Four points keep the simulator's cost per time step low, each found in a
// profile of the bench:
// - The scheduler waits on a small array that only the lines' first cells
//   copy their inputs into. Verilator compares a waited-on array with its
//   last value in every evaluation of every time step; waiting on all 4,096
//   inputs took about 70% of a run's time between bursts.
// - A line is a chain, so an edge in flight is one record (line, cell
//   reached, level, due time) that each wake-up advances, instead of an entry
//   per cell in a map keyed by time (a quarter of the time during bursts).
// - A wake-up changes the output array, which every tap mux reads, so all 96
//   muxes are evaluated again. Leaving out the DQ line ends took a third off
//   a run with bursts. The wake-up 1 ps early lets the DQ taps settle before
//   the capture clock, which in a netlist passes the clock tree's buffers.
// - An input that does not start a line is checked against its driver at
//   each wake-up, not on every change.
//
// A cell that neither drives nor follows another delay cell is not a line:
// in a netlist it is a hold-repair cell on an ordinary path, of which the
// final netlist has over 300. Such a cell passes its input through at once,
// as the kit's functional model does, so that the scheduler watches only the
// lines of two cells or more (at most 64; the chip has 36, and the final
// netlist a few more, where hold-repair cells follow one another).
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
  localparam int LINES = 64;

  // the nets as the cells see them
  bit inputs [CELLS];
  bit outputs [CELLS];

  // the cells
  int     cells = 0;
  longint rise_ps [CELLS];
  longint fall_ps [CELLS];
  int     driver [CELLS];
  bit     inverted [CELLS];
  int     follower [CELLS];
  longint last_change_ps [CELLS];
  bit     lane_cell [CELLS];

  // the lines: each first cell's slot, its cells in order, and its input as
  // the scheduler watches it
  int  line_count = 0;
  int  line_of [CELLS];
  int  line_cells [LINES][$];
  bit  line_inputs [LINES];
  bit  through [CELLS];
  bit  line_seen [LINES];
  bit  connected = 1'b0;
  bit  settle_level [CELLS];
  bit  settled = 1'b0;

  // edges in flight, oldest first: line, index of the next cell to write,
  // that cell's level and due time
  int     edge_line [$];
  int     edge_index [$];
  bit     edge_level [$];
  longint edge_due_ps [$];

  int unsigned tick = 0;

  // connection probe
  int probe_bit = -1;
  bit base [CELLS];
  int code [CELLS];
  bit driven [CELLS];

  // Class methods are compiled once, where a package task would be copied
  // into every cell that calls it.
  class scheduler;

    // $realtime is taken into a real first, because Verilator rounds it to
    // the time unit when it stands inside a wider expression; the time in
    // picoseconds is converted to 64 bits ($rtoi gives 32, which would wrap
    // after 2.147 ms)
    static function automatic longint now_ps();
      real now_ns;
      now_ns = $realtime;
      return longint'($floor(now_ns * 1000.0 + 0.5));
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
      lane_cell[cells] = 1'b0;
      for (int i = 0; i + 6 <= path.len(); i++)
        if (path.substr(i, i + 5) == "u_lane")
          lane_cell[cells] = 1'b1;
      if (strobe) begin
        rise_ps[cells] = slow ? STROBE_SLOW_RISE_PS : STROBE_FAST_RISE_PS;
        fall_ps[cells] = slow ? STROBE_SLOW_FALL_PS : STROBE_FAST_FALL_PS;
      end else begin
        rise_ps[cells] = slow ? SLOW_RISE_PS : FAST_RISE_PS;
        fall_ps[cells] = slow ? SLOW_FALL_PS : FAST_FALL_PS;
      end
      driver[cells] = -1;
      follower[cells] = -1;
      line_of[cells] = -1;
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

    // Lines are chains: a cell drives at most one other delay cell. Each
    // line settles at once from its first cell down.
    static function automatic void connect();
      int listed;

      for (int k = 0; k < cells; k++)
        if (driven[k]) begin
          if (code[k] >= cells || code[k] == k)
            $fatal(1, "delay cell %0d: no single delay cell drives its input", k);
          if (follower[code[k]] >= 0)
            $fatal(1, "delay cell %0d drives two delay cells, %0d and %0d", code[k], follower[code[k]], k);
          driver[k] = code[k];
          inverted[k] = base[k] ^ outputs[code[k]];
          follower[code[k]] = k;
        end

      listed = 0;
      for (int k = 0; k < cells; k++)
        if (!driven[k] && follower[k] < 0) begin
          through[k] = 1'b1;
          listed++;
        end else if (!driven[k]) begin
          int c;
          bit level;
          if (line_count == LINES)
            $fatal(1, "more than %0d delay lines", LINES);
          c = k;
          level = inputs[k];
          while (c >= 0) begin
            if (c != k)
              level = level ^ inverted[c];
            line_cells[line_count].push_back(c);
            line_of[c] = line_count;
            settle_level[c] = level;
            listed++;
            c = follower[c];
          end
          line_seen[line_count] = inputs[k];
          line_count++;
        end
      if (listed != cells)
        $fatal(1, "delay cells form a loop");
    endfunction

    // One edge from a line's first cell to its end: the due times are
    // checked and taken here, and the wake-ups write the cells.
    static task automatic launch(input int line, input bit first_level, input longint start_ps);
      bit     level;
      longint due_ps;
      longint first_due_ps;

      level = first_level;
      due_ps = start_ps;
      first_due_ps = 0;
      foreach (line_cells[line][i]) begin
        int c;
        c = line_cells[line][i];
        if (i > 0)
          level = level ^ inverted[c];
        due_ps = due_ps + (level ? rise_ps[c] : fall_ps[c]);
        if (i == 0)
          first_due_ps = due_ps;
        if (due_ps <= last_change_ps[c])
          $fatal(1, "delay cell %0d: an edge overtakes the one before it", c);
        last_change_ps[c] = due_ps;
      end

      edge_line.push_back(line);
      edge_index.push_back(0);
      edge_level.push_back(first_level);
      edge_due_ps.push_back(first_due_ps);

      // Every line's end but a DQ line's wakes the scheduler, first 1 ps
      // before it is due, so that the DQ taps settle ahead of the capture
      // clock that a strobe line end gives.
      if (!lane_cell[line_cells[line][0]])
        fork
          automatic longint wait_ps = due_ps - now_ps();
          begin
            #((wait_ps - 1) / 1000.0);
            tick++;
            #0.001;
            tick++;
          end
        join_none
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
      connected = 1'b1;
      tick++;
      #0.001;
      for (int l = 0; l < line_count; l++)
        if (line_inputs[l] != inputs[line_cells[l][0]] || line_seen[l] != inputs[line_cells[l][0]])
          $fatal(1, "delay cell %0d: its line input is not watched", line_cells[l][0]);

      // a first cell's input starts an edge
      forever begin
        @(line_inputs);
        for (int l = 0; l < line_count; l++)
          if (line_inputs[l] != line_seen[l]) begin
            line_seen[l] = line_inputs[l];
            launch(l, line_seen[l], now_ps());
          end
      end
    endtask

  endclass

  // Every write to the output nets happens here, in a cell's own process on
  // the tick. Verilator then runs the cells' assignments only in the time
  // steps that tick, and it loses them altogether after a write inside a
  // class method.
  function automatic void apply();
    longint now;
    int     e;

    if (probe_bit >= 0) begin
      for (int k = 0; k < cells; k++)
        if (probe_bit == ID_BITS || k[probe_bit])
          outputs[k] = !outputs[k];
      return;
    end
    if (!connected)
      return;
    if (!settled) begin
      for (int k = 0; k < cells; k++)
        outputs[k] = settle_level[k];
      settled = 1'b1;
      return;
    end

    // any other input follows its driver, as the outputs that the last
    // wake-up wrote have settled by now
    for (int k = 0; k < cells; k++)
      if (driver[k] >= 0 && inputs[k] != (outputs[driver[k]] ^ inverted[k]))
        $fatal(1, "delay cell %0d: its input changed without its driver", k);

    // edges in the order they were launched, so that a later edge on a cell
    // is written after an earlier one
    now = scheduler::now_ps();
    e = 0;
    while (e < edge_line.size()) begin
      int     line;
      int     index;
      bit     level;
      longint due_ps;

      line = edge_line[e];
      index = edge_index[e];
      level = edge_level[e];
      due_ps = edge_due_ps[e];
      while (index < line_cells[line].size() && due_ps <= now) begin
        int c;
        c = line_cells[line][index];
        outputs[c] = level;
        index++;
        if (index < line_cells[line].size()) begin
          c = line_cells[line][index];
          level = level ^ inverted[c];
          due_ps = due_ps + (level ? rise_ps[c] : fall_ps[c]);
        end
      end
      if (index == line_cells[line].size()) begin
        edge_line.delete(e);
        edge_index.delete(e);
        edge_level.delete(e);
        edge_due_ps.delete(e);
      end else begin
        edge_index[e] = index;
        edge_level[e] = level;
        edge_due_ps[e] = due_ps;
        e++;
      end
    end
  endfunction

endpackage

// kit delay cell with the delays above, picked by +corner=fast|slow and by
// whether the instance lies in a strobe line
module sg13g2_dlygate4sd2_1 (X, A);

  output X;
  input  A;

  int id;
  int line = -1;
  bit through = 1'b0;

  always_comb delay_cell_pkg::inputs[id] = A;
  assign X = through ? A : delay_cell_pkg::outputs[id];

  // a first cell's input, copied where the scheduler watches it; the slot is
  // set in a process that does not wait, like the number below
  always @(delay_cell_pkg::connected) begin
    through = delay_cell_pkg::through[id];
    if (delay_cell_pkg::driver[id] < 0)
      line = delay_cell_pkg::line_of[id];
  end

  always_comb
    if (line >= 0)
      delay_cell_pkg::line_inputs[line] = A;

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
