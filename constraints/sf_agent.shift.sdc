# Snoop-filter agent top, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Shift mode holds the scan enable high, so every chain shifts from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high, so the reset ports bypass their synchronizers and the synchronizer flops can shift.
set_case_analysis 1 [get_ports test_mode]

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

# Core ports
# Shift gives each port 40% of the 10 ns period outside, as the ring ports have in functional mode.
set core_in [get_ports {req*_valid req*_data* cpl*_ready snp*_credit rsp*_valid rsp*_data*}]
set core_out [get_ports {req*_ready cpl*_valid cpl*_data* snp*_valid snp*_data*}]
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Register ring, north
set ring_in [get_ports {ring_in_valid ring_in_data* ring_id*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan ports, north
# Chains 0 to 22 shift on core_clk and chain 23 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[23]}]

# Resets
# With test mode high, both resets bypass their synchronizers and reach the logic straight from
# their ports. The bound keeps them within one core_clk period of every register they clear.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Through the test-mode bypass and the reset gating of the valid and ready outputs, a reset also
# reaches outputs in shift. The resets are held steady while the chains shift, so those paths are
# bounded by one shift period less the output budget instead of one core_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [all_outputs]
# Hold does not apply, because the resets are held steady while the chains shift.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# The clocks stay asynchronous in shift. No chain mixes them, and the functional crossings are bounded
# as in functional mode: a toggle into a two-flop synchronizer, with its data held stable.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold does not apply, because the data is read two synchronizer stages after the toggle.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
