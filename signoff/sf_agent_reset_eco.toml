# Snoop-filter agent (the top) of release 1.3: the two reset faults as a functional ECO on the routed top of release 1.2
include = "signoff/sf_agent_eco.limits.toml"
name = "sf_agent_reset_eco"
design = "designs/sf_agent_reset_eco.json"
patience = 4

# synth is the patched RTL's own synthesis, which the ECO netlist is proved against
[files]
synth = "build/sf_agent_reset_eco/1_synth.v"
def = "build/sf_agent_reset_eco/final.def"
gds = "build/sf_agent_reset_eco/final.gds"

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

# Inputs that the design does not read

[[allow]]
what = "unread_input"
names = [
  "req0_data[0]", "req0_data[1]", "req0_data[2]", "req0_data[3]", "req0_data[4]", "req0_data[5]", "req0_data[6]",
  "req1_data[0]", "req1_data[1]", "req1_data[2]", "req1_data[3]", "req1_data[4]", "req1_data[5]", "req1_data[6]",
]
reason = "bits 6 to 0 of a request address are the byte in the 128-byte line, which a line-grained filter does not use"

[[allow]]
what = "unread_input"
names = [
  "rsp0_data[6]", "rsp0_data[7]", "rsp0_data[8]", "rsp0_data[9]", "rsp0_data[10]", "rsp0_data[11]", "rsp0_data[12]",
  "rsp0_data[13]", "rsp0_data[14]", "rsp0_data[15]", "rsp1_data[6]", "rsp1_data[7]", "rsp1_data[8]", "rsp1_data[9]",
  "rsp1_data[10]", "rsp1_data[11]", "rsp1_data[12]", "rsp1_data[13]", "rsp1_data[14]", "rsp1_data[15]", "rsp2_data[6]",
  "rsp2_data[7]", "rsp2_data[8]", "rsp2_data[9]", "rsp2_data[10]", "rsp2_data[11]", "rsp2_data[12]", "rsp2_data[13]",
  "rsp2_data[14]", "rsp2_data[15]", "rsp3_data[6]", "rsp3_data[7]", "rsp3_data[8]", "rsp3_data[9]", "rsp3_data[10]",
  "rsp3_data[11]", "rsp3_data[12]", "rsp3_data[13]", "rsp3_data[14]", "rsp3_data[15]", "rsp4_data[6]", "rsp4_data[7]",
  "rsp4_data[8]", "rsp4_data[9]", "rsp4_data[10]", "rsp4_data[11]", "rsp4_data[12]", "rsp4_data[13]", "rsp4_data[14]",
  "rsp4_data[15]", "rsp5_data[6]", "rsp5_data[7]", "rsp5_data[8]", "rsp5_data[9]", "rsp5_data[10]", "rsp5_data[11]",
  "rsp5_data[12]", "rsp5_data[13]", "rsp5_data[14]", "rsp5_data[15]", "rsp6_data[6]", "rsp6_data[7]", "rsp6_data[8]",
  "rsp6_data[9]", "rsp6_data[10]", "rsp6_data[11]", "rsp6_data[12]", "rsp6_data[13]", "rsp6_data[14]", "rsp6_data[15]",
  "rsp7_data[6]", "rsp7_data[7]", "rsp7_data[8]", "rsp7_data[9]", "rsp7_data[10]", "rsp7_data[11]", "rsp7_data[12]",
  "rsp7_data[13]", "rsp7_data[14]", "rsp7_data[15]",
]
reason = "bits 15 to 6 of a snoop response are zero by the interface specification; the agent reads the entry index and the data bit"

# Crossings between core_clk and ring_clk, and the reset pins

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset is asserted and released through its own two-flop synchronizer, and in functional mode the pin reaches nothing else"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_reset_sync.first_stage", "u_reset_control.u_ring_pin_in_core.first_stage"]
modes = ["func"]
reason = "the ring reset is asserted and released through its own two-flop synchronizer, and reaches the core domain's power-on decision through a second one; in functional mode the pin reaches nothing else"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.u_ring_reset_sync.second_stage"]
reason = "the synchronized ring reset enters the core domain through a two-flop synchronizer, which the register handshake reads"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.done_toggle", "u_ring_node.access_toggle"]
reason = "request and acknowledge toggles of the register access handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_data", "u_ring_node.access_write"]
reason = "the ring node holds the access words stable from its request toggle until the acknowledge, and the core reads them only once the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.done_data", "u_registers.done_error"]
reason = "the core holds the response words stable from its acknowledge toggle until the next request, and the ring node reads them only once the synchronized acknowledge toggle arrives"

# IR drop fed at the modelled bumps, every 40 um for each rail on M9: each bump feeds the two
# straps of its net under its 16 um pad, at the pad's centre and edges (the power grid stage's list)
[power]
sources.VDD = [
  ["M9", 16.160, 12.000], ["M9", 16.160, 20.000], ["M9", 16.160, 28.000], ["M9", 26.160, 12.000],
  ["M9", 26.160, 20.000], ["M9", 26.160, 28.000], ["M9", 16.160, 52.000], ["M9", 16.160, 60.000],
  ["M9", 16.160, 68.000], ["M9", 26.160, 52.000], ["M9", 26.160, 60.000], ["M9", 26.160, 68.000],
  ["M9", 16.160, 92.000], ["M9", 16.160, 100.000], ["M9", 16.160, 108.000], ["M9", 26.160, 92.000],
  ["M9", 26.160, 100.000], ["M9", 26.160, 108.000], ["M9", 16.160, 132.000], ["M9", 16.160, 140.000],
  ["M9", 16.160, 148.000], ["M9", 26.160, 132.000], ["M9", 26.160, 140.000], ["M9", 26.160, 148.000],
  ["M9", 16.160, 172.000], ["M9", 16.160, 180.000], ["M9", 16.160, 188.000], ["M9", 26.160, 172.000],
  ["M9", 26.160, 180.000], ["M9", 26.160, 188.000], ["M9", 16.160, 212.000], ["M9", 16.160, 220.000],
  ["M9", 16.160, 228.000], ["M9", 26.160, 212.000], ["M9", 26.160, 220.000], ["M9", 26.160, 228.000],
  ["M9", 56.160, 12.000], ["M9", 56.160, 20.000], ["M9", 56.160, 28.000], ["M9", 66.160, 12.000],
  ["M9", 66.160, 20.000], ["M9", 66.160, 28.000], ["M9", 56.160, 52.000], ["M9", 56.160, 60.000],
  ["M9", 56.160, 68.000], ["M9", 66.160, 52.000], ["M9", 66.160, 60.000], ["M9", 66.160, 68.000],
  ["M9", 56.160, 92.000], ["M9", 56.160, 100.000], ["M9", 56.160, 108.000], ["M9", 66.160, 92.000],
  ["M9", 66.160, 100.000], ["M9", 66.160, 108.000], ["M9", 56.160, 132.000], ["M9", 56.160, 140.000],
  ["M9", 56.160, 148.000], ["M9", 66.160, 132.000], ["M9", 66.160, 140.000], ["M9", 66.160, 148.000],
  ["M9", 56.160, 172.000], ["M9", 56.160, 180.000], ["M9", 56.160, 188.000], ["M9", 66.160, 172.000],
  ["M9", 66.160, 180.000], ["M9", 66.160, 188.000], ["M9", 56.160, 212.000], ["M9", 56.160, 220.000],
  ["M9", 56.160, 228.000], ["M9", 66.160, 212.000], ["M9", 66.160, 220.000], ["M9", 66.160, 228.000],
  ["M9", 96.160, 12.000], ["M9", 96.160, 20.000], ["M9", 96.160, 28.000], ["M9", 106.160, 12.000],
  ["M9", 106.160, 20.000], ["M9", 106.160, 28.000], ["M9", 96.160, 52.000], ["M9", 96.160, 60.000],
  ["M9", 96.160, 68.000], ["M9", 106.160, 52.000], ["M9", 106.160, 60.000], ["M9", 106.160, 68.000],
  ["M9", 96.160, 92.000], ["M9", 96.160, 100.000], ["M9", 96.160, 108.000], ["M9", 106.160, 92.000],
  ["M9", 106.160, 100.000], ["M9", 106.160, 108.000], ["M9", 96.160, 132.000], ["M9", 96.160, 140.000],
  ["M9", 96.160, 148.000], ["M9", 106.160, 132.000], ["M9", 106.160, 140.000], ["M9", 106.160, 148.000],
  ["M9", 96.160, 172.000], ["M9", 96.160, 180.000], ["M9", 96.160, 188.000], ["M9", 106.160, 172.000],
  ["M9", 106.160, 180.000], ["M9", 106.160, 188.000], ["M9", 96.160, 212.000], ["M9", 96.160, 220.000],
  ["M9", 96.160, 228.000], ["M9", 106.160, 212.000], ["M9", 106.160, 220.000], ["M9", 106.160, 228.000],
  ["M9", 136.160, 12.000], ["M9", 136.160, 20.000], ["M9", 136.160, 28.000], ["M9", 146.160, 12.000],
  ["M9", 146.160, 20.000], ["M9", 146.160, 28.000], ["M9", 136.160, 52.000], ["M9", 136.160, 60.000],
  ["M9", 136.160, 68.000], ["M9", 146.160, 52.000], ["M9", 146.160, 60.000], ["M9", 146.160, 68.000],
  ["M9", 136.160, 92.000], ["M9", 136.160, 100.000], ["M9", 136.160, 108.000], ["M9", 146.160, 92.000],
  ["M9", 146.160, 100.000], ["M9", 146.160, 108.000], ["M9", 136.160, 132.000], ["M9", 136.160, 140.000],
  ["M9", 136.160, 148.000], ["M9", 146.160, 132.000], ["M9", 146.160, 140.000], ["M9", 146.160, 148.000],
  ["M9", 136.160, 172.000], ["M9", 136.160, 180.000], ["M9", 136.160, 188.000], ["M9", 146.160, 172.000],
  ["M9", 146.160, 180.000], ["M9", 146.160, 188.000], ["M9", 136.160, 212.000], ["M9", 136.160, 220.000],
  ["M9", 136.160, 228.000], ["M9", 146.160, 212.000], ["M9", 146.160, 220.000], ["M9", 146.160, 228.000],
  ["M9", 176.160, 12.000], ["M9", 176.160, 20.000], ["M9", 176.160, 28.000], ["M9", 186.160, 12.000],
  ["M9", 186.160, 20.000], ["M9", 186.160, 28.000], ["M9", 176.160, 52.000], ["M9", 176.160, 60.000],
  ["M9", 176.160, 68.000], ["M9", 186.160, 52.000], ["M9", 186.160, 60.000], ["M9", 186.160, 68.000],
  ["M9", 176.160, 92.000], ["M9", 176.160, 100.000], ["M9", 176.160, 108.000], ["M9", 186.160, 92.000],
  ["M9", 186.160, 100.000], ["M9", 186.160, 108.000], ["M9", 176.160, 132.000], ["M9", 176.160, 140.000],
  ["M9", 176.160, 148.000], ["M9", 186.160, 132.000], ["M9", 186.160, 140.000], ["M9", 186.160, 148.000],
  ["M9", 176.160, 172.000], ["M9", 176.160, 180.000], ["M9", 176.160, 188.000], ["M9", 186.160, 172.000],
  ["M9", 186.160, 180.000], ["M9", 186.160, 188.000], ["M9", 176.160, 212.000], ["M9", 176.160, 220.000],
  ["M9", 176.160, 228.000], ["M9", 186.160, 212.000], ["M9", 186.160, 220.000], ["M9", 186.160, 228.000],
  ["M9", 216.160, 12.000], ["M9", 216.160, 20.000], ["M9", 216.160, 28.000], ["M9", 226.160, 12.000],
  ["M9", 226.160, 20.000], ["M9", 226.160, 28.000], ["M9", 216.160, 52.000], ["M9", 216.160, 60.000],
  ["M9", 216.160, 68.000], ["M9", 226.160, 52.000], ["M9", 226.160, 60.000], ["M9", 226.160, 68.000],
  ["M9", 216.160, 92.000], ["M9", 216.160, 100.000], ["M9", 216.160, 108.000], ["M9", 226.160, 92.000],
  ["M9", 226.160, 100.000], ["M9", 226.160, 108.000], ["M9", 216.160, 132.000], ["M9", 216.160, 140.000],
  ["M9", 216.160, 148.000], ["M9", 226.160, 132.000], ["M9", 226.160, 140.000], ["M9", 226.160, 148.000],
  ["M9", 216.160, 172.000], ["M9", 216.160, 180.000], ["M9", 216.160, 188.000], ["M9", 226.160, 172.000],
  ["M9", 226.160, 180.000], ["M9", 226.160, 188.000], ["M9", 216.160, 212.000], ["M9", 216.160, 220.000],
  ["M9", 216.160, 228.000], ["M9", 226.160, 212.000], ["M9", 226.160, 220.000], ["M9", 226.160, 228.000],
  ["M9", 256.160, 12.000], ["M9", 256.160, 20.000], ["M9", 256.160, 28.000], ["M9", 266.160, 12.000],
  ["M9", 266.160, 20.000], ["M9", 266.160, 28.000], ["M9", 256.160, 52.000], ["M9", 256.160, 60.000],
  ["M9", 256.160, 68.000], ["M9", 266.160, 52.000], ["M9", 266.160, 60.000], ["M9", 266.160, 68.000],
  ["M9", 256.160, 92.000], ["M9", 256.160, 100.000], ["M9", 256.160, 108.000], ["M9", 266.160, 92.000],
  ["M9", 266.160, 100.000], ["M9", 266.160, 108.000], ["M9", 256.160, 132.000], ["M9", 256.160, 140.000],
  ["M9", 256.160, 148.000], ["M9", 266.160, 132.000], ["M9", 266.160, 140.000], ["M9", 266.160, 148.000],
  ["M9", 256.160, 172.000], ["M9", 256.160, 180.000], ["M9", 256.160, 188.000], ["M9", 266.160, 172.000],
  ["M9", 266.160, 180.000], ["M9", 266.160, 188.000], ["M9", 256.160, 212.000], ["M9", 256.160, 220.000],
  ["M9", 256.160, 228.000], ["M9", 266.160, 212.000], ["M9", 266.160, 220.000], ["M9", 266.160, 228.000],
  ["M9", 296.160, 12.000], ["M9", 296.160, 20.000], ["M9", 296.160, 28.000], ["M9", 306.160, 12.000],
  ["M9", 306.160, 20.000], ["M9", 306.160, 28.000], ["M9", 296.160, 52.000], ["M9", 296.160, 60.000],
  ["M9", 296.160, 68.000], ["M9", 306.160, 52.000], ["M9", 306.160, 60.000], ["M9", 306.160, 68.000],
  ["M9", 296.160, 92.000], ["M9", 296.160, 100.000], ["M9", 296.160, 108.000], ["M9", 306.160, 92.000],
  ["M9", 306.160, 100.000], ["M9", 306.160, 108.000], ["M9", 296.160, 132.000], ["M9", 296.160, 140.000],
  ["M9", 296.160, 148.000], ["M9", 306.160, 132.000], ["M9", 306.160, 140.000], ["M9", 306.160, 148.000],
  ["M9", 296.160, 172.000], ["M9", 296.160, 180.000], ["M9", 296.160, 188.000], ["M9", 306.160, 172.000],
  ["M9", 306.160, 180.000], ["M9", 306.160, 188.000], ["M9", 296.160, 212.000], ["M9", 296.160, 220.000],
  ["M9", 296.160, 228.000], ["M9", 306.160, 212.000], ["M9", 306.160, 220.000], ["M9", 306.160, 228.000],
  ["M9", 336.160, 12.000], ["M9", 336.160, 20.000], ["M9", 336.160, 28.000], ["M9", 346.160, 12.000],
  ["M9", 346.160, 20.000], ["M9", 346.160, 28.000], ["M9", 336.160, 52.000], ["M9", 336.160, 60.000],
  ["M9", 336.160, 68.000], ["M9", 346.160, 52.000], ["M9", 346.160, 60.000], ["M9", 346.160, 68.000],
  ["M9", 336.160, 92.000], ["M9", 336.160, 100.000], ["M9", 336.160, 108.000], ["M9", 346.160, 92.000],
  ["M9", 346.160, 100.000], ["M9", 346.160, 108.000], ["M9", 336.160, 132.000], ["M9", 336.160, 140.000],
  ["M9", 336.160, 148.000], ["M9", 346.160, 132.000], ["M9", 346.160, 140.000], ["M9", 346.160, 148.000],
  ["M9", 336.160, 172.000], ["M9", 336.160, 180.000], ["M9", 336.160, 188.000], ["M9", 346.160, 172.000],
  ["M9", 346.160, 180.000], ["M9", 346.160, 188.000], ["M9", 336.160, 212.000], ["M9", 336.160, 220.000],
  ["M9", 336.160, 228.000], ["M9", 346.160, 212.000], ["M9", 346.160, 220.000], ["M9", 346.160, 228.000],
]
sources.VSS = [
  ["M9", 31.160, 32.000], ["M9", 31.160, 40.000], ["M9", 31.160, 48.000], ["M9", 41.160, 32.000],
  ["M9", 41.160, 40.000], ["M9", 41.160, 48.000], ["M9", 31.160, 72.000], ["M9", 31.160, 80.000],
  ["M9", 31.160, 88.000], ["M9", 41.160, 72.000], ["M9", 41.160, 80.000], ["M9", 41.160, 88.000],
  ["M9", 31.160, 112.000], ["M9", 31.160, 120.000], ["M9", 31.160, 128.000], ["M9", 41.160, 112.000],
  ["M9", 41.160, 120.000], ["M9", 41.160, 128.000], ["M9", 31.160, 152.000], ["M9", 31.160, 160.000],
  ["M9", 31.160, 168.000], ["M9", 41.160, 152.000], ["M9", 41.160, 160.000], ["M9", 41.160, 168.000],
  ["M9", 31.160, 192.000], ["M9", 31.160, 200.000], ["M9", 31.160, 208.000], ["M9", 41.160, 192.000],
  ["M9", 41.160, 200.000], ["M9", 41.160, 208.000], ["M9", 71.160, 32.000], ["M9", 71.160, 40.000],
  ["M9", 71.160, 48.000], ["M9", 81.160, 32.000], ["M9", 81.160, 40.000], ["M9", 81.160, 48.000],
  ["M9", 71.160, 72.000], ["M9", 71.160, 80.000], ["M9", 71.160, 88.000], ["M9", 81.160, 72.000],
  ["M9", 81.160, 80.000], ["M9", 81.160, 88.000], ["M9", 71.160, 112.000], ["M9", 71.160, 120.000],
  ["M9", 71.160, 128.000], ["M9", 81.160, 112.000], ["M9", 81.160, 120.000], ["M9", 81.160, 128.000],
  ["M9", 71.160, 152.000], ["M9", 71.160, 160.000], ["M9", 71.160, 168.000], ["M9", 81.160, 152.000],
  ["M9", 81.160, 160.000], ["M9", 81.160, 168.000], ["M9", 71.160, 192.000], ["M9", 71.160, 200.000],
  ["M9", 71.160, 208.000], ["M9", 81.160, 192.000], ["M9", 81.160, 200.000], ["M9", 81.160, 208.000],
  ["M9", 111.160, 32.000], ["M9", 111.160, 40.000], ["M9", 111.160, 48.000], ["M9", 121.160, 32.000],
  ["M9", 121.160, 40.000], ["M9", 121.160, 48.000], ["M9", 111.160, 72.000], ["M9", 111.160, 80.000],
  ["M9", 111.160, 88.000], ["M9", 121.160, 72.000], ["M9", 121.160, 80.000], ["M9", 121.160, 88.000],
  ["M9", 111.160, 112.000], ["M9", 111.160, 120.000], ["M9", 111.160, 128.000], ["M9", 121.160, 112.000],
  ["M9", 121.160, 120.000], ["M9", 121.160, 128.000], ["M9", 111.160, 152.000], ["M9", 111.160, 160.000],
  ["M9", 111.160, 168.000], ["M9", 121.160, 152.000], ["M9", 121.160, 160.000], ["M9", 121.160, 168.000],
  ["M9", 111.160, 192.000], ["M9", 111.160, 200.000], ["M9", 111.160, 208.000], ["M9", 121.160, 192.000],
  ["M9", 121.160, 200.000], ["M9", 121.160, 208.000], ["M9", 151.160, 32.000], ["M9", 151.160, 40.000],
  ["M9", 151.160, 48.000], ["M9", 161.160, 32.000], ["M9", 161.160, 40.000], ["M9", 161.160, 48.000],
  ["M9", 151.160, 72.000], ["M9", 151.160, 80.000], ["M9", 151.160, 88.000], ["M9", 161.160, 72.000],
  ["M9", 161.160, 80.000], ["M9", 161.160, 88.000], ["M9", 151.160, 112.000], ["M9", 151.160, 120.000],
  ["M9", 151.160, 128.000], ["M9", 161.160, 112.000], ["M9", 161.160, 120.000], ["M9", 161.160, 128.000],
  ["M9", 151.160, 152.000], ["M9", 151.160, 160.000], ["M9", 151.160, 168.000], ["M9", 161.160, 152.000],
  ["M9", 161.160, 160.000], ["M9", 161.160, 168.000], ["M9", 151.160, 192.000], ["M9", 151.160, 200.000],
  ["M9", 151.160, 208.000], ["M9", 161.160, 192.000], ["M9", 161.160, 200.000], ["M9", 161.160, 208.000],
  ["M9", 191.160, 32.000], ["M9", 191.160, 40.000], ["M9", 191.160, 48.000], ["M9", 201.160, 32.000],
  ["M9", 201.160, 40.000], ["M9", 201.160, 48.000], ["M9", 191.160, 72.000], ["M9", 191.160, 80.000],
  ["M9", 191.160, 88.000], ["M9", 201.160, 72.000], ["M9", 201.160, 80.000], ["M9", 201.160, 88.000],
  ["M9", 191.160, 112.000], ["M9", 191.160, 120.000], ["M9", 191.160, 128.000], ["M9", 201.160, 112.000],
  ["M9", 201.160, 120.000], ["M9", 201.160, 128.000], ["M9", 191.160, 152.000], ["M9", 191.160, 160.000],
  ["M9", 191.160, 168.000], ["M9", 201.160, 152.000], ["M9", 201.160, 160.000], ["M9", 201.160, 168.000],
  ["M9", 191.160, 192.000], ["M9", 191.160, 200.000], ["M9", 191.160, 208.000], ["M9", 201.160, 192.000],
  ["M9", 201.160, 200.000], ["M9", 201.160, 208.000], ["M9", 231.160, 32.000], ["M9", 231.160, 40.000],
  ["M9", 231.160, 48.000], ["M9", 241.160, 32.000], ["M9", 241.160, 40.000], ["M9", 241.160, 48.000],
  ["M9", 231.160, 72.000], ["M9", 231.160, 80.000], ["M9", 231.160, 88.000], ["M9", 241.160, 72.000],
  ["M9", 241.160, 80.000], ["M9", 241.160, 88.000], ["M9", 231.160, 112.000], ["M9", 231.160, 120.000],
  ["M9", 231.160, 128.000], ["M9", 241.160, 112.000], ["M9", 241.160, 120.000], ["M9", 241.160, 128.000],
  ["M9", 231.160, 152.000], ["M9", 231.160, 160.000], ["M9", 231.160, 168.000], ["M9", 241.160, 152.000],
  ["M9", 241.160, 160.000], ["M9", 241.160, 168.000], ["M9", 231.160, 192.000], ["M9", 231.160, 200.000],
  ["M9", 231.160, 208.000], ["M9", 241.160, 192.000], ["M9", 241.160, 200.000], ["M9", 241.160, 208.000],
  ["M9", 271.160, 32.000], ["M9", 271.160, 40.000], ["M9", 271.160, 48.000], ["M9", 281.160, 32.000],
  ["M9", 281.160, 40.000], ["M9", 281.160, 48.000], ["M9", 271.160, 72.000], ["M9", 271.160, 80.000],
  ["M9", 271.160, 88.000], ["M9", 281.160, 72.000], ["M9", 281.160, 80.000], ["M9", 281.160, 88.000],
  ["M9", 271.160, 112.000], ["M9", 271.160, 120.000], ["M9", 271.160, 128.000], ["M9", 281.160, 112.000],
  ["M9", 281.160, 120.000], ["M9", 281.160, 128.000], ["M9", 271.160, 152.000], ["M9", 271.160, 160.000],
  ["M9", 271.160, 168.000], ["M9", 281.160, 152.000], ["M9", 281.160, 160.000], ["M9", 281.160, 168.000],
  ["M9", 271.160, 192.000], ["M9", 271.160, 200.000], ["M9", 271.160, 208.000], ["M9", 281.160, 192.000],
  ["M9", 281.160, 200.000], ["M9", 281.160, 208.000], ["M9", 311.160, 32.000], ["M9", 311.160, 40.000],
  ["M9", 311.160, 48.000], ["M9", 321.160, 32.000], ["M9", 321.160, 40.000], ["M9", 321.160, 48.000],
  ["M9", 311.160, 72.000], ["M9", 311.160, 80.000], ["M9", 311.160, 88.000], ["M9", 321.160, 72.000],
  ["M9", 321.160, 80.000], ["M9", 321.160, 88.000], ["M9", 311.160, 112.000], ["M9", 311.160, 120.000],
  ["M9", 311.160, 128.000], ["M9", 321.160, 112.000], ["M9", 321.160, 120.000], ["M9", 321.160, 128.000],
  ["M9", 311.160, 152.000], ["M9", 311.160, 160.000], ["M9", 311.160, 168.000], ["M9", 321.160, 152.000],
  ["M9", 321.160, 160.000], ["M9", 321.160, 168.000], ["M9", 311.160, 192.000], ["M9", 311.160, 200.000],
  ["M9", 311.160, 208.000], ["M9", 321.160, 192.000], ["M9", 321.160, 200.000], ["M9", 321.160, 208.000],
]

# Faults special to this design
# Each is a patch of the ECO's RTL patch, so the patched copy is made again from it.

# A FLUSH after every core reset, as in release 1.2
[[fault]]
name = "flush_after_every_reset"
patch = "tests/cases/faults/flush_after_every_reset.patch"
build = "make reset-eco-source"
fails = "bench"

# Accesses performed during a ring reset, so the cleared request toggle replays the last one
[[fault]]
name = "access_in_ring_reset"
patch = "tests/cases/faults/access_in_ring_reset.patch"
build = "make reset-eco-source"
fails = "bench"

# The ECO against the routed top of release 1.2, which keeps its ports, pins, outline, placement and clock tree
[frozen]
start = "build/sf_agent_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO removes the core reset's synchronizer into the ring domain (two registers, the buffer before it
# and the inverter between its stages), the gate that held the acknowledge toggle at power-on, and the old
# power-on gate with its input buffer. Its twelve new registers are new sinks of the leaf nets of the
# registers beside them, and the tree's cells and places stay as they are: one FLUSH-unanswered bit for
# each snoop port, and the ring pin's synchronizer into the core domain with the two stages that count
# the edges at which both reset pins are seen low.
except = [
  "u_reset_control.u_core_reset_in_ring.first_stage$_DFF_P_", "u_reset_control.u_core_reset_in_ring.data_out$_DFF_P_",
  "load_slew12748", "_42090_", "_41891_", "_39564_", "load_slew11133",
  "gen_peer[0].u_port.flush_unanswered$_DFFE_PP_", "gen_peer[1].u_port.flush_unanswered$_DFFE_PP_",
  "gen_peer[2].u_port.flush_unanswered$_DFFE_PP_", "gen_peer[3].u_port.flush_unanswered$_DFFE_PP_",
  "gen_peer[4].u_port.flush_unanswered$_DFFE_PP_", "gen_peer[5].u_port.flush_unanswered$_DFFE_PP_",
  "gen_peer[6].u_port.flush_unanswered$_DFFE_PP_", "gen_peer[7].u_port.flush_unanswered$_DFFE_PP_",
  "u_reset_control.u_ring_pin_in_core.first_stage$_DFF_P_", "u_reset_control.u_ring_pin_in_core.data_out$_DFF_P_",
  "u_reset_control.overlap[0]$_SDFF_PP0_", "u_reset_control.overlap[1]$_SDFF_PP0_",
]
reason = "release 1.3 mends two reset faults of the signed-off 1.2 top by a functional ECO: a FLUSH-unanswered register in each snoop port, and power-on decided in the core domain alone from both reset pins, so the ring domain's copy of the core reset goes"

# Size of the ECO
# The plan adds 83 cells: in each of the 8 ports the new register and 8 gates (answer decode, next state,
# the FLUSH pending register's reset value); for power-on the ring pin's synchronizer, its inverter, the
# two counting stages and 4 gates; in the register block the two gates that stop accesses while the ring
# reset is seen and the two ties of the old power-on terms. It removes the 7 cells above, and resizes and
# moves none. The nets are the new ones and every 1.2 net that gains or loses a pin, about 190.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 230
