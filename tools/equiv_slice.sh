#!/usr/bin/env bash
# Proves a slice netlist equal to the slice RTL with eqcheck, in functional mode (scan enable held low).
# gatesyn writes the reference from the RTL without the scan outputs, which the RTL ties low, and the same
# ports come off a copy of the netlist. eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real path of the work folder with every input one folder below. Only exit 0 passes.
# Usage: equiv_slice.sh NETLIST STAGES_DIR WORK_DIR SOURCES..
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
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
libraries+=("$cell_dir/fakeram_256x64.lib")

# Inputs
rm -rf "$work"
mkdir -p "$work/in"
lib_words=()
for lib in "${libraries[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top sf_slice "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"
cp -r "$stages" "$work/in/stages"

# Netlist without the scan outputs
# The port becomes a plain wire, so the chain's last flop keeps its connections.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
module = re.search(r"module\s+sf_slice\s*\((.*?)\);", text, re.S)
if module is None:
    sys.exit("no module sf_slice in " + sys.argv[1])
ports = [port.strip() for port in module.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("sf_slice has no port scan_out")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:module.start(1)] + kept + text[module.end(1):]
text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("no single declaration of scan_out")
open(sys.argv[2], "w").write(text)
EOF

# Job
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sf_slice'
verilog_design2_top: 'sf_slice'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# Proof
cd "$work"
eqcheck --config job.yaml
