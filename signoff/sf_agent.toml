# Snoop-filter agent (the top): sign-off configuration
include = "signoff/sf_agent.limits.toml"
design = "designs/sf_agent.json"
patience = 4

[files]
synth = "build/sf_agent/1_synth.v"
def = "build/sf_agent/final.def"
gds = "build/sf_agent/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# the hardened slice, written by its own layout run
[[macro]]
name = "sf_slice"
lef = "build/sf_slice/views/sf_slice.lef"
gds = "build/sf_slice/final.gds"
lib = { slow = "build/sf_slice/views/sf_slice_SS.lib", typical = "build/sf_slice/views/sf_slice_TT.lib", fast = "build/sf_slice/views/sf_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sf_agent.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_agent.shift.sdc"]

# scan is stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Port budgets beyond the specification's channels
# The ring chain shifts on ring_clk, the other chains on core_clk.
[[timing.port]]
name = ["scan_in[23]", "scan_out[23]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["req*", "cpl*", "snp*", "rsp*", "ring*", "scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
