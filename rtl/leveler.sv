`ifndef LEVELER_LOG_DEPTH
`define LEVELER_LOG_DEPTH 1024
`endif

module leveler #(
  parameter int TAPS = 77,
  parameter int LOG_DEPTH = `LEVELER_LOG_DEPTH
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cmd_valid,
  input  logic [5:0] cmd_pos,
  input  logic [7:0] dq0,
  input  logic [7:0] dq1,
  input  logic [7:0] dq2,
  input  logic [7:0] dq3,
  input  logic       dqs0,
  input  logic       dqs1,
  input  logic       dqs2,
  input  logic       dqs3,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_en,
  input  logic       ring_in,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_mode,
  input  logic [1:0] scan_in,
  output logic       sts_done,
  output logic       sts_fail,
  output logic       sts_alert,
  output logic       ring_out,
  output logic [1:0] scan_out
);

  logic       clk_core;
  logic       rst_n_core;
  logic       cmd_valid_core;
  logic [5:0] cmd_pos_core;
  logic [7:0] dq0_core;
  logic [7:0] dq1_core;
  logic [7:0] dq2_core;
  logic [7:0] dq3_core;
  logic       dqs0_core;
  logic       dqs1_core;
  logic       dqs2_core;
  logic       dqs3_core;
  logic       ring_clk_core;
  logic       ring_rst_n_core;
  logic       ring_en_core;
  logic       ring_in_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic       bist_mode_core;
  logic [1:0] scan_in_core;
  logic       sts_done_core;
  logic       sts_fail_core;
  logic       sts_alert_core;
  logic       ring_out_core;
  logic [1:0] scan_out_core;

  // left side, top to bottom
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_l0 ();
  (* keep *) sg13g2_IOPadIn      u_pad_dq0_7          (.pad(dq0[7]), .p2c(dq0_core[7]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq0_6          (.pad(dq0[6]), .p2c(dq0_core[6]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq0_5          (.pad(dq0[5]), .p2c(dq0_core[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq0_4          (.pad(dq0[4]), .p2c(dq0_core[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_dqs0           (.pad(dqs0), .p2c(dqs0_core));
  (* keep *) sg13g2_IOPadIn      u_pad_dq0_3          (.pad(dq0[3]), .p2c(dq0_core[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq0_2          (.pad(dq0[2]), .p2c(dq0_core[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq0_1          (.pad(dq0[1]), .p2c(dq0_core[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq0_0          (.pad(dq0[0]), .p2c(dq0_core[0]));
  (* keep *) sg13g2_IOPadVss     u_pad_vss_l0 ();
  (* keep *) sg13g2_IOPadIn      u_pad_dq1_7          (.pad(dq1[7]), .p2c(dq1_core[7]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq1_6          (.pad(dq1[6]), .p2c(dq1_core[6]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq1_5          (.pad(dq1[5]), .p2c(dq1_core[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq1_4          (.pad(dq1[4]), .p2c(dq1_core[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_dqs1           (.pad(dqs1), .p2c(dqs1_core));
  (* keep *) sg13g2_IOPadIn      u_pad_dq1_3          (.pad(dq1[3]), .p2c(dq1_core[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq1_2          (.pad(dq1[2]), .p2c(dq1_core[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq1_1          (.pad(dq1[1]), .p2c(dq1_core[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq1_0          (.pad(dq1[0]), .p2c(dq1_core[0]));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_l1 ();

  // bottom side, left to right
  (* keep *) sg13g2_IOPadVss     u_pad_vss_b0 ();
  (* keep *) sg13g2_IOPadIn      u_pad_dq2_7          (.pad(dq2[7]), .p2c(dq2_core[7]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq2_6          (.pad(dq2[6]), .p2c(dq2_core[6]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq2_5          (.pad(dq2[5]), .p2c(dq2_core[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq2_4          (.pad(dq2[4]), .p2c(dq2_core[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_dqs2           (.pad(dqs2), .p2c(dqs2_core));
  (* keep *) sg13g2_IOPadIn      u_pad_dq2_3          (.pad(dq2[3]), .p2c(dq2_core[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq2_2          (.pad(dq2[2]), .p2c(dq2_core[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq2_1          (.pad(dq2[1]), .p2c(dq2_core[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq2_0          (.pad(dq2[0]), .p2c(dq2_core[0]));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_b0 ();
  (* keep *) sg13g2_IOPadIn      u_pad_dq3_7          (.pad(dq3[7]), .p2c(dq3_core[7]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq3_6          (.pad(dq3[6]), .p2c(dq3_core[6]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq3_5          (.pad(dq3[5]), .p2c(dq3_core[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq3_4          (.pad(dq3[4]), .p2c(dq3_core[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_dqs3           (.pad(dqs3), .p2c(dqs3_core));
  (* keep *) sg13g2_IOPadIn      u_pad_dq3_3          (.pad(dq3[3]), .p2c(dq3_core[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq3_2          (.pad(dq3[2]), .p2c(dq3_core[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq3_1          (.pad(dq3[1]), .p2c(dq3_core[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_dq3_0          (.pad(dq3[0]), .p2c(dq3_core[0]));
  (* keep *) sg13g2_IOPadVss     u_pad_vss_b1 ();

  // top side, left to right
  (* keep *) sg13g2_IOPadIn      u_pad_rst_n          (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadIn      u_pad_cmd_valid      (.pad(cmd_valid), .p2c(cmd_valid_core));
  (* keep *) sg13g2_IOPadIn      u_pad_cmd_pos_5      (.pad(cmd_pos[5]), .p2c(cmd_pos_core[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_cmd_pos_4      (.pad(cmd_pos[4]), .p2c(cmd_pos_core[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_cmd_pos_3      (.pad(cmd_pos[3]), .p2c(cmd_pos_core[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_cmd_pos_2      (.pad(cmd_pos[2]), .p2c(cmd_pos_core[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_cmd_pos_1      (.pad(cmd_pos[1]), .p2c(cmd_pos_core[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_cmd_pos_0      (.pad(cmd_pos[0]), .p2c(cmd_pos_core[0]));
  (* keep *) sg13g2_IOPadIn      u_pad_clk            (.pad(clk), .p2c(clk_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sts_done       (.c2p(sts_done_core), .pad(sts_done));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sts_fail       (.c2p(sts_fail_core), .pad(sts_fail));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sts_alert      (.c2p(sts_alert_core), .pad(sts_alert));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_t0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_t0 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_t0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_t0 ();

  // right side, bottom to top
  (* keep *) sg13g2_IOPadIn      u_pad_ring_clk       (.pad(ring_clk), .p2c(ring_clk_core));
  (* keep *) sg13g2_IOPadIn      u_pad_ring_rst_n     (.pad(ring_rst_n), .p2c(ring_rst_n_core));
  (* keep *) sg13g2_IOPadIn      u_pad_ring_en        (.pad(ring_en), .p2c(ring_en_core));
  (* keep *) sg13g2_IOPadIn      u_pad_ring_in        (.pad(ring_in), .p2c(ring_in_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out       (.c2p(ring_out_core), .pad(ring_out));
  (* keep *) sg13g2_IOPadIn      u_pad_test_mode      (.pad(test_mode), .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadIn      u_pad_scan_en        (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn      u_pad_bist_mode      (.pad(bist_mode), .p2c(bist_mode_core));
  (* keep *) sg13g2_IOPadIn      u_pad_scan_in_1      (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_scan_in_0      (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1     (.c2p(scan_out_core[1]), .pad(scan_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0     (.c2p(scan_out_core[0]), .pad(scan_out[0]));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_r0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_r0 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_r0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_r0 ();

  leveler_core #(
    .TAPS(TAPS),
    .LOG_DEPTH(LOG_DEPTH)
  ) u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .cmd_valid  (cmd_valid_core),
    .cmd_pos    (cmd_pos_core),
    .dq0        (dq0_core),
    .dq1        (dq1_core),
    .dq2        (dq2_core),
    .dq3        (dq3_core),
    .dqs0       (dqs0_core),
    .dqs1       (dqs1_core),
    .dqs2       (dqs2_core),
    .dqs3       (dqs3_core),
    .ring_clk   (ring_clk_core),
    .ring_rst_n (ring_rst_n_core),
    .ring_en    (ring_en_core),
    .ring_in    (ring_in_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .bist_mode  (bist_mode_core),
    .scan_in    (scan_in_core),
    .sts_done   (sts_done_core),
    .sts_fail   (sts_fail_core),
    .sts_alert  (sts_alert_core),
    .ring_out   (ring_out_core),
    .scan_out   (scan_out_core)
  );

endmodule
