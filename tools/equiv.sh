#!/bin/bash
# tools/equiv.sh WORK_DIR REFERENCE NETLIST STAGES_DIR THREADS LIBERTY..
set -euo pipefail

work=$1
reference=$2
netlist=$3
stages=$4
threads=$5
shift 5
here=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$(realpath "$stages")" "$work/in/stages"

# scan outputs are stitched by the layout and have no RTL counterpart
python3 "$here/tools/drop_ports.py" "$netlist" "$work/in/netlist.v" txs scan_out

# control_rule is off because the two clocks are asynchronous: the rule has no
# way to judge the synchronizers, which the crossing check of sign-off and the
# bench cover instead.
libraries=$(printf "'%s', " "$@")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'txs'
verilog_design2_top: 'txs'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
