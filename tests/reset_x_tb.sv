`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real STROBE_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_START = 50.0;
  localparam real RESET_LENGTH = 400.0;
  localparam int FRAME_BITS = 48;
`ifdef LEVELER_LOG_DEPTH
  localparam int LOG_DEPTH = `LEVELER_LOG_DEPTH;
`else
  localparam int LOG_DEPTH = 1024;
`endif
  localparam logic [31:0] CHIP_ID = LOG_DEPTH == 2048 ? 32'h4C45_0002 : 32'h4C45_0001;
  localparam logic [47:0] ID_ANSWER = {1'b1, 15'h0000, CHIP_ID};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic strobe = 1'b1;
  logic strobes_running = 1'b1;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic ring_en = 1'b0;
  logic ring_in = 1'b0;
  logic released = 1'b0;
  logic ring_checked = 1'b0;
  logic [47:0] answer;
  int errors = 0;

  logic sts_done;
  logic sts_fail;
  logic sts_alert;
  logic ring_out;
  logic [1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(STROBE_PERIOD / 2) strobe = strobes_running ? ~strobe : 1'b1;

  leveler u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (1'b0),
    .cmd_pos    (6'd0),
    .dq0        (8'h00),
    .dq1        (8'h00),
    .dq2        (8'h00),
    .dq3        (8'h00),
    .dqs0       (strobe),
    .dqs1       (strobe),
    .dqs2       (strobe),
    .dqs3       (strobe),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_en    (ring_en),
    .ring_in    (ring_in),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .bist_mode  (1'b0),
    .scan_in    (2'b00),
    .sts_done   (sts_done),
    .sts_fail   (sts_fail),
    .sts_alert  (sts_alert),
    .ring_out   (ring_out),
    .scan_out   (scan_out)
  );

  // both resets at their minimum length, every clock running
  initial begin
    $timeformat(-9, 1, " ns", 10);
    #RESET_START;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    strobes_running = 1'b0;
    repeat (3) @(posedge clk);
    released = 1'b1;
  end

  // status and scan outputs, from the third cycle after release
  always @(negedge clk) begin
    if (released && $isunknown({sts_done, sts_fail, sts_alert, scan_out})) begin
      errors++;
      if (errors <= 10)
        $display("RESET X at %t: sts_done %b sts_fail %b sts_alert %b scan_out %b",
                 $realtime, sts_done, sts_fail, sts_alert, scan_out);
    end
  end

  // ring output, once a whole frame has been shifted in
  always @(negedge ring_clk) begin
    if (ring_checked && $isunknown(ring_out)) begin
      errors++;
      if (errors <= 10)
        $display("RESET X at %t: ring_out %b", $realtime, ring_out);
    end
  end

  // Shift a read of ID, then shift the answer out with a second read.
  // Inputs change at the falling edge, well after the ring's input delay.
  task automatic shift_frame(input logic [47:0] request, output logic [47:0] shifted);
    for (int bit_index = FRAME_BITS - 1; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_en = 1'b1;
      ring_in = request[bit_index];
      shifted[bit_index] = ring_out;
    end
    @(negedge ring_clk);
    ring_en = 1'b0;
    ring_in = 1'b0;
    repeat (20) @(negedge ring_clk);
  endtask

  initial begin
    logic [47:0] discarded;

    @(posedge released);
    repeat (2) @(negedge ring_clk);
    shift_frame(48'h0, discarded);
    ring_checked = 1'b1;
    shift_frame(48'h0, answer);

    if (sts_done !== 1'b1) begin
      errors++;
      $display("RESET sts_done is %b after the state clear", sts_done);
    end
    if (answer !== ID_ANSWER) begin
      errors++;
      $display("RESET ring answer %h, expected %h", answer, ID_ANSWER);
    end
    $display("RESET %s: %0d unknown or wrong outputs after release", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0)
      $error("unknown outputs after reset");
    $finish;
  end

endmodule
