# Snoop-filter agent (the top) of release 1.2: the counter controls as a functional ECO on the routed top of release 1.1
include = "signoff/sf_agent_eco.limits.toml"
name = "sf_agent_eco"
design = "designs/sf_agent_eco.json"
patience = 4

# synth is the patched RTL's own synthesis, which the ECO netlist is proved against
[files]
synth = "build/sf_agent_eco/1_synth.v"
def = "build/sf_agent_eco/final.def"
gds = "build/sf_agent_eco/final.gds"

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
to = ["u_reset_control.u_ring_reset_sync.first_stage"]
modes = ["func"]
reason = "the ring reset is asserted and released through its own two-flop synchronizer, and in functional mode the pin reaches nothing else"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.u_core_reset_sync.second_stage", "u_reset_control.u_ring_reset_sync.second_stage"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer, which power-on detection reads"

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

# No FLUSH after a core reset
# The patch changes rtl/, and the patched copy is made again from it.
[[fault]]
name = "no_flush_after_core_reset"
patch = "tests/cases/faults/no_flush_after_core_reset.patch"
build = "make eco-source"
fails = "bench"

# The ECO against the routed top of release 1.1, which keeps its ports, pins, outline, placement and clock tree
[frozen]
start = "build/sf_agent/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO removes no 1.1 cell. Its one new register, the counters' hold bit of CONTROL, is a new sink
# of the nearest ungated leaf net of core_clk, and the tree's cells and places stay as they are.
except = ["u_registers.counters_hold$_SDFFE_PP0P_"]
reason = "release 1.2 adds the counters' hold register to the register block by a functional ECO on the signed-off 1.1 top"

# Size of the ECO
# The plan adds 42 cells: the hold register and its 3 gates, 26 event gates, 2 drivers of the new
# counter reset nets, 9 gates of the read data and the hold's inverter. Repair then buffers the two
# reset nets (176 and 55 pins) and the hold's fan-out, about 25 buffers, so 80 is the bound. It removes,
# resizes and moves no 1.1 cell. The nets are the 42 new ones, the 1.1 nets that lose or gain pins
# (the reset tree's 25 nets, the 26 event nets, the scan and clock nets) and those of the buffers.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180
