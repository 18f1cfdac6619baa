`timescale 1ns/1ps

// The kit's wrappers are compiled from a copy whose module names carry the
// prefix kit_, because the project's models in tb/sram_macros.v take the
// kit's own names.

module sram_lockstep_lane #(
  parameter int ADDRESS_BITS = 6,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic bist_clk,
  input  int   cycles,
  input  longint unsigned seed,
  input  bit   start,
  output bit   done
);

  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam int REPORT_LIMIT = 8;

  logic                    men = 1'b0;
  logic                    wen = 1'b0;
  logic                    ren = 1'b0;
  logic                    dly = 1'b1;
  logic [ADDRESS_BITS-1:0] addr = '0;
  logic [63:0]             din = '0;
  logic [63:0]             bm = '0;
  logic                    bist_en = 1'b0;
  logic                    bist_men = 1'b0;
  logic                    bist_wen = 1'b0;
  logic                    bist_ren = 1'b0;
  logic [ADDRESS_BITS-1:0] bist_addr = '0;
  logic [63:0]             bist_din = '0;
  logic [63:0]             bist_bm = '0;
  wire  [63:0]             project_dout;
  wire  [63:0]             kit_dout;

  if (ADDRESS_BITS == 6) begin : macros
    RM_IHPSG13_1P_64x64_c2_bm_bist u_project (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(dly),
      .A_DOUT(project_dout), .A_BM(bm), .A_BIST_CLK(bist_clk), .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm)
    );
    kit_RM_IHPSG13_1P_64x64_c2_bm_bist u_kit (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(dly),
      .A_DOUT(kit_dout), .A_BM(bm), .A_BIST_CLK(bist_clk), .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm)
    );
  end else if (ADDRESS_BITS == 10) begin : macros
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_project (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(dly),
      .A_DOUT(project_dout), .A_BM(bm), .A_BIST_CLK(bist_clk), .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm)
    );
    kit_RM_IHPSG13_1P_1024x64_c2_bm_bist u_kit (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(dly),
      .A_DOUT(kit_dout), .A_BM(bm), .A_BIST_CLK(bist_clk), .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm)
    );
  end else begin : macros
    initial $fatal(1, "no macro of %0d address bits", ADDRESS_BITS);
  end

  // random numbers
  longint unsigned random_state;

  function automatic longint unsigned mix(input longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function longint unsigned draw();
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    return mix(random_state);
  endfunction

  function int unsigned below(input int unsigned limit);
    return int'(draw() % limit);
  endfunction

  // reference from the datasheet's operation table
  bit [63:0] reference_data [WORDS];
  bit [63:0] reference_known [WORDS];
  bit [63:0] expect_dout;
  bit [63:0] expect_known;
  bit [63:0] previous_dout;
  bit [63:0] previous_known;

  // traffic
  int phase_left = 0;
  int density;
  int address_mode;
  int address_base;
  int address_span;
  int op_mix;
  int guard = 0;
  bit switch_wanted = 1'b0;
  bit last_access = 1'b0;
  string operation;

  // counts
  int project_mismatches = 0;
  int reference_mismatches = 0;
  int reported = 0;
  longint compared_known_bits = 0;
  longint compared_unknown_bits = 0;
  int count_read = 0;
  int count_write = 0;
  int count_write_through = 0;
  int count_masked = 0;
  int count_bist_access = 0;
  int count_function_access = 0;
  int count_idle = 0;
  int count_disabled = 0;
  int count_enabled_no_operation = 0;
  int count_switch = 0;
  int count_back_to_back = 0;
  int count_known_read = 0;
  int count_other_port_enabled = 0;

  function automatic [63:0] pick_mask(input int kind);
    bit [63:0] mask;
    case (kind)
      0: mask = '1;
      1: mask = '0;
      2: mask = draw();
      3: begin
        mask = '0;
        for (int byte_index = 0; byte_index < 8; byte_index++)
          if (draw() & 1) mask[byte_index * 8 +: 8] = 8'hFF;
      end
      4: mask = 64'd1 << below(64);
      default: mask = draw() & draw();
    endcase
    return mask;
  endfunction

  function automatic [63:0] pick_data();
    case (below(8))
      0: return '0;
      1: return '1;
      default: return draw();
    endcase
  endfunction

  function automatic int pick_address();
    case (address_mode)
      0: return below(WORDS);
      1: return (address_base + below(address_span)) % WORDS;
      2: return (draw() & 1) ? below(4) : WORDS - 1 - below(4);
      default: return address_base;
    endcase
  endfunction

  function void new_phase();
    phase_left = 1 + below(48);
    density = below(4);
    address_mode = below(4);
    address_base = below(WORDS);
    address_span = 2 << below(4);
    op_mix = below(3);
    if (below(4) == 0)
      switch_wanted = 1'b1;
  endfunction

  // one cycle's pins, and the reference's state after the coming edge
  function void drive();
    bit access;
    bit enable;
    bit do_read;
    bit do_write;
    int kind;
    int address;
    bit [63:0] data;
    bit [63:0] mask;
    bit [63:0] merged_data;
    bit [63:0] merged_known;

    if (phase_left == 0)
      new_phase();
    phase_left--;

    // The datasheet forbids any access in the cycle before and the cycle
    // after A_BIST_EN changes, so both memory enables are held low then.
    if (switch_wanted && guard == 0)
      guard = 2;

    case (density)
      0: access = 1'b1;
      1: access = below(2) == 0;
      2: access = below(10) == 0;
      default: access = 1'b0;
    endcase
    if (guard != 0)
      access = 1'b0;

    kind = below(op_mix == 0 ? 6 : 4);
    do_read = 1'b0;
    do_write = 1'b0;
    if (access) begin
      case (kind)
        0: begin do_write = 1'b1; operation = "write"; end
        1: begin do_read = 1'b1; do_write = 1'b1; operation = "write-through"; end
        2: begin
          do_write = op_mix == 1;
          do_read = op_mix != 1;
          operation = do_write ? "write" : "read";
        end
        default: begin do_read = 1'b1; operation = "read"; end
      endcase
    end

    address = pick_address();
    data = pick_data();
    mask = pick_mask(below(6));

    // An idle cycle either holds the memory enable low, with the other
    // strobes drawn, or enables the memory with neither strobe.
    enable = access || (guard == 0 && below(2) == 0);

    // the port in use
    if (guard == 1) begin
      bist_en = ~bist_en;
      switch_wanted = 1'b0;
      count_switch++;
    end

    if (bist_en) begin
      bist_men = enable;
      bist_wen = enable ? do_write : draw() & 1;
      bist_ren = enable ? do_read : draw() & 1;
      bist_addr = address;
      bist_din = data;
      bist_bm = mask;
      men = guard != 0 ? 1'b0 : draw() & 1;
      wen = draw() & 1;
      ren = draw() & 1;
      addr = below(WORDS);
      din = draw();
      bm = draw();
      if (men && (wen || ren))
        count_other_port_enabled++;
    end else begin
      men = enable;
      wen = enable ? do_write : draw() & 1;
      ren = enable ? do_read : draw() & 1;
      addr = address;
      din = data;
      bm = mask;
      bist_men = guard != 0 ? 1'b0 : draw() & 1;
      bist_wen = draw() & 1;
      bist_ren = draw() & 1;
      bist_addr = below(WORDS);
      bist_din = draw();
      bist_bm = draw();
      if (bist_men && (bist_wen || bist_ren))
        count_other_port_enabled++;
    end
    dly = draw() & 1;

    if (!access) begin
      operation = "none";
      if (enable)
        count_enabled_no_operation++;
      else
        count_disabled++;
      count_idle++;
    end

    if (guard != 0)
      guard--;

    previous_dout = expect_dout;
    previous_known = expect_known;
    if (access) begin
      if (do_write) begin
        merged_data = (reference_data[address] & ~mask) | (data & mask);
        merged_known = reference_known[address] | mask;
        reference_data[address] = merged_data;
        reference_known[address] = merged_known;
        if (do_read) begin
          expect_dout = merged_data;
          expect_known = merged_known;
          count_write_through++;
        end else begin
          count_write++;
        end
        if (mask != '0 && mask != '1)
          count_masked++;
      end else begin
        expect_dout = reference_data[address];
        expect_known = reference_known[address];
        count_read++;
        if (expect_known == '1)
          count_known_read++;
      end
      if (bist_en)
        count_bist_access++;
      else
        count_function_access++;
      if (last_access)
        count_back_to_back++;
    end
    last_access = access;
  endfunction

  // kit against reference: known bits equal, every other bit X
  function bit matches_reference(input logic [63:0] value, input bit [63:0] data, input bit [63:0] known);
    logic [63:0] unknown_bits;
    unknown_bits = 'x;
    return ((value & known) === (data & known)) && ((value | known) === (unknown_bits | known));
  endfunction

  task automatic compare(input int cycle, input string moment, input bit [63:0] data, input bit [63:0] known);
    bit project_bad;
    bit reference_bad;

    project_bad = project_dout !== kit_dout;
    reference_bad = !matches_reference(kit_dout, data, known);
    compared_known_bits += $countones(known);
    compared_unknown_bits += 64 - $countones(known);
    if (project_bad)
      project_mismatches++;
    if (reference_bad)
      reference_mismatches++;
    if ((project_bad || reference_bad) && reported < REPORT_LIMIT) begin
      reported++;
      $display("%t %0dx64 cycle %0d %s, %s %s address %0d: project %h kit %h%s", $realtime, WORDS, cycle,
               moment, bist_en ? "BIST" : "functional", operation, bist_en ? bist_addr : addr,
               project_dout, kit_dout, reference_bad ? $sformatf(" reference %h known %h", data, known) : "");
    end
  endtask

  initial begin
    int cycle;

    expect_known = '0;
    wait (start);
    random_state = mix(longint'(LANE) * 64'hD1B5_4A32_D192_ED03 ^ seed);

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      drive();

      // after the functional edge, the BIST port's output is still the old word
      @(posedge clk);
      #1;
      if (bist_en)
        compare(cycle, "before the BIST edge", previous_dout, previous_known);
      else
        compare(cycle, "before the BIST edge", expect_dout, expect_known);
      #3;
      compare(cycle, "after both edges", expect_dout, expect_known);
    end
    done = 1'b1;
  end

  function bit summary();
    string missing;

    missing = "";
    if (count_read == 0) missing = {missing, " read"};
    if (count_write == 0) missing = {missing, " write"};
    if (count_write_through == 0) missing = {missing, " write-through"};
    if (count_masked == 0) missing = {missing, " masked write"};
    if (count_bist_access == 0) missing = {missing, " BIST access"};
    if (count_function_access == 0) missing = {missing, " functional access"};
    if (count_disabled == 0) missing = {missing, " disabled cycle"};
    if (count_enabled_no_operation == 0) missing = {missing, " enabled cycle without access"};
    if (count_switch < 2) missing = {missing, " BIST select change"};
    if (count_back_to_back == 0) missing = {missing, " back-to-back access"};
    if (count_known_read == 0) missing = {missing, " read of a written word"};
    if (count_other_port_enabled == 0) missing = {missing, " access on the port not selected"};
    if (compared_unknown_bits == 0) missing = {missing, " undefined data"};

    $display("%0dx64: %0d cycles, %0d reads (%0d of whole written words), %0d writes and %0d write-throughs (%0d of these under a partial mask)",
             WORDS, cycles, count_read, count_known_read, count_write, count_write_through, count_masked);
    $display("%0dx64: %0d functional and %0d BIST accesses, %0d back to back, %0d idle (%0d enabled without access), %0d BIST select changes, %0d accesses on the other port",
             WORDS, count_function_access, count_bist_access, count_back_to_back, count_idle,
             count_enabled_no_operation, count_switch, count_other_port_enabled);
    $display("%0dx64: %0d defined and %0d undefined output bits compared, %0d mismatches with the kit, %0d of the kit with the datasheet",
             WORDS, compared_known_bits, compared_unknown_bits, project_mismatches, reference_mismatches);
    if (missing != "")
      $display("%0dx64: the traffic missed:%s", WORDS, missing);
    return project_mismatches == 0 && reference_mismatches == 0 && missing == "";
  endfunction

endmodule

module sram_lockstep_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real BIST_CLK_DELAY = 2.5;

  logic clk = 1'b0;
  logic bist_clk = 1'b0;
  int cycles = 100000;
  longint unsigned seed = 1;
  bit start = 1'b0;
  bit done_small;
  bit done_large;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(clk) bist_clk <= #(BIST_CLK_DELAY) clk;

  sram_lockstep_lane #(.ADDRESS_BITS(6), .LANE(1)) u_small (
    .clk(clk), .bist_clk(bist_clk), .cycles(cycles), .seed(seed), .start(start), .done(done_small)
  );

  sram_lockstep_lane #(.ADDRESS_BITS(10), .LANE(2)) u_large (
    .clk(clk), .bist_clk(bist_clk), .cycles(cycles), .seed(seed), .start(start), .done(done_large)
  );

  initial begin
    bit small_passed;
    bit large_passed;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    $display("lockstep: seed %0d, %0d cycles each size", seed, cycles);
    start = 1'b1;

    wait (done_small && done_large);
    small_passed = u_small.summary();
    large_passed = u_large.summary();
    if (small_passed && large_passed) begin
      $display("SRAM PASS");
    end else begin
      $display("SRAM FAIL%s%s", small_passed ? "" : " 64x64", large_passed ? "" : " 1024x64");
      $error("the project's SRAM models differ from the kit's");
    end
    $finish;
  end

  initial begin
    #1;
    wait (start);
    #(CLK_PERIOD * (cycles + 10));
    $display("SRAM FAIL the run did not end");
    $fatal(1, "watchdog");
  end

endmodule
