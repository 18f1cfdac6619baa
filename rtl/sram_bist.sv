module sram_bist #(
  parameter int LOG_DEPTH = 1024
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_mode,
  output logic         done,
  output logic         fail,
  output logic [9:0]   result,
  output logic [9:0]   bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [$clog2(LOG_DEPTH)-1:0] bist_addr,
  output logic [63:0]  bist_din,
  input  logic [639:0] sram_dout
);

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0),
  // 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)

  localparam int ADDRESS_BITS = $clog2(LOG_DEPTH);
  localparam int LOG_READ_LATENCY = LOG_DEPTH > 1024 ? 2 : 1;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    SETTLE,
    FINISHED
  } step_t;

  step_t      step;
  logic [2:0] element;
  logic       second;
  logic [ADDRESS_BITS-1:0] address;
  logic       check_read;
  logic       check_value;
  logic       compare;
  logic       compare_value;

  logic       run_enable;
  logic       run_clock;
  logic       log_sram;
  logic [ADDRESS_BITS-1:0] last_address;
  logic       rest;
  logic       pause;
  logic       drain_end;
  logic       check_word;
  logic       check_word_value;
  logic       descending;
  logic       two_ops;
  logic       read_op;
  logic       element_end;

  assign run_enable = bist_mode & (step != FINISHED);

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clock)
  );

  assign log_sram     = bist_en[8] | bist_en[9];
  assign last_address = log_sram ? ADDRESS_BITS'(LOG_DEPTH - 1) : ADDRESS_BITS'(63);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign read_op      = (element != 3'd0) & ~second;
  assign element_end  = descending ? (address == '0) : (address == last_address);

  // sequencer

  always_ff @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      step    <= IDLE;
      element <= 3'd0;
      second  <= 1'b0;
      address <= '0;
      bist_en <= 10'd0;
    end else begin
      case (step)
        IDLE: begin
          bist_en <= 10'd1;
          step    <= RUN;
        end
        RUN: begin
          if (!pause) begin
            if (two_ops && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (!element_end) begin
                address <= descending ? address - 1'b1 : address + 1'b1;
              end else if (element == 3'd5) begin
                step <= DRAIN;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? last_address : '0;
              end
            end
          end
        end
        DRAIN: begin
          if (drain_end) begin
            step <= SETTLE;
          end
        end
        SETTLE: begin
          element <= 3'd0;
          address <= '0;
          bist_en <= {bist_en[8:0], 1'b0};
          step    <= bist_en[9] ? FINISHED : RUN;
        end
        default: begin
          step <= FINISHED;
        end
      endcase
    end
  end

  assign bist_men  = (step == RUN) & ~rest;
  assign bist_ren  = bist_men & read_op;
  assign bist_wen  = bist_men & ~read_op;
  assign bist_addr = address;
  assign bist_din  = {64{element[0]}};

  // read check pipeline

  always_ff @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_read    <= 1'b0;
      check_value   <= 1'b0;
      compare       <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      check_read    <= bist_ren;
      check_value   <= ~element[0];
      compare       <= check_word;
      compare_value <= check_word_value;
    end
  end

  // The two-cycle log read leaves the log SRAM idle, with its address held, in
  // the cycle after each read and gives its word from the output register, two
  // cycles later than a state SRAM's.
  if (LOG_READ_LATENCY > 1) begin : g_log_wait
    logic [1:0] wait_read;
    logic [1:0] wait_value;

    always_ff @(posedge run_clock or negedge rst_n) begin
      if (!rst_n) begin
        rest       <= 1'b0;
        wait_read  <= 2'b00;
        wait_value <= 2'b00;
      end else begin
        rest       <= pause;
        wait_read  <= {wait_read[0], check_read & log_sram};
        wait_value <= {wait_value[0], check_value};
      end
    end

    assign pause            = bist_ren & log_sram;
    assign check_word       = log_sram ? wait_read[1] : check_read;
    assign check_word_value = log_sram ? wait_value[1] : check_value;
    assign drain_end        = ~(log_sram & (check_read | wait_read[0]));
  end else begin : g_log_direct
    assign rest             = 1'b0;
    assign pause            = 1'b0;
    assign check_word       = check_read;
    assign check_word_value = check_value;
    assign drain_end        = 1'b1;
  end

  // The 1024x64 log SRAM gives its data 7.35 ns after the clock at the slow
  // corner, so the selected word is registered before it is compared.
  logic [63:0] selected;
  logic [63:0] word;
  logic        word_clock;
  logic        mismatch;
  logic        result_clock;

  always_comb begin
    selected = 64'h0;
    for (int k = 0; k < 10; k++) begin
      selected = selected | (sram_dout[64*k +: 64] & {64{bist_en[k]}});
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (check_word),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= selected;
  end

  assign mismatch = compare & (word != {64{compare_value}});

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (mismatch),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result <= 10'h0;
    end else begin
      result <= result | bist_en;
    end
  end

  assign done = step == FINISHED;
  assign fail = done & (|result);

endmodule
