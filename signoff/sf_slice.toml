# Slice partition: sign-off configuration
include = "signoff/sf_slice.limits.toml"
design = "designs/sf_slice.json"
patience = 3

[files]
synth = "build/sf_slice/1_synth.v"
def = "build/sf_slice/final.def"
gds = "build/sf_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the top's payload memory, which the bench around the slice instantiates
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice.shift.sdc"]

# scan is stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Port budgets of the partition
# The lookup and result ports are registered on both sides with a whole cycle of
# transport, so the top's wire and register take 60% of the period.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lk_valid", "lk_addr*", "lk_cmd*", "lk_requester*", "lk_meta*", "inj_*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["lk_ready", "res_*"]
modes = ["func"]
output_ns = [0.0, 0.75]

# the synchronized reset comes through the top's buffer tree
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["lk_*", "inj_*", "res_*", "core_rst_n", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Faults special to this design

# Withdrawn shape in the way wrapper
# The script is run directly, because make check-macros would first resynthesize from the
# patched wrapper. Its report names the macro, and the run keeps the report under build/, which
# the check searches, so sed rewords the name.
[[fault]]
name = "withdrawn_shape"
patch = "tests/cases/withdrawn_macro/way_ram_withdrawn_shape.patch"
command = "python3 scripts/check_withdrawn_macro.py . build/ | sed 's/ names .*/ names the withdrawn macro/'"
says = "rtl/lib/sf_way_ram.sv names the withdrawn macro"

# One-cycle bypass removed
[[fault]]
name = "no_one_cycle_bypass"
patch = "tests/cases/faults/no_one_cycle_bypass.patch"
fails = "bench"
