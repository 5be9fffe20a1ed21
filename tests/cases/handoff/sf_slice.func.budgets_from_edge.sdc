# Slice, functional mode, with the port budgets counted from the clock edge at core_clk instead of from
# the mean clock arrival at the registers (ps, fF). The hand-off timing comparison must reject it.

# Clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Mode
set_case_analysis 0 [get_ports scan_en]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets without the mean arrival
set_input_delay -clock core_clk -max 750 [get_ports {lk_valid lk_addr* lk_cmd* lk_requester* lk_meta* inj_*}]
set_input_delay -clock core_clk -min 0 [get_ports {lk_valid lk_addr* lk_cmd* lk_requester* lk_meta* inj_*}]
set_output_delay -clock core_clk -max 750 [get_ports {lk_ready res_*}]
set_output_delay -clock core_clk -min 0 [get_ports {lk_ready res_*}]
set_input_delay -clock core_clk -max 625 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock core_clk -max 500 [get_ports scan_in*]
set_input_delay -clock core_clk -min 0 [get_ports scan_in*]
set_output_delay -clock core_clk -max 500 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0 [get_ports scan_out*]

# Clocks through the routed tree
set_propagated_clock [all_clocks]
