`timescale 1ns/1ps

// Functional models of the SRAM macros, as the kit's functional view
// behaves: the BIST port takes over every pin while A_BIST_EN is high, a write
// merges A_DIN under the bit mask, a read registers the word on the clock, and
// a write with A_REN high also reads the merged word.
//
// A run can give one macro type a stuck cell. The model reads
// tests/cases/<test>/fault.hex at start-up, where <test> is the bench's +test
// plusarg, and a run whose folder has no such file sees fault-free SRAMs. The
// line holds words[15:0], address[15:0], bit[7:0] and level[7:0]: every macro
// of that many words then holds the level in that bit of that address,
// whatever is written there.

module sram_macro_model #(
  parameter int WORDS = 64,
  parameter int ADDRESS_BITS = 6
) (
  input  wire                    clk,
  input  wire                    men,
  input  wire                    wen,
  input  wire                    ren,
  input  wire [ADDRESS_BITS-1:0] addr,
  input  wire [63:0]             din,
  input  wire [63:0]             bm,
  output wire [63:0]             dout,
  input  wire                    bist_clk,
  input  wire                    bist_en,
  input  wire                    bist_men,
  input  wire                    bist_wen,
  input  wire                    bist_ren,
  input  wire [ADDRESS_BITS-1:0] bist_addr,
  input  wire [63:0]             bist_din,
  input  wire [63:0]             bist_bm
);

  reg [63:0] memory [0:WORDS-1];
  reg [63:0] read_data;

  bit        stuck = 1'b0;
  int        stuck_address;
  int        stuck_bit;
  bit        stuck_level;

  initial begin
    string test;
    string path;
    int file;
    logic [47:0] fault [1];

    if ($value$plusargs("test=%s", test)) begin
      path = {"tests/cases/", test, "/fault.hex"};
      file = $fopen(path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(path, fault);
        if (fault[0][47:32] == 16'(WORDS)) begin
          stuck = 1'b1;
          stuck_address = int'(fault[0][31:16]);
          stuck_bit = int'(fault[0][15:8]);
          stuck_level = fault[0][0];
          if (stuck_address >= WORDS || stuck_bit > 63)
            $fatal(1, "%s: stuck cell at word %0d bit %0d lies outside a %0d-word macro", path,
                   stuck_address, stuck_bit, WORDS);
        end
      end
    end
  end

  wire                    port_clk  = bist_en ? bist_clk : clk;
  wire                    port_men  = bist_en ? bist_men : men;
  wire                    port_wen  = bist_en ? bist_wen : wen;
  wire                    port_ren  = bist_en ? bist_ren : ren;
  wire [ADDRESS_BITS-1:0] port_addr = bist_en ? bist_addr : addr;
  wire [63:0]             port_din  = bist_en ? bist_din : din;
  wire [63:0]             port_bm   = bist_en ? bist_bm : bm;

  function automatic [63:0] cell_value(input int address, input [63:0] word);
    cell_value = word;
    if (stuck && address == stuck_address)
      cell_value[stuck_bit] = stuck_level;
  endfunction

  wire [63:0] merged = (memory[port_addr] & ~port_bm) | (port_din & port_bm);

  always @(posedge port_clk) begin
    if (port_men && port_wen) begin
      memory[port_addr] <= cell_value(int'(port_addr), merged);
      if (port_ren)
        read_data <= cell_value(int'(port_addr), merged);
    end else if (port_men && port_ren) begin
      read_data <= cell_value(int'(port_addr), memory[port_addr]);
    end
  end

  assign dout = read_data;

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_macro_model #(
    .WORDS(64),
    .ADDRESS_BITS(6)
  ) u_model (
    .clk      (A_CLK),
    .men      (A_MEN),
    .wen      (A_WEN),
    .ren      (A_REN),
    .addr     (A_ADDR),
    .din      (A_DIN),
    .bm       (A_BM),
    .dout     (A_DOUT),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din (A_BIST_DIN),
    .bist_bm  (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_macro_model #(
    .WORDS(1024),
    .ADDRESS_BITS(10)
  ) u_model (
    .clk      (A_CLK),
    .men      (A_MEN),
    .wen      (A_WEN),
    .ren      (A_REN),
    .addr     (A_ADDR),
    .din      (A_DIN),
    .bm       (A_BM),
    .dout     (A_DOUT),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din (A_BIST_DIN),
    .bist_bm  (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [10:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [10:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_macro_model #(
    .WORDS(2048),
    .ADDRESS_BITS(11)
  ) u_model (
    .clk      (A_CLK),
    .men      (A_MEN),
    .wen      (A_WEN),
    .ren      (A_REN),
    .addr     (A_ADDR),
    .din      (A_DIN),
    .bm       (A_BM),
    .dout     (A_DOUT),
    .bist_clk (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din (A_BIST_DIN),
    .bist_bm  (A_BIST_BM)
  );

endmodule
