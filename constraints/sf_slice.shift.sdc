# Snoop-filter slice, scan shift mode (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The way macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Mode
# Shift mode holds the scan enable high, so every chain shifts from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]

# Outside drivers and loads
# A timing view is written without the drivers, which it would count into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every data port
# Shift gives each port 40% of the 10 ns period outside, as the register ring has in functional mode.
set data_in [get_ports {core_rst_n lk_valid lk_addr* lk_cmd* lk_requester* lk_meta* inj_* scan_in*}]
set data_out [get_ports {lk_ready res_* scan_out*}]
set_input_delay {*}$outside -max 4000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 4000 $data_out
set_output_delay {*}$outside -min 0 $data_out
