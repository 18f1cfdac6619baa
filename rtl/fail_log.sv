module fail_log #(
  parameter int LOG_DEPTH = 1024
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bist_mode,
  input  logic retire,
  input  logic [43:0] retire_tag,
  input  logic [5:0] retire_position,
  input  logic [3:0] retire_enable,
  input  logic [3:0] retire_no_strobe,
  input  logic [3:0] retire_framing,
  output logic retire_ready,
  input  logic [3:0] result_valid,
  input  logic [31:0] result_fail,
  input  logic [11:0] result_first,
  input  logic [255:0] result_centers,
  input  logic log_clear,
  input  logic window_request,
  input  logic [$clog2(LOG_DEPTH)+1:0] window_address,
  output logic window_done,
  output logic [31:0] window_rdata,
  output logic [$clog2(LOG_DEPTH):0] log_count,
  output logic log_full,
  output logic [15:0] log_dropped,
  output logic event_overflow,
  input  logic [1:0] bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [$clog2(LOG_DEPTH)-1:0] bist_addr,
  input  logic [63:0] bist_din,
  output logic [127:0] bist_dout
);

  localparam int INDEX_BITS = $clog2(LOG_DEPTH);
  localparam int LOG_READ_LATENCY = LOG_DEPTH > 1024 ? 2 : 1;

  logic busy;
  logic access_hold;
  logic write_wait;
  logic unit_clock;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(unit_clock)
  );

  // group summaries, kept until their command is merged
  logic [7:0] summary_fail [4];
  logic [2:0] summary_first [4];
  logic [63:0] summary_centers [4];
  logic [3:0] summary_ready;

  for (genvar g = 0; g < 4; g++) begin : summary
    logic load_clock;
    logic [7:0] fail_q;
    logic [2:0] first_q;
    logic [63:0] centers_q;

    clock_gate u_summary_gate (
      .clk(clk),
      .enable(result_valid[g]),
      .test_enable(scan_en),
      .gated_clk(load_clock)
    );

    always_ff @(posedge load_clock) begin
      fail_q <= result_fail[8*g+7:8*g];
      first_q <= result_first[3*g+2:3*g];
      centers_q <= result_centers[64*g+63:64*g];
    end

    assign summary_fail[g] = fail_q;
    assign summary_first[g] = first_q;
    assign summary_centers[g] = centers_q;
  end

  // command waiting for its summaries
  logic slot_full;
  logic slot_clock;
  logic [43:0] slot_tag;
  logic [5:0] slot_position;
  logic [3:0] slot_no_strobe;
  logic [3:0] slot_framing;
  logic [3:0] slot_framed;

  assign retire_ready = ~slot_full;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(retire),
    .test_enable(scan_en),
    .gated_clk(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_tag <= retire_tag;
    slot_position <= retire_position;
    slot_no_strobe <= retire_no_strobe;
    slot_framing <= retire_framing;
    slot_framed <= retire_enable & ~retire_no_strobe & ~retire_framing;
  end

  // merge in tag order
  logic merge;
  logic [3:0] group_fails;
  logic failing;
  logic [2:0] first_beat;
  logic [127:0] entry;

  assign merge = slot_full & ((slot_framed & ~summary_ready) == 4'd0) & ~write_wait;

  always_comb begin
    first_beat = 3'd7;
    for (int g = 0; g < 4; g++) begin
      group_fails[g] = slot_framed[g] & (summary_fail[g] != 8'd0);
      if (group_fails[g] && summary_first[g] < first_beat) begin
        first_beat = summary_first[g];
      end
    end
    if (group_fails == 4'd0) begin
      first_beat = 3'd0;
    end
    failing = (|group_fails) | (|slot_no_strobe) | (|slot_framing);
    entry = {64'd0, 3'd0, slot_framing, slot_no_strobe, first_beat, slot_position, slot_tag};
    for (int g = 0; g < 4; g++) begin
      if (slot_framed[g]) begin
        entry[64+8*g+:8] = summary_fail[g];
        entry[96+8*g+:8] = summary_centers[g][8*first_beat+:8];
      end
    end
  end

  logic entry_clock;
  logic [127:0] entry_q;
  logic write_pending;

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(merge),
    .test_enable(scan_en),
    .gated_clk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_q <= entry;
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      summary_ready <= 4'd0;
      write_pending <= 1'b0;
    end else begin
      if (retire) begin
        slot_full <= 1'b1;
      end else if (merge) begin
        slot_full <= 1'b0;
      end
      summary_ready <= (summary_ready & ~({4{merge}} & slot_framed)) | result_valid;
      write_pending <= (merge & failing) | write_wait;
    end
  end

  // count, full and dropped
  // A clear in the cycle of a write acts first, so the write lands in entry 0.
  // A write held behind a read neither stores nor counts as lost until it goes.
  logic full;
  logic store;
  logic lost;
  logic [INDEX_BITS:0] write_index;
  logic count_clock;
  logic dropped_clock;

  assign write_wait = write_pending & access_hold;
  assign full = log_count[INDEX_BITS];
  assign store = write_pending & ~write_wait & (~full | log_clear);
  assign lost = write_pending & ~write_wait & full & ~log_clear;
  assign write_index = log_clear ? '0 : log_count;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(store | log_clear),
    .test_enable(scan_en),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      log_count <= '0;
    end else begin
      log_count <= write_index + (INDEX_BITS+1)'(store);
    end
  end

  clock_gate u_dropped_gate (
    .clk(clk),
    .enable(log_clear | (lost & (log_dropped != 16'hFFFF))),
    .test_enable(scan_en),
    .gated_clk(dropped_clock)
  );

  always_ff @(posedge dropped_clock or negedge rst_n) begin
    if (!rst_n) begin
      log_dropped <= 16'd0;
    end else if (log_clear) begin
      log_dropped <= 16'd0;
    end else begin
      log_dropped <= log_dropped + 16'd1;
    end
  end

  assign log_full = full;

  // sram port, log writes first
  logic ring_issue;
  logic window_active;
  logic [1:0] access_men;
  logic access_wen;
  logic access_ren;
  logic [INDEX_BITS-1:0] access_addr;
  logic [LOG_READ_LATENCY:0] read_stage;
  logic [1:0] read_word;
  logic address_clock;

  assign ring_issue = window_request & ~window_active & ~write_pending & ~access_hold;

  // With the two-cycle read the SRAMs stay idle in the cycle after a read,
  // so that their outputs hold the word until the output register loads.
  assign access_hold = (LOG_READ_LATENCY > 1) & access_ren;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_men <= 2'b00;
      access_wen <= 1'b0;
      access_ren <= 1'b0;
      read_stage <= '0;
      window_active <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      access_men <= {2{store}} | ({2{ring_issue}} & {window_address[1], ~window_address[1]});
      access_wen <= store;
      access_ren <= ring_issue;
      read_stage <= {read_stage[LOG_READ_LATENCY-1:0], ring_issue};
      if (ring_issue) begin
        window_active <= 1'b1;
      end else if (window_done) begin
        window_active <= 1'b0;
      end
      event_overflow <= lost;
    end
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(store | ring_issue),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    access_addr <= store ? write_index[INDEX_BITS-1:0] : window_address[INDEX_BITS+1:2];
    read_word <= window_address[1:0];
  end

  logic [127:0] dout;

  sram_log #(
    .LOG_DEPTH(LOG_DEPTH)
  ) u_log0 (
    .clk(unit_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(access_men[0]),
    .wen(access_wen),
    .ren(access_ren),
    .addr(access_addr),
    .din(entry_q[63:0]),
    .dout(dout[63:0]),
    .bist_en(bist_en[0]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout[63:0])
  );

  sram_log #(
    .LOG_DEPTH(LOG_DEPTH)
  ) u_log1 (
    .clk(unit_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(access_men[1]),
    .wen(access_wen),
    .ren(access_ren),
    .addr(access_addr),
    .din(entry_q[127:64]),
    .dout(dout[127:64]),
    .bist_en(bist_en[1]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout[127:64])
  );

  // window data one cycle after the output register loads
  logic read_done;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_stage[LOG_READ_LATENCY];
    end
  end

  assign window_done = read_done;
  assign window_rdata = dout[32*read_word+:32];

  assign busy = bist_mode | retire | slot_full | (|summary_ready) | (|result_valid) | write_pending | log_clear |
                window_request | window_active | (|access_men) | (|read_stage) | read_done | event_overflow;

endmodule
