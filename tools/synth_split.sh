#!/bin/bash
# tools/synth_split.sh OUT_DIR SDC THREADS LIBERTY_FILES RTL_FILES KERNEL_SDC KERNEL_MODULES
set -euo pipefail

out=$1
sdc=$2
threads=$3
liberty=$4
rtl=$5
kernel_sdc=$6
kernels=$7
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$out/kernels" "$out/stages"
mkdir -p "$out/kernels"

# the design around the kernels
gatesyn "$here/synth.tcl" "$out" "$sdc" "$threads" "$liberty" "$rtl" "$kernels" > "$out/top.log" 2>&1 \
  || { cat "$out/top.log"; exit 1; }

# each set of kernel parameters alone, side by side
python3 "$here/box_parameters.py" "$out/top.log" $kernels > "$out/kernels.tsv"
pids=()
while IFS=$'\t' read -r box module parameters; do
  gatesyn "$here/synth_kernel.tcl" "$out/kernels/$box" "$kernel_sdc" 1 "$liberty" "$rtl" "$module" "$parameters" \
    > "$out/kernels/$box.log" 2>&1 &
  pids+=($!)
done < "$out/kernels.tsv"

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
echo "design with $kernels boxed: $(grep -h '\[FLOW-040\]' "$out/top.log" || echo 'no FLOW-040')"
while IFS=$'\t' read -r box module parameters; do
  echo "$box ($module $parameters): $(grep -h '\[FLOW-040\]' "$out/kernels/$box.log" || echo 'no FLOW-040')"
done < "$out/kernels.tsv"
[ "$status" -eq 0 ] || { echo "a kernel build failed, see $out/kernels/*.log"; exit 1; }
