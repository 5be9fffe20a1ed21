# Interim slow-corner timing view of the slice, written by laypnr from the synthesized netlist.
# The top's synthesis reads it in place of the placed slice's view, which the layout flow writes later.
# Clocks are ideal and wires are left out, so its arcs are estimates. The drivers stay out of the SDC,
# since the view would count them into every arc.

set netlist $::env(VIEW_NETLIST)
set sdc $::env(VIEW_SDC)
set view $::env(VIEW_LIB)

# Libraries
set cell_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $cell_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $cell_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cell_dir/fakeram_256x64.lib

# Design and constraints
read_verilog $netlist
link_design sf_slice
set ::timing_view 1
read_sdc $sdc

# View
write_timing_model -library_name sf_slice -cell_name sf_slice $view
