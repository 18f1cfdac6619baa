`timescale 1ns/1ps

module dut_checks;

  for (genvar g = 0; g < 4; g++) begin : group
    vote_tap_check #(
      .GROUP(g)
    ) u_vote_tap (
      .clk       (leveler_tb.dut.u_core.group[g].u_checker.clk),
      .rst_n     (leveler_tb.dut.u_core.group[g].u_checker.rst_n),
      .last_read (leveler_tb.dut.u_core.group[g].u_checker.take &
                  (leveler_tb.dut.u_core.group[g].u_checker.beat_number == 3'd7) &
                  leveler_tb.dut.u_core.group[g].u_checker.framed_now),
      .update    (leveler_tb.dut.u_core.group[g].u_tracker.update),
      .word      (leveler_tb.dut.u_core.group[g].u_tracker.read_word),
      .next_word (leveler_tb.dut.u_core.group[g].u_tracker.next_word)
    );

    // the group clock's root by its RTL name, so never on a netlist
    group_clock_check #(
      .GROUP(g)
    ) u_group_clock (
      .clk       (leveler_tb.clk),
      .gated_clk (leveler_tb.dut.u_core.group[g].group_clock)
    );

    sram_state_props u_state_low (
      .clk     (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_low.clk),
      .men     (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_low.men),
      .wen     (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_low.wen),
      .ren     (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_low.ren),
      .bist_en (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_low.bist_en),
      .quiet   (leveler_tb.bench_quiet),
      .traffic (leveler_tb.bench_traffic)
    );

    sram_state_props u_state_high (
      .clk     (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_high.clk),
      .men     (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_high.men),
      .wen     (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_high.wen),
      .ren     (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_high.ren),
      .bist_en (leveler_tb.dut.u_core.group[g].u_tracker.u_sram_high.bist_en),
      .quiet   (leveler_tb.bench_quiet),
      .traffic (leveler_tb.bench_traffic)
    );
  end

  // read latency from the depth: two cycles for the 2,048-entry log
`ifdef LEVELER_LOG_DEPTH
  localparam int LOG_READ_LATENCY = `LEVELER_LOG_DEPTH > 1024 ? 2 : 1;
`else
  localparam int LOG_READ_LATENCY = 1;
`endif

  sram_log_props #(
    .READ_LATENCY(LOG_READ_LATENCY)
  ) u_log0 (
    .core_clk (leveler_tb.dut.u_core.u_fail_log.clk),
    .rst_n    (leveler_tb.dut.u_core.u_fail_log.rst_n),
    .clk      (leveler_tb.dut.u_core.u_fail_log.u_log0.clk),
    .men      (leveler_tb.dut.u_core.u_fail_log.u_log0.u_macro.A_MEN),
    .wen      (leveler_tb.dut.u_core.u_fail_log.u_log0.u_macro.A_WEN),
    .ren      (leveler_tb.dut.u_core.u_fail_log.u_log0.u_macro.A_REN),
    .bist_en  (leveler_tb.dut.u_core.u_fail_log.u_log0.u_macro.A_BIST_EN),
    .bist_men (leveler_tb.dut.u_core.u_fail_log.u_log0.u_macro.A_BIST_MEN),
    .bist_ren (leveler_tb.dut.u_core.u_fail_log.u_log0.u_macro.A_BIST_REN),
    .load_clk (leveler_tb.dut.u_core.u_fail_log.u_log0.dout_clk),
    .quiet    (leveler_tb.bench_quiet)
  );

  sram_log_props #(
    .READ_LATENCY(LOG_READ_LATENCY)
  ) u_log1 (
    .core_clk (leveler_tb.dut.u_core.u_fail_log.clk),
    .rst_n    (leveler_tb.dut.u_core.u_fail_log.rst_n),
    .clk      (leveler_tb.dut.u_core.u_fail_log.u_log1.clk),
    .men      (leveler_tb.dut.u_core.u_fail_log.u_log1.u_macro.A_MEN),
    .wen      (leveler_tb.dut.u_core.u_fail_log.u_log1.u_macro.A_WEN),
    .ren      (leveler_tb.dut.u_core.u_fail_log.u_log1.u_macro.A_REN),
    .bist_en  (leveler_tb.dut.u_core.u_fail_log.u_log1.u_macro.A_BIST_EN),
    .bist_men (leveler_tb.dut.u_core.u_fail_log.u_log1.u_macro.A_BIST_MEN),
    .bist_ren (leveler_tb.dut.u_core.u_fail_log.u_log1.u_macro.A_BIST_REN),
    .load_clk (leveler_tb.dut.u_core.u_fail_log.u_log1.dout_clk),
    .quiet    (leveler_tb.bench_quiet)
  );

endmodule
