`timescale 1ns/1ps

module leveler_tb;

  // the RTL's TAPS and STROBE_TAPS defaults, which every expected tap of a
  // case depends on, as it does on the delay cell model's delays
  localparam int TAPS = 77;
  localparam int STROBE_TAPS = 76;

  localparam int CMD_MAX = 4096;
  localparam int BURST_MAX = 4096;
  localparam int RING_MAX = 1024;
  localparam int RESET_MAX = 256;
  // the log's depth, as the design file defines it for both the design and the bench
`ifdef LEVELER_LOG_DEPTH
  localparam int LOG_DEPTH = `LEVELER_LOG_DEPTH;
`else
  localparam int LOG_DEPTH = 1024;
`endif
  localparam int LOG_COUNT_BITS = $clog2(LOG_DEPTH) + 1;
  localparam int LOG_MAX = LOG_DEPTH + 16;
  localparam int STATE_MAX = 2048;

  localparam real COMMAND_DELAY_NS = 2.5;

  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CTRL = 15'h0001;
  localparam logic [14:0] ADDR_TIMING = 15'h0002;
  localparam logic [14:0] ADDR_STATUS = 15'h0010;
  localparam logic [14:0] ADDR_LOG_COUNT = 15'h0011;
  localparam logic [14:0] ADDR_LOG_DROPPED = 15'h0012;
  localparam logic [14:0] ADDR_LOG = 15'h1000;
  localparam logic [14:0] ADDR_STATE = 15'h4000;

  // run selection
  string test_name;
  string case_dir;
  string corner;
  real   period_ns;

  // pins
  logic       clk = 1'b0;
  // Both resets start high, fall at 1 ns, rise for a few clk cycles and fall
  // again. A two-state simulator starts the reset synchronizer at 0, so the
  // first fall leaves the synchronized reset low with no edge, and only the
  // second fall resets the flops behind it, as on power-up hardware.
  logic       rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;

  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait (loaded);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end
  logic       cmd_valid = 1'b0;
  logic [5:0] cmd_pos = '0;
  logic [7:0] dq [4];
  logic [3:0] dqs;
  logic       ring_clk;
  logic       ring_en;
  logic       ring_in;
  logic       ring_out;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       bist_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic       sts_done;
  logic       sts_fail;
  logic       sts_alert;
  logic [1:0] scan_out;

  // case files
  logic [31:0]  header [32];
  logic [39:0]  cmd_line [CMD_MAX];
  logic [151:0] burst_line [4][BURST_MAX];
  logic [15:0]  skew_line [2048];
  logic [175:0] ring_line [RING_MAX];
  logic [55:0]  reset_line [RESET_MAX];
  logic [263:0] log_line [LOG_MAX];
  logic [55:0]  state_line [STATE_MAX];

  int command_count;
  int burst_count [4];
  int frame_count;
  int reset_count;
  int log_count;
  int state_count;
  int end_cycle;
  real jitter_ns;
  real ring_period_ns;
  logic [3:0] entry_words;

  // initial reset, long enough for the first frame window to fit before cycle 100
  int reset_cycles;

  int burst_pos [4][BURST_MAX];

  // per command: Tpre of each group and the groups enabled at its acceptance
  int         command_tpre [CMD_MAX][4];
  logic [3:0] command_enable [CMD_MAX];

  int unsigned errors = 0;
  bit  loaded = 1'b0;
  bit  ring_done = 1'b0;

  // idle and traffic windows for the SRAM properties, where they are bound
  logic bench_quiet = 1'b0;
  logic bench_traffic = 1'b0;
  int   cycle;
  int   last_command_cycle = -1000;
  int   last_reset_cycle = -1000;
  int   ring_busy_until = 0;
  bit   ring_active = 1'b0;
  bit   ready_seen = 1'b0;

  // last cycle of the latest ring access to each group's state words
  int   state_access_until [4] = '{-1000, -1000, -1000, -1000};

  // vote to tap, where the checks inside the design are bound
  int   vote_to_tap_steps = 0;
  int   vote_to_tap_worst = -1;

  // end-of-run values
  logic [31:0] final_status;
  logic [31:0] final_log_count;
  logic [31:0] final_log_dropped;
  logic [127:0] got_entry [LOG_MAX];
  logic [15:0]  got_state [STATE_MAX];

  function automatic int count_field(input logic [31:0] value);
    return int'(value & ((32'd1 << LOG_COUNT_BITS) - 1));
  endfunction

  function automatic real cycle_time(input longint n);
    return (reset_cycles + n) * period_ns;
  endfunction

  task automatic wait_until(input real time_ns);
    real now_ns;
    now_ns = $realtime;
    if (time_ns > now_ns)
      #(time_ns - now_ns);
  endtask

  // Mismatches are printed and counted, and the run ends with one $error
  // after BENCH FAIL, because Verilator stops at its first $error.
  task automatic fail(input string message);
    real now_ns;
    now_ns = $realtime;
    $display("%0.1f ns mismatch: %s", now_ns, message);
    errors++;
  endtask

  // ------------------------------------------------------------------
  // design

  leveler dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_pos    (cmd_pos),
    .dq0        (dq[0]),
    .dq1        (dq[1]),
    .dq2        (dq[2]),
    .dq3        (dq[3]),
    .dqs0       (dqs[0]),
    .dqs1       (dqs[1]),
    .dqs2       (dqs[2]),
    .dqs3       (dqs[3]),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_en    (ring_en),
    .ring_in    (ring_in),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_mode  (bist_mode),
    .scan_in    (scan_in),
    .sts_done   (sts_done),
    .sts_fail   (sts_fail),
    .sts_alert  (sts_alert),
    .ring_out   (ring_out),
    .scan_out   (scan_out)
  );

  // board
  for (genvar g = 0; g < 4; g++) begin : group
    board_group u_board (
      .dqs (dqs[g]),
      .dq  (dq[g])
    );

    initial begin
      wait (loaded);
      u_board.jitter_ns = jitter_ns;
      for (int n = 0; n < burst_count[g]; n++) begin
        logic [151:0] line;
        real start_ns;
        real skew_ns [8];
        int  kind;

        int  preamble_cycle;
        int  offset_ps;
        int  drift_ps;
        int  skew_ps;

        line = burst_line[g][n];
        kind = line[151:144];
        preamble_cycle = line[143:112];
        offset_ps = $signed(line[111:80]);
        drift_ps = $signed(line[79:64]);
        start_ns = (reset_cycles + preamble_cycle) * period_ns + offset_ps / 1000.0;
        for (int lane = 0; lane < 8; lane++) begin
          skew_ps = $signed(skew_line[512 * g + 64 * lane + burst_pos[g][n]]);
          skew_ns[lane] = (skew_ps + drift_ps) / 1000.0;
        end
        wait_until(start_ns - 5.0);
        u_board.burst(kind, start_ns, skew_ns, line[63:0]);
      end
    end
  end

  ring_host u_ring (
    .ring_clk (ring_clk),
    .ring_en  (ring_en),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  status_hold_check u_status_hold (
    .clk   (clk),
    .rst_n (rst_n),
    .sts   ({sts_alert, sts_fail, sts_done})
  );

  // ------------------------------------------------------------------
  // case files

  task automatic load_case();
    logic [151:0] lines [BURST_MAX];

    $readmemh({case_dir, "/header.hex"}, header);
    if (header[0] !== 32'd3)
      $fatal(1, "%s: header format %0d, expected 3", case_dir, header[0]);

    command_count = header[7];
    for (int g = 0; g < 4; g++)
      burst_count[g] = header[8 + g];
    frame_count = header[12];
    reset_count = header[13];
    log_count = header[14];
    state_count = header[15];
    end_cycle = header[16];
    jitter_ns = header[17] / 1000.0;
    ring_period_ns = header[20];
    entry_words = header[21][3:0];
    reset_cycles = 40 + $rtoi($ceil(5.0 * ring_period_ns));

    $readmemh({case_dir, "/cmd.hex"}, cmd_line);
    for (int g = 0; g < 4; g++) begin
      $readmemh($sformatf("%s/burst%0d.hex", case_dir, g), lines);
      for (int n = 0; n < burst_count[g]; n++)
        burst_line[g][n] = lines[n];
    end
    $readmemh({case_dir, "/skew.hex"}, skew_line);
    $readmemh({case_dir, "/ring.hex"}, ring_line);
    $readmemh({case_dir, "/reset.hex"}, reset_line);
    $readmemh({case_dir, "/log.hex"}, log_line);
    $readmemh({case_dir, "/state.hex"}, state_line);

    // every expected tap rests on the delay cell and the line length
    if (header[1] != ((corner == "slow") ? 1 : 0))
      $fatal(1, "%s is for the %s corner, the delay cells run at %s", case_dir,
             header[1] ? "slow" : "fast", corner);
    if (header[2] != ((corner == "slow") ? delay_cell_pkg::SLOW_RISE_PS : delay_cell_pkg::FAST_RISE_PS) ||
        header[3] != ((corner == "slow") ? delay_cell_pkg::SLOW_FALL_PS : delay_cell_pkg::FAST_FALL_PS))
      $fatal(1, "%s assumes cell delays %0d/%0d ps", case_dir, header[2], header[3]);
    if (header[18] != ((corner == "slow") ? delay_cell_pkg::STROBE_SLOW_RISE_PS : delay_cell_pkg::STROBE_FAST_RISE_PS) ||
        header[19] != ((corner == "slow") ? delay_cell_pkg::STROBE_SLOW_FALL_PS : delay_cell_pkg::STROBE_FAST_FALL_PS))
      $fatal(1, "%s assumes strobe cell delays %0d/%0d ps", case_dir, header[18], header[19]);
    if (ring_period_ns < 10.0 || !entry_words[0])
      $fatal(1, "%s gives ring period %0d ns and entry words %b", case_dir, header[20], entry_words);
    if (header[4] != STROBE_TAPS || header[5] != TAPS)
      $fatal(1, "%s assumes STROBE_TAPS %0d and TAPS %0d", case_dir, header[4], header[5]);
    if (command_count > CMD_MAX || frame_count > RING_MAX || reset_count > RESET_MAX ||
        log_count > LOG_DEPTH || state_count > STATE_MAX)
      $fatal(1, "%s is larger than the bench's tables", case_dir);
    for (int g = 0; g < 4; g++)
      if (burst_count[g] > BURST_MAX)
        $fatal(1, "%s is larger than the bench's tables", case_dir);
  endtask

  // A burst line carries no position, so it is matched to its command by
  // its expected preamble cycle, with RL and ADJ followed through the ring's
  // TIMING writes and the core resets.
  task automatic match_bursts();
    bit used [4][BURST_MAX];

    for (int g = 0; g < 4; g++)
      for (int n = 0; n < burst_count[g]; n++)
        used[g][n] = 1'b0;

    for (int c = 0; c < command_count; c++) begin
      int command_cycle;
      int rl;
      int adj [4];
      logic [3:0] enable;

      int latest;
      int enable_latest;

      command_cycle = cmd_line[c][39:8];
      rl = 12;
      adj = '{0, 0, 0, 0};
      enable = 4'd0;
      latest = -1;
      enable_latest = -1;

      // the latest core reset or TIMING write before the command sets RL and
      // ADJ, and the latest reset or CTRL write the enables
      for (int r = 0; r < reset_count; r++)
        if (reset_line[r][0] && int'(reset_line[r][55:24]) < command_cycle && int'(reset_line[r][55:24]) > latest) begin
          latest = reset_line[r][55:24];
          enable_latest = latest;
          rl = 12;
          adj = '{0, 0, 0, 0};
          enable = 4'd0;
        end
      for (int f = 0; f < frame_count; f++) begin
        logic [47:0] request;
        int applied;
        request = ring_line[f][143:96];
        applied = ring_line[f][175:144] + 4;
        if (request[47] && request[46:32] == ADDR_TIMING && applied < command_cycle && applied > latest) begin
          latest = applied;
          rl = request[5:0] < 12 ? 12 : request[5:0] > 47 ? 47 : request[5:0];
          for (int g = 0; g < 4; g++)
            adj[g] = request[8 + 2 * g +: 2];
        end
        if (request[47] && request[46:32] == ADDR_CTRL && applied < command_cycle && applied > enable_latest) begin
          enable_latest = applied;
          enable = request[3:0];
        end
      end

      command_enable[c] = enable;
      for (int g = 0; g < 4; g++)
        command_tpre[c][g] = command_cycle + rl + adj[g];

      for (int g = 0; g < 4; g++)
        for (int n = 0; n < burst_count[g]; n++)
          if (!used[g][n] && burst_line[g][n][143:112] == command_tpre[c][g]) begin
            used[g][n] = 1'b1;
            burst_pos[g][n] = cmd_line[c][5:0];
            break;
          end
    end

    for (int g = 0; g < 4; g++)
      for (int n = 0; n < burst_count[g]; n++)
        if (!used[g][n])
          $fatal(1, "burst %0d of group %0d (preamble cycle %0d) matches no command", n, g,
                 burst_line[g][n][143:112]);
  endtask

  // ------------------------------------------------------------------
  // clocks and resets

  initial begin
    wait (loaded);
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // cycle n is the edge at (reset_cycles + n) * period, so the first clk
  // rising edge (at one period) is cycle 1 - reset_cycles

  initial begin
    wait (loaded);
    wait_until(cycle_time(0) - 5.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int r = 0; r < reset_count; r++) begin
      int first;
      int length;
      logic [7:0] which;
      first = reset_line[r][55:24];
      length = reset_line[r][23:8];
      which = reset_line[r][7:0];
      wait_until(cycle_time(first) + 5.0);
      if (which[0])
        rst_n = 1'b0;
      if (which[1])
        ring_rst_n = 1'b0;
      last_reset_cycle = first + length;
      wait_until(cycle_time(first + length) - 5.0);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // commands, 2.5 ns after the edge before the one that samples them

  initial begin
    wait (loaded);
    for (int c = 0; c < command_count; c++) begin
      int command_cycle;
      command_cycle = cmd_line[c][39:8];
      wait_until(cycle_time(command_cycle - 1) + COMMAND_DELAY_NS);
      cmd_valid = 1'b1;
      cmd_pos = cmd_line[c][5:0];
      last_command_cycle = command_cycle;
      if (c + 1 < command_count && cmd_line[c + 1][39:8] == command_cycle + 1)
        continue;
      wait_until(cycle_time(command_cycle) + COMMAND_DELAY_NS);
      cmd_valid = 1'b0;
      cmd_pos = $urandom;
    end
  end

  // ------------------------------------------------------------------
  // ring: frames and the ring_clk windows around them and around resets

  function automatic real frame_low_edge(input int f);
    // the edge that first sees ring_en low lies inside cycle `cycle`, at a
    // phase that walks through the cycle from frame to frame
    return cycle_time(ring_line[f][175:144]) + 1.0 + ((f * 3.7) - $floor(f * 3.7 / 8.0) * 8.0);
  endfunction

  // A frame onto a group's state words counts as that group's ring access
  // from its first ring_clk edge to 60 cycles after its last.
  task automatic state_access(input logic [47:0] request, input int last_cycle);
    if (request[46:32] >= ADDR_STATE && request[46:32] < ADDR_STATE + 4 * 512)
      state_access_until[(request[46:32] - ADDR_STATE) / 512] = last_cycle;
  endtask

  task automatic check_answer(input int f, input logic [47:0] got);
    logic [47:0] expected;
    logic [47:0] care;
    expected = ring_line[f][95:48];
    care = ring_line[f][47:0];
    if ((((expected ^ got) & care) !== 48'd0))
      fail($sformatf("ring frame %0d (cycle %0d, request %012h): answer %012h, expected %012h care %012h", f,
                     ring_line[f][175:144], ring_line[f][143:96], got, expected, care));
  endtask

  initial begin
    real reset_start [RESET_MAX + 1];
    real reset_end [RESET_MAX + 1];
    int  resets_left;
    int  next_reset;
    real clock_end;
    logic [47:0] answer;

    wait (loaded);

    // the initial reset counts as the first reset window
    reset_start[0] = 0.0;
    reset_end[0] = cycle_time(0) + 2 * ring_period_ns;
    for (int r = 0; r < reset_count; r++) begin
      reset_start[r + 1] = cycle_time(reset_line[r][55:24]) - 2 * ring_period_ns;
      reset_end[r + 1] = cycle_time(reset_line[r][55:24] + reset_line[r][23:8]) + 2 * ring_period_ns;
    end
    resets_left = reset_count + 1;
    next_reset = 0;
    clock_end = -1.0e9;

    for (int f = 0; f <= frame_count; f++) begin
      real low_edge;
      real start;
      real stop;

      low_edge = (f < frame_count) ? frame_low_edge(f) : 1.0e30;
      start = u_ring.frame_start(low_edge);
      stop = u_ring.frame_end(low_edge);

      // resets wholly before this frame's window get a free-running clock
      while (next_reset < resets_left && reset_end[next_reset] < start) begin
        u_ring.run(reset_start[next_reset] > clock_end ? reset_start[next_reset] : clock_end + ring_period_ns,
                   reset_start[next_reset] > clock_end ? reset_start[next_reset] : clock_end + ring_period_ns,
                   reset_end[next_reset], 1'b0, '0, answer);
        clock_end = reset_end[next_reset];
        next_reset++;
      end
      if (f == frame_count)
        break;

      // resets that meet this window stretch it on its own grid
      while (next_reset < resets_left && reset_start[next_reset] <= stop) begin
        if (reset_start[next_reset] < start)
          start = reset_start[next_reset];
        if (reset_end[next_reset] > stop)
          stop = reset_end[next_reset];
        next_reset++;
      end
      if (start <= clock_end)
        fail($sformatf("ring frame %0d at cycle %0d leaves no room for its clock window", f,
                       ring_line[f][175:144]));

      ring_active = 1'b1;
      state_access(ring_line[f][143:96], 1 << 30);
      u_ring.run(low_edge, start, stop, 1'b1, ring_line[f][143:96], answer);
      ring_active = 1'b0;
      ring_busy_until = ring_line[f][175:144] + 60;
      state_access(ring_line[f][143:96], cycle + 60);
      clock_end = stop;
      if (f > 0)
        check_answer(f - 1, answer);
    end
    ring_done = 1'b1;
  end

  // ------------------------------------------------------------------
  // idle and traffic flags for the SRAM properties

  always @(posedge clk) begin
    if (sts_done && rst_n && !bist_mode && cycle > last_reset_cycle + 100)
      ready_seen <= 1'b1;
    else if (!rst_n)
      ready_seen <= 1'b0;
    bench_traffic <= ready_seen && !ring_active && cycle > ring_busy_until && rst_n;
    bench_quiet <= ready_seen && !ring_active && cycle > ring_busy_until && rst_n &&
                   cycle > last_command_cycle + 47 + 3 + 60;
  end

  // scan outputs known outside scan shift
  // The RTL ties them low and the layout stitches each chain's last flop to
  // them, so only a known level is required of both.
  always @(posedge clk) begin
    if (cycle > 0 && rst_n && $isunknown(scan_out))
      fail($sformatf("scan_out %b outside scan shift", scan_out));
  end

  // ------------------------------------------------------------------
  // readback after the end cycle

  task automatic readback();
    logic [47:0] requests [$];
    logic [47:0] answer;
    logic [47:0] last_request;
    real low_edge;
    int  entries;
    int  next_frame;

    low_edge = $realtime;
    if (low_edge < cycle_time(end_cycle))
      low_edge = cycle_time(end_cycle);
    low_edge = low_edge + 50 * ring_period_ns + 3.3;
    next_frame = 0;

    // registers first: the log count decides how many entries to read
    requests.push_back({1'b0, ADDR_LOG_COUNT, 32'd0});
    requests.push_back({1'b0, ADDR_LOG_DROPPED, 32'd0});
    requests.push_back({1'b0, ADDR_STATUS, 32'd0});
    entries = -1;
    last_request = 'x;

    while (requests.size() > 0) begin
      logic [47:0] request;
      request = requests.pop_front();
      ring_active = 1'b1;
      state_access(request, 1 << 30);
      u_ring.run(low_edge, u_ring.frame_start(low_edge), u_ring.frame_end(low_edge), 1'b1, request, answer);
      ring_active = 1'b0;
      ring_busy_until = cycle + 60;
      state_access(request, cycle + 60);
      low_edge = u_ring.frame_end(low_edge) + (49 + 1) * ring_period_ns + 0.7;

      if (next_frame == 0 && frame_count > 0) begin
        // the last case frame's answer
        check_answer(frame_count - 1, answer);
      end else if (next_frame > 0) begin
        if (answer[47] !== 1'b1 || answer[46:32] !== last_request[46:32])
          fail($sformatf("readback of %04h answered %012h", last_request[46:32], answer));
        case (last_request[46:32])
          ADDR_LOG_COUNT: final_log_count = answer[31:0];
          ADDR_LOG_DROPPED: final_log_dropped = answer[31:0];
          ADDR_STATUS: final_status = answer[31:0];
          default: begin
            if (last_request[46:32] >= ADDR_LOG && last_request[46:32] < ADDR_LOG + 4 * LOG_DEPTH) begin
              int index;
              int word;
              index = (last_request[46:32] - ADDR_LOG) / 4;
              word = (last_request[46:32] - ADDR_LOG) % 4;
              got_entry[index][32 * word +: 32] = answer[31:0];
            end else begin
              for (int s = 0; s < state_count; s++)
                if (state_line[s][55:40] == {1'b0, last_request[46:32]})
                  got_state[s] = answer[15:0];
            end
          end
        endcase
      end
      last_request = request;
      next_frame++;

      // once the count is in, queue the entries and the state words
      if (entries < 0 && next_frame == 2) begin
        entries = count_field(final_log_count);
        if (entries > log_count + 16) begin
          fail($sformatf("LOG_COUNT %0d against %0d expected entries, reading %0d", entries, log_count,
                         log_count + 16));
          entries = log_count + 16;
        end
        for (int index = 0; index < entries; index++)
          for (int word = 0; word < 4; word++)
            if (entry_words[word])
              requests.push_back({1'b0, ADDR_LOG + 15'(4 * index + word), 32'd0});
        for (int s = 0; s < state_count; s++)
          requests.push_back({1'b0, state_line[s][54:40], 32'd0});
        requests.push_back({1'b0, ADDR_ID, 32'd0});
      end
    end
  endtask

  // ------------------------------------------------------------------
  // checks against the expected files

  // every entry's 44-bit tag is compared, so a narrower tag shows
  task automatic check_log();
    int expected_index;
    int entries;
    logic [127:0] read_care;

    entries = count_field(final_log_count);
    if (entries > log_count + 16)
      entries = log_count + 16;
    for (int word = 0; word < 4; word++)
      read_care[32 * word +: 32] = {32{entry_words[word]}};
    expected_index = 0;
    for (int index = 0; index < entries; index++) begin
      logic [127:0] got;
      got = got_entry[index];

      // an optional expected entry whose tag differs was not written
      while (expected_index < log_count && log_line[expected_index][256] &&
             ((log_line[expected_index][171:128] ^ got[43:0]) & read_care[43:0]) !== 44'd0)
        expected_index++;
      if (expected_index >= log_count) begin
        fail($sformatf("log entry %0d (tag %0d) was not expected: %032h", index, got[43:0], got));
        continue;
      end
      if (((log_line[expected_index][255:128] ^ got) & log_line[expected_index][127:0] & read_care) !== 128'd0)
        fail($sformatf("log entry %0d: %032h, expected %032h care %032h", index, got,
                       log_line[expected_index][255:128], log_line[expected_index][127:0]));
      expected_index++;
    end
    for (; expected_index < log_count; expected_index++)
      if (!log_line[expected_index][256])
        fail($sformatf("expected log entry (tag %0d) is missing", log_line[expected_index][171:128]));
  endtask

  task automatic check_state();
    for (int s = 0; s < state_count; s++) begin
      logic [55:0] line;
      logic [15:0] word;
      line = state_line[s];
      word = got_state[s];
      if (word[6:0] < line[31:24] || word[6:0] > line[23:16] || word[7] !== line[32])
        fail($sformatf("state %04h: tap %0d lock %b, expected tap %0d to %0d lock %b", line[55:40], word[6:0],
                       word[7], line[31:24], line[23:16], line[32]));
      if (line[33] && ($signed(word[15:8]) < $signed(line[15:8]) || $signed(word[15:8]) > $signed(line[7:0])))
        fail($sformatf("state %04h: field %0d, expected %0d to %0d", line[55:40], $signed(word[15:8]),
                       $signed(line[15:8]), $signed(line[7:0])));
    end
  endtask

  task automatic check_status_outputs();
    logic done;
    logic failed;
    logic alert;
    if (bist_mode) begin
      done = final_status[1];
      failed = final_status[2];
      alert = 1'b0;
    end else begin
      done = final_status[0];
      failed = count_field(final_log_count) != 0 || final_log_dropped[15:0] != 0;
      alert = final_status[20];
    end
    if (sts_done !== done || sts_fail !== failed || sts_alert !== alert)
      fail($sformatf("status outputs done %b fail %b alert %b, registers give %b %b %b", sts_done, sts_fail,
                     sts_alert, done, failed, alert));
  endtask

  // sustained throughput at the pins: the span of the command stream over
  // the bursts that the chip accepted and logged
  task automatic throughput();
    real span;
    real bursts;
    span = cmd_line[command_count - 1][39:8] - cmd_line[0][39:8] + 12;
    bursts = count_field(final_log_count);
    if (bursts > command_count)
      bursts = command_count;
    if (bursts == 0)
      fail("no burst was logged, so no throughput figure");
    else
      $display("FIGURE burst_cycles %0.2f", span / bursts);
    // the command stream's span in time, the window of full-load power
    $display("FIGURE traffic_from_ns %0.1f", cycle_time(cmd_line[0][39:8]));
    $display("FIGURE traffic_to_ns %0.1f", cycle_time(cmd_line[command_count - 1][39:8] + 12));
  endtask

  // ------------------------------------------------------------------
  // run

  task automatic finish_run();
    if (vote_to_tap_steps > 0) begin
      $display("FIGURE vote_to_tap_cycles %0d", vote_to_tap_worst);
      $display("vote to tap: %0d tap steps", vote_to_tap_steps);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    real watchdog_ns;
    real frame_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "full_load";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("corner=%s", corner))
      corner = "fast";
    case_dir = {"tests/cases/", test_name};

    load_case();
    bist_mode = header[6][0];
    u_ring.period_ns = ring_period_ns;
    cycle = -reset_cycles;
    match_bursts();
    loaded = 1'b1;

    // watchdog: the stimulus, the readback at one frame per window, and margin
    frame_ns = u_ring.frame_end(0.0) - u_ring.frame_start(0.0) + 2 * ring_period_ns;
    watchdog_ns = cycle_time(end_cycle) + 1.1 * (4 + 4 * (log_count + 16) + state_count) * frame_ns + 10_000.0;
    fork
      begin
        wait_until(watchdog_ns);
        fail($sformatf("watchdog: run %s hung at cycle %0d", test_name, cycle));
        finish_run();
      end
    join_none

    wait_until(cycle_time(end_cycle));
    wait (ring_done);
    readback();
    check_log();
    check_state();
    check_status_outputs();

    // what each run adds to the common checks
    case (test_name)
      // sustained bursts over alternating positions, a log write each:
      // throughput and the activity for power
      "full_load": throughput();

      // each edge captures the beat it starts, at both corners
      // last falling sample reaches the FIFO
      // tap selects change between bursts of different positions
      "train_fast", "train_slow": ;

      // bursts early, on time and late within the skew
      // dead device flagged as no strobe
      // short burst and spurious edge, then framing again
      // burst beyond the skew limit flagged
      // a framing error and a missing strobe in every queue entry of every group
      // a toggle in the cycle of the fourth entry, and one that supersedes a count of three
      // a framed capture shifted by a spurious edge, two entries in one cycle
      // an early toggle's decision in the cycle its burst starts in the checker
      "framing": ;

      // queue depth at RL 47 with the largest adjustment
      // command at 11-cycle spacing dropped
      // commands in the first cycles after the clear
      // every lane captures through the whole of its delay line
      // a training window that begins beyond its failing tap is discarded
      // a ring write to a lane in update waits for the write-back, in every group,
      // at RL 12 and 47 with adjustments 0 and 3
      // RL and adjustments raised with commands in flight
      // a group disabled while its burst is armed, with its bursts in flight
      // FORCE_HOLD in every group while a burst counts, with bursts spaced and back to back
      // GROUP_EN changed in back-to-back traffic, each group disabled and enabled at
      // every offset of a burst in flight
      "commands": ;

      // ring write to a state word at every pipeline offset, in every group,
      // and a second write to a lane with another value
      "ring_state": ;

      // log full, then a log clear meeting a log write
      "log": ;

      // each reset alone and both in traffic, and in each cycle of a ring
      // and a FIFO transfer, first access after each
      "resets": ;

      default: ;
    endcase

    finish_run();
  end

endmodule
