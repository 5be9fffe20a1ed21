# Snoop-filter agent top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The payload macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Mode
# Functional mode holds the scan enable low, so the flops load their functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode low, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Outside drivers and loads
# A timing view is written without the drivers, which it would count into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Fabric requests, west
set request_in [get_ports {req0_valid req0_data* req1_valid req1_data*}]
set request_out [get_ports {req0_ready req1_ready}]
set_input_delay {*}$core_outside -max 625 $request_in
set_input_delay {*}$core_outside -min 0 $request_in
set_output_delay {*}$core_outside -max 625 $request_out
set_output_delay {*}$core_outside -min 0 $request_out

# Completions, west
set completion_out [get_ports {cpl0_valid cpl0_data* cpl1_valid cpl1_data*}]
set completion_in [get_ports {cpl0_ready cpl1_ready}]
set_output_delay {*}$core_outside -max 500 $completion_out
set_output_delay {*}$core_outside -min 0 $completion_out
set_input_delay {*}$core_outside -max 500 $completion_in
set_input_delay {*}$core_outside -min 0 $completion_in

# Snoops, credits and responses, east
set snoop_out [get_ports {snp*_valid snp*_data*}]
set snoop_in [get_ports {snp*_credit rsp*_valid rsp*_data*}]
set_output_delay {*}$core_outside -max 560 $snoop_out
set_output_delay {*}$core_outside -min 0 $snoop_out
set_input_delay {*}$core_outside -max 560 $snoop_in
set_input_delay {*}$core_outside -min 0 $snoop_in

# Register ring, north
set ring_in [get_ports {ring_in_valid ring_in_data* ring_id*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan ports, north
# Chains 0 to 22 shift on core_clk and chain 23 on ring_clk. Scan data carries nothing in this mode,
# so the ports keep 40% of their clock's period outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[23]}]

# Resets
# Both resets are asserted and released through a two-flop synchronizer in their own domain, so in
# this mode each port reaches only its synchronizer's first stage and has no clock. The bound keeps
# that wire within one core_clk period. The synchronized resets are timed as ordinary paths.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold does not apply, because the first stage samples an asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Each crossing is a toggle into a two-flop synchronizer, with its data
# held stable until acknowledged, so a path is bounded by one core_clk period instead of timed.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold does not apply, because the data is read two synchronizer stages after the toggle.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
