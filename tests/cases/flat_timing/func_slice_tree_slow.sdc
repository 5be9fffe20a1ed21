# Bad input for flat timing: the functional constraints, with every cell inside the slices twice as
# slow when late, so that the slices' registers are clocked far after the top's at the slow corner.
source constraints/sf_agent.func.sdc
set_timing_derate -late -cell_delay 2.0 [get_cells {u_slice0/* u_slice1/* u_slice2/* u_slice3/*}]
