#!/bin/bash
# tools/equiv_kernels.sh WORK_DIR SYNTH_DIR THREADS RTL_FILES LIBERTY..
set -euo pipefail

work=$1
synth=$(realpath "$2")
threads=$3
rtl=$4
shift 4
libraries=$(printf "'%s', " "$@")
lib_words=$(printf -- "--lib %s " "$@")

[ -s "$synth/kernels.tsv" ] || { echo "equiv_kernels: no kernels listed in $synth/kernels.tsv"; exit 1; }
count=$(wc -l < "$synth/kernels.tsv")
share=$(( threads / count > 0 ? threads / count : 1 ))

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")

prove() {
  local box=$1 module=$2 parameters=$3
  local folder="$work/$box"
  rm -rf "$folder"
  mkdir -p "$folder/in"
  local settings=""
  for setting in $parameters; do
    settings="$settings -G $setting"
  done
  # shellcheck disable=SC2086
  gatesyn ref --top "$module" $settings $lib_words -o "$folder/in/golden.v" $rtl > "$folder/reference.log" 2>&1 \
    || { tail -n 20 "$folder/reference.log"; return 1; }
  cp "$synth/kernels/$box/kernel.v" "$folder/in/netlist.v"
  cp -r "$(realpath "$synth/kernels/$box/stages")" "$folder/in/stages"
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/netlist.v']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
clock: ['clk']
threads: $share
budget_wall_s: ${EQUIV_KERNEL_BUDGET_S:-300}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1)
}

pids=()
boxes=()
while IFS=$'\t' read -r box module parameters; do
  prove "$box" "$module" "$parameters" &
  pids+=($!)
  boxes+=("$box")
done < "$synth/kernels.tsv"

failed=0
for index in "${!pids[@]}"; do
  status=0
  wait "${pids[$index]}" || status=$?
  # the verdict line counts the points open without the stages; the ladder's
  # own count, which the hints line of the report gives, is the one to read
  if ! verdict=$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["verdict"] + ", " + r.get("hints", ""))' \
    "$work/${boxes[$index]}/report.json" 2>/dev/null); then
    verdict="no report, see $work/${boxes[$index]}/run.log"
    [ "$status" -ne 0 ] || status=1
  fi
  echo "${boxes[$index]}: exit $status, $verdict"
  [ "$status" -eq 0 ] || failed=$((failed + 1))
done
echo "kernels: $(( ${#pids[@]} - failed )) of ${#pids[@]} proved"
[ "$failed" -eq 0 ]
