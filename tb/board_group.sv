`timescale 1ns/1ps

module board_group (
  output logic       dqs,
  output logic [7:0] dq
);

  localparam int KIND_NORMAL      = 1;
  localparam int KIND_SHORT       = 2;
  localparam int KIND_SPURIOUS    = 3;
  localparam int KIND_EARLY_PULSE = 4;

  // two devices can overlap at a turnaround, so each slot drives on its own
  // and the board's pull-up wins only when neither drives
  logic [1:0] strobe_enable = '0;
  logic [1:0] strobe_level  = '1;
  int unsigned burst_count  = 0;
  real         jitter_ns    = 0.0;

  // The pins are written only by the two processes below, which never wait.
  // The simulator then evaluates the logic behind the pins only when a pin
  // changes, instead of in every time step in which any timed process of the
  // bench resumes.
  logic [7:0] dq_drive = '0;

  // the pins' levels before the first change: DQ low, the strobe pulled up
  initial begin
    dq = '0;
    dqs = 1'b1;
  end

  always @(strobe_enable or strobe_level)
    dqs <= ~|(strobe_enable & ~strobe_level);

  always @(dq_drive)
    dq <= dq_drive;

  // the draw is taken into an int first, since an unsigned draw below 1000
  // would wrap instead of giving an early edge
  function automatic real jitter();
    int draw;
    if (jitter_ns <= 0.0)
      return 0.0;
    draw = $urandom_range(2000);
    return jitter_ns * ((draw - 1000) / 1000.0);
  endfunction

  task automatic wait_until(input real time_ns);
    real now_ns;
    now_ns = $realtime;
    if (time_ns > now_ns)
      #(time_ns - now_ns);
  endtask

  task automatic strobe_edge(input int slot, input real time_ns, input logic enable, input logic level);
    wait_until(time_ns + jitter());
    strobe_enable[slot] = enable;
    strobe_level[slot]  = level;
  endtask

  task automatic drive_strobe(input int slot, input int kind, input real start_ns);
    int last_beat;

    last_beat = (kind == KIND_SHORT) ? 5 : 7;

    // a low pulse that ends shortly before the preamble
    if (kind == KIND_EARLY_PULSE) begin
      strobe_edge(slot, start_ns - 4.0, 1'b1, 1'b0);
      strobe_edge(slot, start_ns - 2.8, 1'b1, 1'b1);
    end

    // preamble
    strobe_edge(slot, start_ns, 1'b1, 1'b0);

    // beats, rising on the even ones
    for (int beat = 0; beat <= last_beat; beat++) begin
      real edge_ns;
      edge_ns = start_ns + 20.0 + 10.0 * beat;
      if (kind == KIND_SPURIOUS && beat == 3) begin
        strobe_edge(slot, start_ns + 44.0, 1'b1, 1'b0);
        strobe_edge(slot, start_ns + 46.0, 1'b1, 1'b1);
      end
      strobe_edge(slot, edge_ns, 1'b1, (beat % 2) == 0);
    end

    // postamble, then the devices let go
    strobe_edge(slot, start_ns + ((kind == KIND_SHORT) ? 90.0 : 110.0), 1'b0, 1'b1);
  endtask

  task automatic drive_lane(input int lane, input int kind, input real start_ns, input real skew_ns,
                            input logic [63:0] data);
    int last_beat;

    last_beat = (kind == KIND_SHORT) ? 5 : 7;
    for (int beat = 0; beat <= last_beat; beat++) begin
      wait_until(start_ns + 20.0 + 10.0 * beat + skew_ns + jitter());
      dq_drive[lane] = data[8 * beat + lane];
    end
    wait_until(start_ns + 30.0 + 10.0 * last_beat + skew_ns + jitter());
    dq_drive[lane] = 1'b0;
  endtask

  // skew_ns holds each lane's skew for the burst's position, drift included
  task automatic burst(input int kind, input real start_ns, input real skew_ns [8], input logic [63:0] data);
    int slot;

    slot = burst_count % 2;
    burst_count++;
    fork
      drive_strobe(slot, kind, start_ns);
      drive_lane(0, kind, start_ns, skew_ns[0], data);
      drive_lane(1, kind, start_ns, skew_ns[1], data);
      drive_lane(2, kind, start_ns, skew_ns[2], data);
      drive_lane(3, kind, start_ns, skew_ns[3], data);
      drive_lane(4, kind, start_ns, skew_ns[4], data);
      drive_lane(5, kind, start_ns, skew_ns[5], data);
      drive_lane(6, kind, start_ns, skew_ns[6], data);
      drive_lane(7, kind, start_ns, skew_ns[7], data);
    join_none
  endtask

endmodule
