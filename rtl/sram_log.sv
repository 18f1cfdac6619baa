`ifndef LEVELER_LOG_DEPTH
`define LEVELER_LOG_DEPTH 1024
`endif

module sram_log #(
  parameter int LOG_DEPTH = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [$clog2(LOG_DEPTH)-1:0] addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [$clog2(LOG_DEPTH)-1:0] bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout
);

  localparam int LOG_READ_LATENCY = LOG_DEPTH > 1024 ? 2 : 1;

  // The macro is chosen by the define that the derivative's design file sets
  // beside its depth, not in a generate block, because a block would add a
  // level to its instance name, which the base layout and the log read's
  // multicycle name as u_log*.u_macro.
  logic [63:0] macro_dout;
  logic        read_done;
  logic        load;
  logic        dout_clk;

`ifdef LEVELER_LOG_2048
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
`else
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
`endif
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // output register, a full cycle after the 7.35 ns access of the 1024x64,
  // two cycles after the 8.99 ns access of the 2048x64
  if (LOG_READ_LATENCY > 1) begin : g_two_cycle
    logic read_wait;

    // A reset that cuts a read also ends its wait, so the register loads
    // only for a read that completed.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
        read_wait <= 1'b0;
      end else begin
        read_done <= bist_en ? (bist_men & bist_ren) : (men & ren);
        read_wait <= read_done;
      end
    end

    assign load = read_wait;
    assign bist_dout = dout;
  end else begin : g_one_cycle
    always_ff @(posedge clk) begin
      read_done <= men & ren;
    end

    assign load = read_done;
    assign bist_dout = macro_dout;
  end

  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= macro_dout;
  end

endmodule
