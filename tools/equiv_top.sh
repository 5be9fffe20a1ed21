#!/usr/bin/env bash
# Proves a top netlist equal to the top RTL with eqcheck, in functional mode, with the slices and payload macros as boxes.
# Usage: equiv_top.sh NETLIST STAGES_DIR SLICE_LIB WORK_DIR SOURCES..
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
slice_lib=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
sources=("$@")

# Libraries
cell_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libraries+=("$(ls "$cell_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -n 1)")
    done
    libraries+=("$cell_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$cell_dir/fakeregfile_32x46.lib" "$slice_lib")

# Reference
# The slices are proven on their own. Their timing view makes each one a box compared at its pins, as in
# the top's synthesis, whose stages then serve as hints. eqcheck refuses paths through links and inputs
# in its own folder, so every input goes one folder below the real work path.
rm -rf "$work"
mkdir -p "$work/in"
lib_words=()
for lib in "${libraries[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top sf_agent "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"
cp -r "$stages" "$work/in/stages"

# Netlist without the scan outputs
# The port becomes a plain wire, so the last flop of each chain keeps its connections.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
module = re.search(r"module\s+sf_agent\s*\((.*?)\);", text, re.S)
if module is None:
    sys.exit("no module sf_agent in " + sys.argv[1])
ports = [port.strip() for port in module.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("sf_agent has no port scan_out")
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:module.start(1)] + kept + text[module.end(1):]
text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("no single declaration of scan_out")
open(sys.argv[2], "w").write(text)
EOF

# Job
# With two clocks the control rule has to be off, so glitches and crossings between them are left to
# the crossing check of sign-off.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sf_agent'
verilog_design2_top: 'sf_agent'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# Proof
cd "$work"
status=0
eqcheck --config job.yaml || status=$?

# Summary
if [ -f report.json ]; then
    python3 - report.json <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report.get("comparison") or {}
counted = report.get("counted") or {}
wall = (report.get("resources") or {}).get("wall_s") or 0
print(f"equiv_top: {report.get('verdict')} (exit {report.get('exit_code')}) in {wall:.0f} s, "
      f"{comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')} compare points "
      f"({counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} box pins), "
      f"{comparison.get('differences_found')} differences")
EOF
fi
exit $status
