# log read
# The 2,048-word log SRAMs give their data 8.99 ns after the clock at the slow
# corner, so the log read takes two cycles. No log SRAM access is made in the
# cycle after a read, and the output register loads two cycles after the
# read's edge, so the data outputs hold the read's word for the whole second
# cycle. The bench asserts both on every log read.
set log_word [get_pins {u_core.u_fail_log.u_log*.dout*/D}]
set_multicycle_path -setup 2 -from [get_cells {u_core.u_fail_log.u_log*.u_macro}] -to $log_word
set_multicycle_path -hold 1 -from [get_cells {u_core.u_fail_log.u_log*.u_macro}] -to $log_word
