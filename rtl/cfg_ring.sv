module cfg_ring #(
  parameter int LOG_DEPTH = 1024
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_en,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,
  input  logic         bist_mode,
  output logic [3:0]   group_en,
  output logic         train_en,
  output logic         track_en,
  output logic [5:0]   read_latency,
  output logic [7:0]   group_adjust,
  output logic [1:0]   hold_release,
  output logic [3:0]   tap_offset,
  output logic [6:0]   vote_threshold,
  output logic [6:0]   min_window,
  output logic [123:0] seed,
  output logic [3:0]   seed_write,
  output logic [15:0]  arrival_wdata,
  output logic         arrival_write,
  output logic         log_clear,
  output logic         alert_clear,
  output logic [3:0]   force_hold,
  input  logic [15:0]  arrival,
  input  logic [15:0]  last_arrival,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [9:0]   bist_result,
  input  logic         log_full,
  input  logic [$clog2(LOG_DEPTH):0] log_count,
  input  logic [15:0]  log_dropped,
  input  logic [43:0]  tag_count,
  input  logic [15:0]  cmd_dropped,
  input  logic         event_drop,
  input  logic         event_sweep,
  input  logic         event_track_end,
  input  logic         event_overflow,
  input  logic [3:0]   event_no_strobe,
  input  logic [3:0]   event_framing,
  output logic         alert,
  output logic         window_request,
  output logic         window_write,
  output logic [14:0]  window_address,
  output logic [31:0]  window_wdata,
  input  logic         window_done,
  input  logic [31:0]  window_rdata
);

  localparam logic [14:0] ADDR_ID           = 15'h0000;
  localparam logic [14:0] ADDR_CTRL         = 15'h0001;
  localparam logic [14:0] ADDR_TIMING       = 15'h0002;
  localparam logic [14:0] ADDR_TRACK        = 15'h0003;
  localparam logic [14:0] ADDR_ARRIVAL      = 15'h0004;
  localparam logic [14:0] ADDR_LAST_ARRIVAL = 15'h0005;
  localparam logic [14:0] ADDR_SEED0        = 15'h0008;
  localparam logic [14:0] ADDR_STATUS       = 15'h0010;
  localparam logic [14:0] ADDR_LOG_COUNT    = 15'h0011;
  localparam logic [14:0] ADDR_LOG_DROPPED  = 15'h0012;
  localparam logic [14:0] ADDR_TAG_LOW      = 15'h0013;
  localparam logic [14:0] ADDR_TAG_HIGH     = 15'h0014;
  localparam logic [14:0] ADDR_CMD_DROPPED  = 15'h0015;
  localparam logic [14:0] ADDR_BIST_RESULT  = 15'h0016;

  // the low byte names the configuration, 1 for 1,024 log entries and 2 for 2,048
  localparam logic [31:0] CHIP_ID           = 32'h4C45_0000 | 32'($clog2(LOG_DEPTH) - 9);

  // ring clock root and reset

  logic ring_clock;
  logic ring_reset_n;

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clock),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // ring side handshake

  logic        ring_en_q;
  logic        request;
  logic        acknowledge;
  logic        ring_acknowledge;
  logic        ring_ready;
  logic        frame_end;
  logic        ring_idle;
  logic        load_answer;
  logic        load_refusal;
  logic [47:0] answer;

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clock),
    .rst_n (ring_reset_n),
    .d     (acknowledge),
    .q     (ring_acknowledge)
  );

  sync_2ff u_ready_sync (
    .clk   (ring_clock),
    .rst_n (ring_reset_n),
    .d     (core_ready),
    .q     (ring_ready)
  );

  assign frame_end = ring_en_q & ~ring_en;
  assign ring_idle = ~request & ~ring_acknowledge;

  // A core reset with the request pending drops the acknowledge or never
  // raises it, so the ring gives up on a lost core_ready and answers refused.
  assign load_answer  = request & ring_acknowledge & ~ring_en;
  assign load_refusal = ~ring_en & ((frame_end & ring_idle & ~ring_ready) |
                                    (request & ~ring_acknowledge & ~ring_ready));

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_en_q <= 1'b0;
      request   <= 1'b0;
    end else begin
      ring_en_q <= ring_en;
      if (request) begin
        if (ring_acknowledge || !ring_ready) begin
          request <= 1'b0;
        end
      end else if (frame_end && ring_idle && ring_ready) begin
        request <= 1'b1;
      end
    end
  end

  // frame shift register

  logic        frame_enable;
  logic        frame_clock;
  logic [47:0] frame;

  assign frame_enable = ring_en | load_answer | load_refusal;

  clock_gate u_frame_gate (
    .clk         (ring_clock),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (ring_en) begin
      frame <= {frame[46:0], ring_in};
    end else if (load_answer) begin
      frame <= answer;
    end else begin
      frame <= {1'b0, frame[46:32], 32'h0};
    end
  end

  assign ring_out = frame[47];

  // core side handshake

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    APPLY,
    SETTLE,
    ANSWER,
    WINDOW
  } step_t;

  step_t       step;
  logic        core_request;
  logic        take;
  logic        request_clock;
  logic [47:0] request_frame;
  logic        request_write;
  logic [14:0] request_address;
  logic [31:0] request_data;
  logic        window_hit;
  logic        log_hit;
  logic        state_hit;
  logic        answer_enable;
  logic        answer_clock;
  logic [31:0] read_data;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (core_request)
  );

  assign take = (step == IDLE) & core_request & core_ready;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_frame <= frame;
  end

  assign request_write   = request_frame[47];
  assign request_address = request_frame[46:32];
  assign request_data    = request_frame[31:0];

  assign state_hit  = request_address[14:11] == 4'b1000;
  assign log_hit    = (request_address[14:12] == 3'b001) | ((LOG_DEPTH > 1024) & (request_address[14:12] == 3'b010));
  assign window_hit = log_hit | state_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step           <= WAIT_LOW;
      acknowledge    <= 1'b0;
      window_request <= 1'b0;
    end else begin
      case (step)
        WAIT_LOW: begin
          if (!core_request) begin
            acknowledge <= 1'b0;
            step        <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            step <= APPLY;
          end
        end
        APPLY: begin
          if (window_hit && !bist_mode) begin
            window_request <= 1'b1;
            step           <= WINDOW;
          end else begin
            step <= SETTLE;
          end
        end
        SETTLE: begin
          step <= ANSWER;
        end
        ANSWER: begin
          acknowledge <= 1'b1;
          step        <= WAIT_LOW;
        end
        WINDOW: begin
          if (window_done) begin
            window_request <= 1'b0;
            acknowledge    <= 1'b1;
            step           <= WAIT_LOW;
          end
        end
        default: begin
          step <= WAIT_LOW;
        end
      endcase
    end
  end

  // log words are read only, so a log write goes out as a read
  assign window_write   = request_write & state_hit;
  assign window_address = request_address;
  assign window_wdata   = request_data;

  // answer, held while the acknowledge crosses

  assign answer_enable = (step == ANSWER) | ((step == WINDOW) & window_done);

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_enable),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (step == WINDOW) begin
      answer <= {1'b1, request_address, window_write ? {16'h0, request_data[15:0]} : window_rdata};
    end else if (window_hit) begin
      answer <= {1'b0, request_address, 32'h0};
    end else begin
      answer <= {1'b1, request_address, read_data};
    end
  end

  // register writes

  logic write_ctrl;
  logic write_timing;
  logic write_track;
  logic write_arrival;
  logic [3:0] write_seed;

  assign write_ctrl    = (step == APPLY) & request_write & (request_address == ADDR_CTRL);
  assign write_timing  = (step == APPLY) & request_write & (request_address == ADDR_TIMING);
  assign write_track   = (step == APPLY) & request_write & (request_address == ADDR_TRACK);
  assign write_arrival = (step == APPLY) & request_write & (request_address == ADDR_ARRIVAL);

  for (genvar g = 0; g < 4; g++) begin : g_seed
    logic        seed_clock;
    logic [30:0] value;

    assign write_seed[g] = (step == APPLY) & request_write & (request_address == ADDR_SEED0 + 15'(g));

    clock_gate u_seed_gate (
      .clk         (clk),
      .enable      (write_seed[g]),
      .test_enable (scan_en),
      .gated_clk   (seed_clock)
    );

    always_ff @(posedge seed_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= 31'd1;
      end else begin
        value <= request_data[30:0];
      end
    end

    assign seed[31*g+30:31*g] = value;
  end

  // control
  logic ctrl_clock;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_en <= 4'h0;
      train_en <= 1'b1;
      track_en <= 1'b1;
    end else begin
      group_en <= request_data[3:0];
      train_en <= request_data[4];
      track_en <= request_data[5];
    end
  end

  // timing, read latency clamped to 12..47
  logic       timing_clock;
  logic [5:0] latency_clamped;

  always_comb begin
    if (request_data[5:0] < 6'd12) begin
      latency_clamped = 6'd12;
    end else if (request_data[5:0] > 6'd47) begin
      latency_clamped = 6'd47;
    end else begin
      latency_clamped = request_data[5:0];
    end
  end

  clock_gate u_timing_gate (
    .clk         (clk),
    .enable      (write_timing),
    .test_enable (scan_en),
    .gated_clk   (timing_clock)
  );

  always_ff @(posedge timing_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_latency <= 6'd12;
      group_adjust <= 8'h0;
      hold_release <= 2'd0;
    end else begin
      read_latency <= latency_clamped;
      group_adjust <= request_data[15:8];
      hold_release <= request_data[17:16];
    end
  end

  // tracking, threshold 1..120 and window 1..127
  logic       track_clock;
  logic [6:0] threshold_clamped;
  logic [6:0] window_clamped;

  always_comb begin
    if (request_data[14:8] == 7'd0) begin
      threshold_clamped = 7'd1;
    end else if (request_data[14:8] > 7'd120) begin
      threshold_clamped = 7'd120;
    end else begin
      threshold_clamped = request_data[14:8];
    end
    if (request_data[22:16] == 7'd0) begin
      window_clamped = 7'd1;
    end else begin
      window_clamped = request_data[22:16];
    end
  end

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (write_track),
    .test_enable (scan_en),
    .gated_clk   (track_clock)
  );

  always_ff @(posedge track_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_offset     <= 4'd4;
      vote_threshold <= 7'd16;
      min_window     <= 7'd8;
    end else begin
      tap_offset     <= request_data[3:0];
      vote_threshold <= threshold_clamped;
      min_window     <= window_clamped;
    end
  end

  // write pulses, one cycle wide
  logic pulse_enable;
  logic pulse_clock;

  assign pulse_enable = (step == APPLY) | (step == SETTLE);

  clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (pulse_enable),
    .test_enable (scan_en),
    .gated_clk   (pulse_clock)
  );

  always_ff @(posedge pulse_clock or negedge rst_n) begin
    if (!rst_n) begin
      log_clear     <= 1'b0;
      alert_clear   <= 1'b0;
      force_hold    <= 4'h0;
      seed_write    <= 4'h0;
      arrival_write <= 1'b0;
    end else begin
      log_clear     <= write_ctrl & request_data[8];
      alert_clear   <= write_ctrl & request_data[9];
      force_hold    <= {4{write_ctrl}} & request_data[15:12];
      seed_write    <= write_seed;
      arrival_write <= write_arrival;
    end
  end

  assign arrival_wdata = request_data[15:0];

  // sticky alerts, an event wins over a clear in the same cycle
  logic [11:0] events;
  logic [11:0] sticky;
  logic        sticky_enable;
  logic        sticky_clock;

  assign events        = {event_framing, event_no_strobe, event_overflow, event_track_end, event_sweep, event_drop};
  assign sticky_enable = alert_clear | (|events);

  clock_gate u_sticky_gate (
    .clk         (clk),
    .enable      (sticky_enable),
    .test_enable (scan_en),
    .gated_clk   (sticky_clock)
  );

  always_ff @(posedge sticky_clock or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 12'h0;
    end else begin
      sticky <= (sticky & ~{12{alert_clear}}) | events;
    end
  end

  assign alert = |sticky[3:0];

  // read mux

  always_comb begin
    case (request_address)
      ADDR_ID:           read_data = CHIP_ID;
      ADDR_CTRL:         read_data = {26'h0, track_en, train_en, group_en};
      ADDR_TIMING:       read_data = {14'h0, hold_release, group_adjust, 2'b00, read_latency};
      ADDR_TRACK:        read_data = {9'h0, min_window, 1'b0, vote_threshold, 4'h0, tap_offset};
      ADDR_ARRIVAL:      read_data = {16'h0, arrival};
      ADDR_LAST_ARRIVAL: read_data = {16'h0, last_arrival};
      15'h0008:          read_data = {1'b0, seed[30:0]};
      15'h0009:          read_data = {1'b0, seed[61:31]};
      15'h000A:          read_data = {1'b0, seed[92:62]};
      15'h000B:          read_data = {1'b0, seed[123:93]};
      ADDR_STATUS:       read_data = {11'h0, alert, sticky, 4'h0, log_full, bist_fail, bist_done, core_ready};
      ADDR_LOG_COUNT:    read_data = 32'(log_count);
      ADDR_LOG_DROPPED:  read_data = {16'h0, log_dropped};
      ADDR_TAG_LOW:      read_data = tag_count[31:0];
      ADDR_TAG_HIGH:     read_data = {20'h0, tag_count[43:32]};
      ADDR_CMD_DROPPED:  read_data = {16'h0, cmd_dropped};
      ADDR_BIST_RESULT:  read_data = {15'h0, bist_done, 6'h0, bist_result};
      default:           read_data = 32'h0;
    endcase
  end

endmodule
