set_power_activity -input_ports [get_ports {clk}] -density 0.2 -duty 0.5
set_power_activity -input_ports [get_ports {aux_clk}] -density 0.02 -duty 0.5
set_power_activity -input_ports [get_ports {test_mode scan_en}] -density 0 -duty 0
set_power_activity -input_ports [get_ports {rst_n}] -density 0 -duty 1
set_power_activity -input_ports [get_ports {en d}] -density 0.01 -duty 0.3
set_power_activity -pins [get_pins {root/A root/X u_gate/CLK u_gate_copy1/CLK ring_mux/A1 sram/A_CLK sram/A_BIST_CLK}] -density 0.2 -duty 0.5
set_power_activity -pins [get_pins {u_gate/GCLK flop0/CLK}] -density 0.06 -duty 0.15
set_power_activity -pins [get_pins {u_gate_copy1/GCLK flop1/CLK}] -density 0.04 -duty 0.1
set_power_activity -pins [get_pins {delay/A delay/X ring_mux/A0 ring_mux/X ring_inv/A ring_inv/Y flop2/CLK}] -density 0.02 -duty 0.5
set_power_activity -pins [get_pins {u_gate/GATE u_gate_copy1/GATE flop*/D flop*/SCD flop*/Q}] -density 0.01 -duty 0.3
set_power_activity -pins [get_pins {u_gate/SCE u_gate_copy1/SCE flop*/SCE ring_mux/S}] -density 0 -duty 0
set_power_activity -pins [get_pins {flop*/RESET_B}] -density 0 -duty 1
