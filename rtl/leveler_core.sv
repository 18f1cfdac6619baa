module leveler_core #(
  parameter int TAPS = 77,
  parameter int STROBE_TAPS = 76,
  parameter int LOG_DEPTH = 1024
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cmd_valid,
  input  logic [5:0] cmd_pos,
  output logic sts_done,
  output logic sts_fail,
  output logic sts_alert,
  input  logic [7:0] dq0,
  input  logic [7:0] dq1,
  input  logic [7:0] dq2,
  input  logic [7:0] dq3,
  input  logic dqs0,
  input  logic dqs1,
  input  logic dqs2,
  input  logic dqs3,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_en,
  input  logic ring_in,
  output logic ring_out,
  input  logic test_mode,
  input  logic scan_en,
  input  logic bist_mode,
  // The chains are stitched in the layout, so the scan inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out
);

  localparam int LOG_INDEX_BITS = $clog2(LOG_DEPTH);
  localparam int LOG_WINDOW_BITS = LOG_INDEX_BITS + 2;

  logic core_rst_n;
  logic core_ready;
  logic ring_ready;
  logic [31:0] dq;
  logic [3:0] dqs;

  assign dq = {dq3, dq2, dq1, dq0};
  assign dqs = {dqs3, dqs2, dqs1, dqs0};
  assign scan_out = 2'b00;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  // configuration and status ring
  logic [3:0] group_en;
  logic train_en;
  logic track_en;
  logic [5:0] read_latency;
  logic [7:0] group_adjust;
  logic [1:0] hold_release;
  logic [3:0] tap_offset;
  logic [6:0] vote_threshold;
  logic [6:0] min_window;
  logic [123:0] seed;
  logic [3:0] seed_write;
  logic [15:0] arrival_wdata;
  logic arrival_write;
  logic log_clear;
  logic [3:0] force_hold;
  logic [15:0] arrival;
  logic [15:0] last_arrival;
  logic bist_done;
  logic bist_fail;
  logic [9:0] bist_result;
  logic log_full;
  logic [LOG_INDEX_BITS:0] log_count;
  logic [15:0] log_dropped;
  logic [43:0] tag_count;
  logic [15:0] cmd_dropped;
  logic event_drop;
  logic [3:0] event_sweep;
  logic [3:0] event_track_end;
  logic event_overflow;
  logic [3:0] event_no_strobe;
  logic [3:0] event_framing;
  logic alert;
  logic window_request;
  logic window_write;
  logic [14:0] window_address;
  // state words are 16 bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] window_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic window_done;
  logic [31:0] window_rdata;

  cfg_ring #(
    .LOG_DEPTH(LOG_DEPTH)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_en(ring_en),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(ring_ready),
    .bist_mode(bist_mode),
    .group_en(group_en),
    .train_en(train_en),
    .track_en(track_en),
    .read_latency(read_latency),
    .group_adjust(group_adjust),
    .hold_release(hold_release),
    .tap_offset(tap_offset),
    .vote_threshold(vote_threshold),
    .min_window(min_window),
    .seed(seed),
    .seed_write(seed_write),
    .arrival_wdata(arrival_wdata),
    .arrival_write(arrival_write),
    .log_clear(log_clear),
    // the sticky alerts are cleared inside the ring
    /* verilator lint_off PINCONNECTEMPTY */
    .alert_clear(),
    /* verilator lint_on PINCONNECTEMPTY */
    .force_hold(force_hold),
    .arrival(arrival),
    .last_arrival(last_arrival),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_result(bist_result),
    .log_full(log_full),
    .log_count(log_count),
    .log_dropped(log_dropped),
    .tag_count(tag_count),
    .cmd_dropped(cmd_dropped),
    .event_drop(event_drop),
    .event_sweep(|event_sweep),
    .event_track_end(|event_track_end),
    .event_overflow(event_overflow),
    .event_no_strobe(event_no_strobe),
    .event_framing(event_framing),
    .alert(alert),
    .window_request(window_request),
    .window_write(window_write),
    .window_address(window_address),
    .window_wdata(window_wdata),
    .window_done(window_done),
    .window_rdata(window_rdata)
  );

  // window decode, state words per group and log words
  logic state_window;
  logic log_window;
  logic [3:0] state_request;
  logic [3:0] state_done;
  logic [63:0] state_rdata;
  logic log_done;
  logic [31:0] log_rdata;
  logic [LOG_WINDOW_BITS-1:0] log_offset;

  assign state_window = window_address[14:11] == 4'b1000;
  assign log_window = (window_address[14:12] == 3'b001) | ((LOG_DEPTH > 1024) & (window_address[14:12] == 3'b010));

  // the window starts at 0x1000, so this subtracts its start
  assign log_offset = window_address[LOG_WINDOW_BITS-1:0] ^ LOG_WINDOW_BITS'(15'h1000);

  always_comb begin
    window_rdata = log_done ? log_rdata : 32'd0;
    for (int g = 0; g < 4; g++) begin
      state_request[g] = window_request & state_window & (window_address[10:9] == 2'(g));
      if (state_done[g]) begin
        window_rdata = {16'd0, state_rdata[16*g+:16]};
      end
    end
  end

  assign window_done = log_done | (|state_done);

  // sequencer
  logic [3:0] opened;
  logic [11:0] written;
  logic [3:0] arm;
  logic [3:0] hold;
  logic [3:0] tap_read;
  logic [23:0] tap_position;
  logic [3:0] frame_open;
  logic [11:0] first_entry;
  logic [3:0] skip;
  logic [7:0] drops;
  logic [3:0] seeded;
  logic [123:0] start_seed;
  logic [3:0] decision;
  logic [3:0] framed;
  logic retire;
  logic [43:0] retire_tag;
  logic [5:0] retire_position;
  logic [3:0] retire_enable;
  logic [3:0] retire_no_strobe;
  logic [3:0] retire_framing;
  logic retire_ready;

  burst_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .core_ready(core_ready),
    .cmd_valid(cmd_valid),
    .cmd_pos(cmd_pos),
    .group_en(group_en),
    .read_latency(read_latency),
    .group_adjust(group_adjust),
    .hold_release(hold_release),
    .seed_write(seed_write),
    .seed(seed),
    .arrival_wdata(arrival_wdata),
    .arrival_write(arrival_write),
    .force_hold(force_hold),
    .arrival(arrival),
    .last_arrival(last_arrival),
    .tag_count(tag_count),
    .cmd_dropped(cmd_dropped),
    .event_drop(event_drop),
    .event_no_strobe(event_no_strobe),
    .event_framing(event_framing),
    .opened(opened),
    .written(written),
    .arm(arm),
    .hold(hold),
    .tap_read(tap_read),
    .tap_position(tap_position),
    .frame_open(frame_open),
    .first_entry(first_entry),
    .skip(skip),
    .drops(drops),
    .seeded(seeded),
    .start_seed(start_seed),
    .decision(decision),
    .framed(framed),
    .retire(retire),
    .retire_tag(retire_tag),
    .retire_position(retire_position),
    .retire_enable(retire_enable),
    .retire_no_strobe(retire_no_strobe),
    .retire_framing(retire_framing),
    .retire_ready(retire_ready)
  );

  // byte groups
  logic [3:0] clearing;
  logic [3:0] result_valid;
  logic [31:0] result_fail;
  logic [11:0] result_first;
  logic [255:0] result_centers;
  logic [9:0] bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [LOG_INDEX_BITS-1:0] bist_addr;
  logic [63:0] bist_din;
  logic [639:0] sram_dout;

  for (genvar g = 0; g < 4; g++) begin : group
    logic group_enable;
    logic group_clock;
    logic capture_clock;
    logic select_clock;
    logic [23:0] rise;
    logic [23:0] fall;
    logic [1:0] read_entry;
    logic read_half;
    logic [23:0] read_data;
    logic [55:0] stage_early;
    logic [55:0] stage_center;
    logic [55:0] stage_late;
    logic state_read;
    logic [39:0] result_vote;
    logic checker_busy;
    logic tracker_busy;

    // group clock, open only for a burst, a generator step or a window access
    assign group_enable = bist_mode | checker_busy | tracker_busy | tap_read[g] | frame_open[g] | skip[g] |
                          decision[g] | state_request[g];

    clock_gate u_group_gate (
      .clk(clk),
      .enable(group_enable),
      .test_enable(scan_en),
      .gated_clk(group_clock)
    );

    strobe_path #(
      .STROBE_TAPS(STROBE_TAPS)
    ) u_strobe (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .dqs(dqs[g]),
      .arm(arm[g]),
      .hold(hold[g]),
      .capture_clock(capture_clock),
      .select_clock(select_clock),
      .opened(opened[g])
    );

    for (genvar i = 0; i < 8; i++) begin : lane
      dq_lane #(
        .TAPS(TAPS)
      ) u_lane (
        .dq(dq[8*g+i]),
        .capture_clock(capture_clock),
        .select_clock(select_clock),
        .stage_early(stage_early[7*i+6:7*i]),
        .stage_center(stage_center[7*i+6:7*i]),
        .stage_late(stage_late[7*i+6:7*i]),
        .rise(rise[3*i+2:3*i]),
        .fall(fall[3*i+2:3*i])
      );
    end

    group_fifo u_fifo (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .capture_clock(capture_clock),
      .rise(rise),
      .fall(fall),
      .read_entry(read_entry),
      .read_half(read_half),
      .read_data(read_data),
      .written(written[3*g+2:3*g])
    );

    group_checker u_checker (
      .clk(group_clock),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .written(written[3*g+2:3*g]),
      .read_entry(read_entry),
      .read_half(read_half),
      .read_data(read_data),
      .frame_open(frame_open[g]),
      .first_entry(first_entry[3*g+2:3*g]),
      .skip(skip[g]),
      .drops(drops[2*g+1:2*g]),
      .seeded(seeded[g]),
      .start_seed(start_seed[31*g+30:31*g]),
      .decision(decision[g]),
      .framed(framed[g]),
      .state_read(state_read),
      .result_valid(result_valid[g]),
      .result_fail(result_fail[8*g+7:8*g]),
      .result_first(result_first[3*g+2:3*g]),
      .result_centers(result_centers[64*g+63:64*g]),
      .result_vote(result_vote),
      .busy(checker_busy)
    );

    lane_tracker #(
      .TAPS(TAPS)
    ) u_tracker (
      .clk(group_clock),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .bist_mode(bist_mode),
      .train_en(train_en),
      .track_en(track_en),
      .tap_offset(tap_offset),
      .vote_threshold(vote_threshold),
      .min_window(min_window),
      .tap_read(tap_read[g]),
      .tap_position(tap_position[6*g+5:6*g]),
      .stage_early(stage_early),
      .stage_center(stage_center),
      .stage_late(stage_late),
      .decision(decision[g]),
      .framed(framed[g]),
      .state_read(state_read),
      .result_valid(result_valid[g]),
      .result_fail(result_fail[8*g+7:8*g]),
      .result_vote(result_vote),
      .event_sweep(event_sweep[g]),
      .event_track_end(event_track_end[g]),
      .window_request(state_request[g]),
      .window_write(window_write),
      .window_address(window_address[8:0]),
      .window_wdata(window_wdata[15:0]),
      .window_done(state_done[g]),
      .window_rdata(state_rdata[16*g+15:16*g]),
      .clearing(clearing[g]),
      .busy(tracker_busy),
      .bist_en(bist_en[2*g+1:2*g]),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr[5:0]),
      .bist_din(bist_din),
      .sram_dout(sram_dout[128*g+127:128*g])
    );
  end

  assign core_ready = ~(|clearing);

  // The ring synchronizes ready into ring_clk, so it gets a registered copy:
  // the gate that joins the four clear flags could glitch into its first stage.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_ready <= 1'b0;
    end else begin
      ring_ready <= core_ready;
    end
  end

  // log
  fail_log #(
    .LOG_DEPTH(LOG_DEPTH)
  ) u_fail_log (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .retire(retire),
    .retire_tag(retire_tag),
    .retire_position(retire_position),
    .retire_enable(retire_enable),
    .retire_no_strobe(retire_no_strobe),
    .retire_framing(retire_framing),
    .retire_ready(retire_ready),
    .result_valid(result_valid),
    .result_fail(result_fail),
    .result_first(result_first),
    .result_centers(result_centers),
    .log_clear(log_clear),
    .window_request(window_request & log_window),
    .window_address(log_offset),
    .window_done(log_done),
    .window_rdata(log_rdata),
    .log_count(log_count),
    .log_full(log_full),
    .log_dropped(log_dropped),
    .event_overflow(event_overflow),
    .bist_en(bist_en[9:8]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(sram_dout[639:512])
  );

  // sram test and status pins
  sram_bist #(
    .LOG_DEPTH(LOG_DEPTH)
  ) u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .done(bist_done),
    .fail(bist_fail),
    .result(bist_result),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .sram_dout(sram_dout)
  );

  status_port u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .ready(core_ready),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .log_nonempty((log_count != '0) | (log_dropped != 16'd0)),
    .alert(alert),
    .sts_done(sts_done),
    .sts_fail(sts_fail),
    .sts_alert(sts_alert)
  );

endmodule
