set_load -pin_load 0.01 [get_ports {q}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {clk aux_clk test_mode scan_en rst_n en d}]
