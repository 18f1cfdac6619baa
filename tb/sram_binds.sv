// Checks inside the design for the own Verilator runs (mk/bench.mk). Sign-off
// reads a bind as reaching inside the design, so its bench leaves this file out.
bind leveler_tb dut_checks u_dut_checks ();
