#!/bin/bash
# tools/equiv.sh rtl|netlist WORK_DIR GOLDEN NETLIST STAGES_DIR THREADS LIBERTY..
set -euo pipefail

kind=$1
work=$2
golden=$3
netlist=$4
stages=$5
threads=$6
shift 6
here=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# scan outputs are stitched by the layout and have no RTL counterpart
python3 "$here/tools/drop_ports.py" "$netlist" "$work/in/netlist.v" txs scan_out

# the RTL reference is read as Yosys's word cells and guided by the stages
# of synthesis; a netlist golden is compared gate for gate
if [ "$kind" = rtl ]; then
  cp "$golden" "$work/in/golden.v"
  cp "$golden.boxes" "$work/in/golden.v.boxes"
  cp -r "$(realpath "$stages")" "$work/in/stages"
  inputs="  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/netlist.v', 'in/golden.v.boxes']"
  reading="golden_x: free
coarse_cells: true
hints: ['in/stages']"
  budget=${EQUIV_BUDGET_S:-1800}
else
  python3 "$here/tools/drop_ports.py" "$golden" "$work/in/golden.v" txs scan_out
  inputs="  - ['in/golden.v']
  - ['in/netlist.v']"
  reading="coarse_cells: false"
  budget=${EQUIV_BUDGET_S:-1800}
fi

# control_rule is off because the two clocks are asynchronous: the rule has no
# way to judge the synchronizers, which the crossing check of sign-off and the
# bench cover instead. Registers are free so that the layout's lockup latch,
# which only a scan input reads, needs no partner.
libraries=$(printf "'%s', " "$@")
cat > "$work/job.yaml" <<EOF
input_paths:
$inputs
verilog_design1_top: 'txs'
verilog_design2_top: 'txs'
liberty_files: [${libraries%, }]
mode: replace
$reading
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
