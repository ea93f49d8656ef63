#!/bin/bash
# tools/equiv.sh WORK_DIR REFERENCE NETLIST STAGES_DIR THREADS BUDGET_S LIBERTY..
set -euo pipefail

work=$1
reference=$2
netlist=$3
stages=$4
threads=$5
budget=$6
shift 6
here=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# scan outputs are stitched by the layout and have no RTL counterpart
python3 "$here/tools/drop_ports.py" "$netlist" "$work/in/netlist.v" txs scan_out

# the RTL reference is read as Yosys's word cells, and the stages of synthesis
# guide the search; a placed or routed netlist takes the same stages, since
# the layout only buffers, sizes and swaps in scan flops
cp "$reference" "$work/in/golden.v"
cp "$reference.boxes" "$work/in/golden.v.boxes"
cp -r "$(realpath "$stages")" "$work/in/stages"

# control_rule is off because the two clocks are asynchronous: the rule has no
# way to judge the synchronizers, which the crossing check of sign-off and the
# bench cover instead. Registers are free so that the layout's lockup latch,
# which only a scan input reads, needs no partner.
libraries=$(printf "'%s', " "$@")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/netlist.v', 'in/golden.v.boxes']
verilog_design1_top: 'txs'
verilog_design2_top: 'txs'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
clock: ['clk_core', 'clk_cfg']
constants: {scan_en: 0}
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
