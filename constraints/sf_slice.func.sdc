# Snoop-filter slice, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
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
# Functional mode holds the scan enable low, so the flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

# Outside drivers and loads
# A timing view is written without the drivers, which it would count into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Lookup and error injection
# The top's dispatch register drives these and the slice's lookup register takes them one cycle later.
# The top's register and the route from the spine take 60% of the period, which leaves 500 ps inside.
set lookup [get_ports {lk_valid lk_addr* lk_cmd* lk_requester* lk_meta* inj_*}]
set_input_delay {*}$outside -max 750 $lookup
set_input_delay {*}$outside -min 0 $lookup

# Results
# The result register drives these and the top's result stage takes them one cycle later.
# The route to the spine and the top's input logic take 60% of the period, which leaves 500 ps inside.
set result [get_ports {lk_ready res_*}]
set_output_delay {*}$outside -max 750 $result
set_output_delay {*}$outside -min 0 $result

# Reset
# The top's reset synchronizer drives this synchronous reset into every register of the slice.
# Both sides need a fan-out tree, so each gets half the period.
set_input_delay {*}$outside -max 625 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan ports
# Scan data carries nothing in this mode, so the ports keep 40% of the period outside.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
