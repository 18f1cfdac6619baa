module group_checker (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] written,
  output logic [1:0] read_entry,
  output logic read_half,
  input  logic [23:0] read_data,
  input  logic frame_open,
  input  logic [2:0] first_entry,
  input  logic skip,
  input  logic [1:0] drops,
  input  logic seeded,
  input  logic [30:0] start_seed,
  input  logic decision,
  input  logic framed,
  output logic state_read,
  output logic result_valid,
  output logic [7:0] result_fail,
  output logic [2:0] result_first,
  output logic [63:0] result_centers,
  output logic [39:0] result_vote,
  output logic busy
);

  // eight steps of x^31 + x^28 + 1, the first step in bit 0
  function automatic logic [7:0] prbs_byte(input logic [30:0] state);
    logic [7:0] bits;
    for (int i = 0; i < 8; i++) begin
      bits[i] = state[30-i] ^ state[27-i];
    end
    return bits;
  endfunction

  function automatic logic [30:0] prbs_step8(input logic [30:0] state);
    logic [7:0] bits;
    bits = prbs_byte(state);
    return {state[22:0], bits[0], bits[1], bits[2], bits[3], bits[4], bits[5], bits[6], bits[7]};
  endfunction

  // read pointer, one beat a cycle
  logic [2:0] read_pointer;
  logic filled;
  logic held;
  logic available;

  // A burst starts at the entry that the sequencer counted first, which it
  // names with frame_open. That entry may already be there in the cycle of
  // frame_open, before the burst is pending here, so it waits a cycle rather
  // than be read for an earlier burst or discarded.
  assign filled = read_pointer != written;
  assign held = frame_open & ~read_half & (read_pointer == first_entry);
  assign available = filled & ~held;
  assign read_entry = read_pointer[1:0];

  // burst context
  logic pending;
  logic [2:0] boundary;
  logic [1:0] pending_drops;
  logic pending_seeded;
  logic active;
  logic active_decided;
  logic active_framed;
  logic [2:0] beat;
  logic starts;
  logic take;
  logic [2:0] beat_number;
  logic to_active;
  logic to_pending;
  logic framed_now;

  assign starts = available & ~read_half & pending & (read_pointer == boundary);
  assign take = available & (starts | active);
  assign beat_number = starts ? 3'd0 : beat;
  assign to_active = decision & active & ~active_decided;
  assign to_pending = decision & ~to_active & pending;
  assign framed_now = active_framed | (to_active & framed);
  assign state_read = take & (beat_number == 3'd7) & framed_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      read_half <= 1'b0;
      pending <= 1'b0;
      boundary <= 3'd0;
      pending_drops <= 2'd0;
      pending_seeded <= 1'b0;
      active <= 1'b0;
      active_decided <= 1'b0;
      active_framed <= 1'b0;
      beat <= 3'd0;
    end else begin
      if (available) begin
        read_half <= ~read_half;
        if (read_half) begin
          read_pointer <= read_pointer + 3'd1;
        end
      end

      if (starts) begin
        pending <= 1'b0;
      end else if (to_pending) begin
        pending <= 1'b0;
      end
      if (frame_open) begin
        pending <= 1'b1;
        boundary <= first_entry;
        pending_drops <= drops;
        pending_seeded <= seeded;
      end

      if (take) begin
        beat <= beat_number + 3'd1;
      end
      if (starts) begin
        active <= 1'b1;
        active_decided <= 1'b0;
        active_framed <= 1'b0;
      end else if (take && beat == 3'd7) begin
        active <= 1'b0;
      end
      if (to_active) begin
        active_decided <= 1'b1;
        active_framed <= framed;
        if (!framed) begin
          active <= 1'b0;
        end
      end
    end
  end

  // generator states: next burst start and running beat state
  logic [30:0] start_state;
  logic [30:0] next_state;
  logic [30:0] jump_source;
  logic [1:0] jump_drops;
  logic jump;
  logic [30:0] jump_result [4];
  logic [30:0] running_state;
  logic next_clock;
  logic running_clock;

  // The seed is the value that the sequencer took with the burst's flag.
  assign start_state = pending_seeded ? start_seed : next_state;
  assign jump = starts | to_pending | skip;
  assign jump_source = skip ? (seeded ? start_seed : next_state) : start_state;
  assign jump_drops = skip ? drops : pending_drops;

  // 64 steps per burst and per dropped command before the next
  always_comb begin
    logic [30:0] state;
    state = jump_source;
    for (int i = 0; i < 4; i++) begin
      for (int step = 0; step < 8; step++) begin
        state = prbs_step8(state);
      end
      jump_result[i] = state;
    end
  end

  clock_gate u_next_gate (
    .clk(clk),
    .enable(jump),
    .test_enable(scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge next_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_state <= 31'd1;
    end else begin
      next_state <= jump_result[jump_drops];
    end
  end

  clock_gate u_running_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(running_clock)
  );

  // beat register
  logic [30:0] beat_state;
  logic beat_valid;
  logic beat_last;
  logic [2:0] beat_index;
  logic [23:0] beat_data;
  logic [7:0] expected;

  assign beat_state = starts ? start_state : running_state;

  always_ff @(posedge running_clock) begin
    running_state <= prbs_step8(beat_state);
    beat_index <= beat_number;
    beat_data <= read_data;
    expected <= prbs_byte(beat_state);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      beat_valid <= take;
      beat_last <= state_read;
      result_valid <= beat_valid & beat_last;
    end
  end

  // compare and count
  logic [7:0] center;
  logic [7:0] early_differs;
  logic [7:0] late_differs;
  logic [7:0] fails;
  logic first_beat;
  logic count_clock;
  logic [7:0] fail_mask;
  logic [2:0] first_fail;
  logic [39:0] votes;

  for (genvar lane = 0; lane < 8; lane++) begin : compare
    assign center[lane] = beat_data[3*lane+1];
    assign early_differs[lane] = beat_data[3*lane] ^ beat_data[3*lane+1];
    assign late_differs[lane] = beat_data[3*lane+2] ^ beat_data[3*lane+1];
  end

  assign fails = center ^ expected;
  assign first_beat = beat_index == 3'd0;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (first_beat) begin
      fail_mask <= fails;
      first_fail <= 3'd0;
    end else begin
      fail_mask <= fail_mask | fails;
      if (fail_mask == 8'd0 && fails != 8'd0) begin
        first_fail <= beat_index;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      votes[5*lane+:5] <= (first_beat ? 5'd0 : votes[5*lane+:5]) +
                          {4'd0, early_differs[lane]} - {4'd0, late_differs[lane]};
    end
  end

  // center byte of every beat
  for (genvar k = 0; k < 8; k++) begin : center_byte
    logic load_clock;
    logic [7:0] value;

    clock_gate u_center_gate (
      .clk(clk),
      .enable(beat_valid & (beat_index == k)),
      .test_enable(scan_en),
      .gated_clk(load_clock)
    );

    always_ff @(posedge load_clock) begin
      value <= center;
    end

    assign result_centers[8*k+7:8*k] = value;
  end

  assign result_fail = fail_mask;
  assign result_first = first_fail;
  assign result_vote = votes;

  assign busy = filled | read_half | pending | active | beat_valid | beat_last | result_valid;

endmodule
