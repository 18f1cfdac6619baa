module burst_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bist_mode,
  input  logic core_ready,
  input  logic cmd_valid,
  input  logic [5:0] cmd_pos,
  input  logic [3:0] group_en,
  input  logic [5:0] read_latency,
  input  logic [7:0] group_adjust,
  input  logic [1:0] hold_release,
  input  logic [3:0] seed_write,
  input  logic [123:0] seed,
  input  logic [15:0] arrival_wdata,
  input  logic arrival_write,
  input  logic [3:0] force_hold,
  output logic [15:0] arrival,
  output logic [15:0] last_arrival,
  output logic [43:0] tag_count,
  output logic [15:0] cmd_dropped,
  output logic event_drop,
  output logic [3:0] event_no_strobe,
  output logic [3:0] event_framing,
  input  logic [3:0] opened,
  input  logic [11:0] written,
  output logic [3:0] arm,
  output logic [3:0] hold,
  output logic [3:0] tap_read,
  output logic [23:0] tap_position,
  output logic [3:0] frame_open,
  output logic [11:0] first_entry,
  output logic [3:0] skip,
  output logic [7:0] drops,
  output logic [3:0] seeded,
  output logic [123:0] start_seed,
  output logic [3:0] decision,
  output logic [3:0] framed,
  output logic retire,
  output logic [43:0] retire_tag,
  output logic [5:0] retire_position,
  output logic [3:0] retire_enable,
  output logic [3:0] retire_no_strobe,
  output logic [3:0] retire_framing,
  input  logic retire_ready
);

  localparam int DEPTH = 6;

  // commands are sampled straight from the pads
  logic command;
  logic [5:0] command_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= 1'b0;
      command_position <= 6'd0;
    end else begin
      command <= cmd_valid & core_ready & ~bist_mode;
      command_position <= cmd_pos;
    end
  end

  // unit clock
  logic busy;
  logic unit_clock;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(unit_clock)
  );

  // time base and spacing
  logic [6:0] now;
  logic [3:0] gap;

  // queue of accepted commands
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] youngest;
  logic [2:0] count;
  logic [DEPTH-1:0] valid;
  logic [6:0] entry_base [DEPTH];
  logic [7:0] entry_adjust [DEPTH];
  logic [3:0] entry_enable [DEPTH];
  logic [5:0] entry_position [DEPTH];
  logic [3:0] entry_seeded [DEPTH];
  logic [1:0] entry_drops [DEPTH];
  logic [1:0] entry_stage [DEPTH][4];
  logic [3:0] entry_decided [DEPTH];
  logic [3:0] entry_no_strobe [DEPTH];
  logic [3:0] entry_framing [DEPTH];
  logic [3:0] seed_pending;
  logic [3:0] seed_target;
  logic [DEPTH-1:0] seed_hit [4];
  logic [DEPTH-1:0] older [DEPTH];
  logic [3:0] seed_next;
  logic accept;
  logic drop;

  // times are modulo 128 cycles, and every event lies within 63 of now
  function automatic logic reached(input logic [6:0] time_point);
    return signed'(7'(now - time_point)) >= 7'sd0;
  endfunction

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  function automatic logic [2:0] age(input logic [2:0] index);
    return (index >= head) ? index - head : index + 3'(DEPTH) - head;
  endfunction

  assign accept = command & (gap == 4'd12) & (count != 3'(DEPTH));
  assign drop = command & ~accept;

  // a seed goes to the oldest burst still ahead of its window, else to the next command
  assign seed_next = seed_pending | (seed_write & ~seed_target);

  // entries accepted before each entry
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int o = 0; o < DEPTH; o++) begin
        older[e][o] = age(3'(o)) < age(3'(e));
      end
    end
  end

  // per-group events, applied to the queue below
  logic [3:0] read_event;
  logic [3:0] arm_event;
  logic [3:0] window_event;
  logic [3:0] toggle_event;
  logic [3:0] decide_event;
  logic [3:0] decide_framed;
  logic [2:0] read_index [4];
  logic [2:0] arm_index [4];
  logic [2:0] window_index [4];
  logic [2:0] decide_index [4];
  logic [3:0] later_queued;
  logic [3:0] group_busy;
  logic [3:0] counted;
  logic [15:0] measured;
  logic [15:0] learned;

  always_comb begin
    later_queued = 4'd0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int g = 0; g < 4; g++) begin
        if (valid[e] && entry_enable[e][g] && entry_stage[e][g] != 2'd3) begin
          later_queued[g] = 1'b1;
        end
      end
    end
  end

  // enable changes seen by the unit clock
  logic [3:0] group_en_q;

  for (genvar g = 0; g < 4; g++) begin : group
    logic [2:0] read_pointer;
    logic [2:0] arm_pointer;
    logic [2:0] window_pointer;
    logic [6:0] read_tpre;
    logic [6:0] arm_tpre;
    logic [6:0] window_tpre;
    logic [6:0] since;
    logic [6:0] window_end;
    logic [3:0] arrival_value;
    logic window_waiting;
    logic window_enabled;
    logic toggle_seen;
    logic toggle_last;
    logic in_window;
    logic window_over;
    logic [1:0] armed_count;
    logic [1:0] armed_next;
    logic counting;
    logic [2:0] count_entry;
    logic [6:0] count_start;
    logic [2:0] count_snapshot;
    logic count_in_window;
    logic [3:0] count_arrival;
    logic [2:0] entries;
    logic [6:0] count_age;
    logic count_done;
    logic count_framed;
    logic superseded;
    logic no_strobe;
    logic hold_forced;
    logic idle;
    logic hold_decided;
    logic release_cancel;
    logic release_pending;
    logic [6:0] release_time;
    logic hold_clear;
    logic arm_q;
    logic hold_q;
    logic [DEPTH-1:0] seed_oldest;

    // tap read request at Tpre - 10, arm at Tpre - 4
    assign read_tpre = entry_base[read_pointer] + 7'(entry_adjust[read_pointer][2*g+:2]);
    assign arm_tpre = entry_base[arm_pointer] + 7'(entry_adjust[arm_pointer][2*g+:2]);
    assign window_tpre = entry_base[window_pointer] + 7'(entry_adjust[window_pointer][2*g+:2]);
    assign read_event[g] = valid[read_pointer] & (entry_stage[read_pointer][g] == 2'd0) & reached(read_tpre - 7'd11);
    assign arm_event[g] = valid[arm_pointer] & (entry_stage[arm_pointer][g] == 2'd1) & reached(arm_tpre - 7'd5);
    assign read_index[g] = read_pointer;
    assign arm_index[g] = arm_pointer;

    // arrival window
    assign toggle_seen = opened[g] ^ toggle_last;
    assign since = now - window_tpre;
    assign arrival_value = arrival[4*g+:4];
    assign window_end = (arrival_value == 4'd0) ? 7'd9 : 7'(arrival_value) + 7'd1;
    assign in_window = (arrival_value == 4'd0) ? (since >= 7'd1 && since <= 7'd9) :
                       (since + 7'd1 >= 7'(arrival_value) && since <= 7'(arrival_value) + 7'd1);
    assign window_over = ~since[6] & (since >= window_end);
    assign window_waiting = valid[window_pointer] & (entry_stage[window_pointer][g] == 2'd2);
    assign window_enabled = entry_enable[window_pointer][g];
    assign toggle_event[g] = window_waiting & window_enabled & toggle_seen;
    assign window_event[g] = window_waiting & (toggle_event[g] | window_over);
    assign no_strobe = window_waiting & window_enabled & ~toggle_seen & window_over;
    assign window_index[g] = window_pointer;

    // Entries are counted from the toggle. A toggle before the window cannot
    // frame, so it is decided in the next cycle rather than after the count.
    // Its error then finds the group still held by the error before it, and
    // the release already scheduled for the next burst stands.
    assign entries = written[3*g+:3] - count_snapshot;
    assign count_age = now - count_start;
    assign superseded = counting & toggle_event[g];
    assign count_done = counting & (~count_in_window | (entries >= 3'd4) | (count_age >= 7'd10) | superseded);
    assign count_framed = count_in_window & (entries == 3'd4) & (count_age >= 7'd8) & ~superseded;
    assign decide_event[g] = count_done | no_strobe;
    assign decide_framed[g] = count_done & count_framed;
    assign decide_index[g] = count_done ? count_entry : window_pointer;

    // oldest burst of the group whose window has not passed
    always_comb begin
      logic [DEPTH-1:0] waiting;
      for (int e = 0; e < DEPTH; e++) begin
        waiting[e] = valid[e] & entry_enable[e][g] & (entry_stage[e][g] != 2'd3);
      end
      for (int e = 0; e < DEPTH; e++) begin
        seed_oldest[e] = waiting[e] & ~|(waiting & older[e]);
      end
    end

    assign seed_hit[g] = seed_oldest;
    assign seed_target[g] = |seed_oldest;

    assign armed_next = armed_count + 2'(arm_event[g] & entry_enable[arm_pointer][g]) -
                        2'(window_event[g] & window_enabled);

    // Hold follows the registered decision, one cycle after it is made.
    // An error decided while the group is already held comes from a burst that
    // the hold itself cut off, so it keeps a release that is already scheduled.
    // Otherwise back-to-back traffic would stay held for good.
    // A GROUP_EN write forces no hold. Bursts accepted before it keep their
    // enables and take the group's hold with them as usual.
    assign hold_forced = force_hold[g];
    assign hold_decided = (decision[g] & ~framed[g]) | idle;
    assign release_cancel = hold_forced | (hold_decided & ~hold_q);
    assign hold_clear = release_pending & reached(release_time);

    // The group's pointers change only on its own read, arm and window
    // events. A disabled group still walks them with each burst, three
    // cycles a burst, so they have a gate of their own.
    logic pointer_clock;

    clock_gate u_pointer_gate (
      .clk(unit_clock),
      .enable(read_event[g] | arm_event[g] | window_event[g]),
      .test_enable(scan_en),
      .gated_clk(pointer_clock)
    );

    always_ff @(posedge pointer_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= 3'd0;
        arm_pointer <= 3'd0;
        window_pointer <= 3'd0;
      end else begin
        if (read_event[g]) begin
          read_pointer <= next_index(read_pointer);
        end
        if (arm_event[g]) begin
          arm_pointer <= next_index(arm_pointer);
        end
        if (window_event[g]) begin
          window_pointer <= next_index(window_pointer);
        end
      end
    end

    // The rest of the group's registers change only on an arm or a window
    // event of a burst that the group takes part in, or while it counts, is
    // idle for a cycle, or waits for its release; between them its clock
    // stops, and a disabled group's stays stopped.
    logic group_clock;
    logic group_enable;

    assign group_enable = (arm_event[g] & entry_enable[arm_pointer][g]) | (window_event[g] & window_enabled) |
                          toggle_seen | counting | idle | decide_framed[g] | release_cancel | release_pending;

    clock_gate u_group_gate (
      .clk(unit_clock),
      .enable(group_enable),
      .test_enable(scan_en),
      .gated_clk(group_clock)
    );

    always_ff @(posedge group_clock or negedge rst_n) begin
      if (!rst_n) begin
        toggle_last <= 1'b0;
        idle <= 1'b0;
        armed_count <= 2'd0;
        arm_q <= 1'b0;
        counting <= 1'b0;
        count_entry <= 3'd0;
        count_start <= 7'd0;
        count_snapshot <= 3'd0;
        count_in_window <= 1'b0;
        count_arrival <= 4'd0;
        hold_q <= 1'b1;
        release_pending <= 1'b0;
        release_time <= 7'd0;
      end else begin
        toggle_last <= opened[g];
        idle <= decide_framed[g] & ~later_queued[g];
        armed_count <= armed_next;
        arm_q <= armed_next != 2'd0;

        if (toggle_event[g]) begin
          counting <= 1'b1;
          count_entry <= window_pointer;
          count_start <= now;
          count_snapshot <= written[3*g+:3];
          count_in_window <= in_window;
          count_arrival <= since[3:0];
        end else if (count_done) begin
          counting <= 1'b0;
        end

        if (release_cancel) begin
          hold_q <= 1'b1;
          release_pending <= 1'b0;
        end else if (hold_clear) begin
          hold_q <= 1'b0;
          release_pending <= 1'b0;
        end else if (arm_event[g] && entry_enable[arm_pointer][g] && hold_q && !release_pending) begin
          release_pending <= 1'b1;
          release_time <= arm_tpre + 7'(hold_release) - 7'd1;
        end
      end
    end

    assign first_entry[3*g+:3] = count_snapshot;
    assign arm[g] = arm_q;
    assign hold[g] = hold_q;
    assign counted[g] = count_done;
    assign measured[4*g+:4] = since[3:0];
    assign learned[4*g+:4] = count_arrival;
    assign group_busy[g] = window_waiting | counting | release_pending | toggle_seen | idle;
  end

  // pulses to the groups
  logic position_clock [4];

  // Each pulse lasts one cycle, so its clock runs only while an event makes
  // one or one is to be cleared.
  logic pulse_clock;
  logic pulse_enable;

  assign pulse_enable = (|read_event) | (|toggle_event) | (|window_event) | (|decide_event) | drop | retire_next |
                        (|tap_read) | (|frame_open) | (|skip) | (|decision) | (|framed) | (|event_no_strobe) |
                        (|event_framing) | event_drop | retire;

  clock_gate u_pulse_gate (
    .clk(unit_clock),
    .enable(pulse_enable),
    .test_enable(scan_en),
    .gated_clk(pulse_clock)
  );

  always_ff @(posedge pulse_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_read <= 4'd0;
      frame_open <= 4'd0;
      skip <= 4'd0;
      decision <= 4'd0;
      framed <= 4'd0;
      event_no_strobe <= 4'd0;
      event_framing <= 4'd0;
      event_drop <= 1'b0;
      retire <= 1'b0;
    end else begin
      event_drop <= drop;
      retire <= retire_next;
      for (int g = 0; g < 4; g++) begin
        tap_read[g] <= read_event[g] & entry_enable[read_index[g]][g];
        frame_open[g] <= toggle_event[g];
        skip[g] <= window_event[g] & ~toggle_event[g];
        decision[g] <= decide_event[g];
        framed[g] <= decide_framed[g];
        event_no_strobe[g] <= decide_event[g] & ~counted[g];
        event_framing[g] <= counted[g] & ~decide_framed[g];
      end
    end
  end

  // The window entry's drops and seed, the enables seen by the unit clock
  // and the counters' carries are copies that change seldom, so they are
  // clocked only when the copy differs from what they hold. Under traffic the
  // unit gate is open on every cycle, in one group's traffic as in four.
  logic [7:0] drops_next;
  logic [3:0] seeded_next;
  logic copy_enable;
  logic copy_clock;
  logic tag_carry;
  logic retire_carry;

  // A burst's seed is fixed at its window event, the cycle in which the
  // sequencer sees its toggle or the end of its window: a seed write that
  // arrives in that cycle or before marks the burst, and the value is taken in
  // that cycle. A later write goes to a later burst.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      drops_next[2*g+:2] = entry_drops[window_index[g]];
      seeded_next[g] = entry_seeded[window_index[g]][g] | (seed_write[g] & seed_hit[g][window_index[g]]);
    end
  end

  assign copy_enable = (drops_next != drops) | (seeded_next != seeded) | (group_en != group_en_q) |
                       (tag_carry != &tag_count[21:0]) | (retire_carry != &retire_tag[21:0]);

  clock_gate u_copy_gate (
    .clk(unit_clock),
    .enable(copy_enable),
    .test_enable(scan_en),
    .gated_clk(copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 8'd0;
      seeded <= 4'd0;
      group_en_q <= 4'd0;
      tag_carry <= 1'b0;
      retire_carry <= 1'b0;
    end else begin
      drops <= drops_next;
      seeded <= seeded_next;
      group_en_q <= group_en;
      tag_carry <= &tag_count[21:0];
      retire_carry <= &retire_tag[21:0];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : seed_slot
    logic seed_clock;
    logic [30:0] value;

    clock_gate u_seed_gate (
      .clk(clk),
      .enable(window_event[g] & seeded_next[g]),
      .test_enable(scan_en),
      .gated_clk(seed_clock)
    );

    always_ff @(posedge seed_clock) begin
      value <= seed[31*g+:31];
    end

    assign start_seed[31*g+:31] = value;
  end

  for (genvar g = 0; g < 4; g++) begin : tap_slot
    logic [5:0] value;

    clock_gate u_position_gate (
      .clk(clk),
      .enable(read_event[g]),
      .test_enable(scan_en),
      .gated_clk(position_clock[g])
    );

    always_ff @(posedge position_clock[g]) begin
      value <= entry_position[read_index[g]];
    end

    assign tap_position[6*g+:6] = value;
  end

  // queue control
  logic retire_next;

  assign retire_next = valid[head] & (entry_decided[head] == 4'hF) & retire_ready & ~retire;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      now <= 7'd0;
      gap <= 4'd12;
    end else begin
      now <= now + 7'd1;

      if (accept) begin
        gap <= 4'd1;
      end else if (gap != 4'd12) begin
        gap <= gap + 4'd1;
      end
    end
  end

  // queue pointers, clocked only when a burst is accepted or retired or a seed is written
  logic queue_clock;

  clock_gate u_queue_gate (
    .clk(unit_clock),
    .enable(accept | retire_next | (|seed_write)),
    .test_enable(scan_en),
    .gated_clk(queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      youngest <= 3'd0;
      count <= 3'd0;
      valid <= '0;
      seed_pending <= 4'hF;
    end else begin
      seed_pending <= seed_next & ~{4{accept}};

      if (accept) begin
        valid[tail] <= 1'b1;
        youngest <= tail;
        tail <= next_index(tail);
      end
      if (retire_next) begin
        valid[head] <= 1'b0;
        head <= next_index(head);
      end
      count <= count + 3'(accept) - 3'(retire_next);
    end
  end

  // fields fixed at acceptance
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic load_clock;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(accept & (tail == e)),
      .test_enable(scan_en),
      .gated_clk(load_clock)
    );

    logic [6:0] base;
    logic [7:0] adjust;
    logic [3:0] enable;
    logic [5:0] position;

    always_ff @(posedge load_clock) begin
      base <= now + 7'(read_latency);
      adjust <= group_adjust;
      enable <= group_en;
      position <= command_position;
    end

    assign entry_base[e] = base;
    assign entry_adjust[e] = adjust;
    assign entry_enable[e] = enable;
    assign entry_position[e] = position;

    // Progress of the entry: each group's stage and decision, its seeds and
    // drops. These change only when the entry is loaded, counts a drop, or
    // a group's event or seed names it; between those its clock stops.
    logic state_clock;
    logic load;
    logic add_drop;
    logic [3:0] touched;
    logic [1:0] stage [4];
    logic [3:0] decided;
    logic [3:0] no_strobe;
    logic [3:0] framing;
    logic [3:0] seeded;
    logic [1:0] drop_count;

    assign load = accept & (tail == e);
    assign add_drop = drop & (count != 3'd0) & (youngest == e) & (drop_count != 2'd3);

    always_comb begin
      for (int g = 0; g < 4; g++) begin
        touched[g] = (read_event[g] & (read_index[g] == e)) | (arm_event[g] & (arm_index[g] == e)) |
                     (window_event[g] & (window_index[g] == e)) | (decide_event[g] & (decide_index[g] == e)) |
                     (seed_write[g] & seed_hit[g][e]);
      end
    end

    clock_gate u_state_gate (
      .clk(unit_clock),
      .enable(load | add_drop | (|touched)),
      .test_enable(scan_en),
      .gated_clk(state_clock)
    );

    always_ff @(posedge state_clock or negedge rst_n) begin
      if (!rst_n) begin
        drop_count <= 2'd0;
        seeded <= 4'd0;
        decided <= 4'd0;
        no_strobe <= 4'd0;
        framing <= 4'd0;
        for (int g = 0; g < 4; g++) begin
          stage[g] <= 2'd0;
        end
      end else begin
        for (int g = 0; g < 4; g++) begin
          if (read_event[g] && read_index[g] == e) begin
            stage[g] <= 2'd1;
          end
          if (arm_event[g] && arm_index[g] == e) begin
            stage[g] <= 2'd2;
          end
          if (window_event[g] && window_index[g] == e) begin
            stage[g] <= 2'd3;
            if (!enable[g]) begin
              decided[g] <= 1'b1;
            end
          end
          if (decide_event[g] && decide_index[g] == e) begin
            decided[g] <= 1'b1;
            no_strobe[g] <= ~counted[g];
            framing[g] <= counted[g] & ~decide_framed[g];
          end
          if (seed_write[g] && seed_hit[g][e]) begin
            seeded[g] <= 1'b1;
          end
        end
        if (add_drop) begin
          drop_count <= drop_count + 2'd1;
        end
        if (load) begin
          drop_count <= 2'd0;
          seeded <= seed_next;
          decided <= 4'd0;
          no_strobe <= 4'd0;
          framing <= 4'd0;
          for (int g = 0; g < 4; g++) begin
            stage[g] <= 2'd0;
          end
        end
      end
    end

    for (genvar g = 0; g < 4; g++) begin : group_stage
      assign entry_stage[e][g] = stage[g];
    end
    assign entry_decided[e] = decided;
    assign entry_no_strobe[e] = no_strobe;
    assign entry_framing[e] = framing;
    assign entry_seeded[e] = seeded;
    assign entry_drops[e] = drop_count;
  end

  // retire to the log, the tag counts up after the pulse
  logic retire_clock;
  logic retired_clock;

  clock_gate u_retire_gate (
    .clk(clk),
    .enable(retire_next),
    .test_enable(scan_en),
    .gated_clk(retire_clock)
  );

  clock_gate u_retired_gate (
    .clk(clk),
    .enable(retire),
    .test_enable(scan_en),
    .gated_clk(retired_clock)
  );

  always_ff @(posedge retired_clock or negedge rst_n) begin
    if (!rst_n) begin
      retire_tag <= 44'd0;
    end else begin
      retire_tag[21:0] <= retire_tag[21:0] + 22'd1;
      retire_tag[43:22] <= retire_tag[43:22] + 22'(retire_carry);
    end
  end

  always_ff @(posedge retire_clock) begin
    retire_position <= entry_position[head];
    retire_enable <= entry_enable[head];
    retire_no_strobe <= entry_no_strobe[head];
    retire_framing <= entry_framing[head];
  end

  // counters
  logic tag_clock;
  logic dropped_clock;

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(tag_clock)
  );

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= 44'd0;
    end else begin
      tag_count[21:0] <= tag_count[21:0] + 22'd1;
      tag_count[43:22] <= tag_count[43:22] + 22'(tag_carry);
    end
  end

  // The 44-bit counters carry between halves through a register (with the
  // copies above). Two counts are always at least two cycles apart, so the
  // carry is ready in time.

  clock_gate u_dropped_gate (
    .clk(clk),
    .enable(drop & (cmd_dropped != 16'hFFFF)),
    .test_enable(scan_en),
    .gated_clk(dropped_clock)
  );

  always_ff @(posedge dropped_clock or negedge rst_n) begin
    if (!rst_n) begin
      cmd_dropped <= 16'd0;
    end else begin
      cmd_dropped <= cmd_dropped + 16'd1;
    end
  end

  // arrival offsets, learned from the first framed burst
  logic arrival_enable;
  logic arrival_clock;
  logic last_clock;

  assign arrival_enable = arrival_write | (|decide_framed);

  clock_gate u_arrival_gate (
    .clk(clk),
    .enable(arrival_enable),
    .test_enable(scan_en),
    .gated_clk(arrival_clock)
  );

  always_ff @(posedge arrival_clock or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= 16'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (arrival_write) begin
          arrival[4*g+:4] <= arrival_wdata[4*g+:4];
        end else if (decide_framed[g] && arrival[4*g+:4] == 4'd0) begin
          arrival[4*g+:4] <= learned[4*g+:4];
        end
      end
    end
  end

  clock_gate u_last_gate (
    .clk(clk),
    .enable(|toggle_event),
    .test_enable(scan_en),
    .gated_clk(last_clock)
  );

  always_ff @(posedge last_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_arrival <= 16'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (toggle_event[g]) begin
          last_arrival[4*g+:4] <= measured[4*g+:4];
        end
      end
    end
  end

  assign busy = command | (count != 3'd0) | (gap != 4'd12) | (|group_busy) | (|tap_read) | (|frame_open) |
                (|skip) | (|decision) | (|event_no_strobe) | (|event_framing) | event_drop | retire |
                (group_en_q != group_en) | (|force_hold) | (|seed_write);

endmodule
