# Constraints of the reset-path check's bad input, in the form of the functional mode's
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock core_clk 625 [get_ports data_in]
set_output_delay -clock core_clk 500 [get_ports {data_out core_reset_out ring_reset_out}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
