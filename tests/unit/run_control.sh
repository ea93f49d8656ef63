#!/bin/bash
# builds and runs the unit benches with Verilator; exits 1 if any fails
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ct/unit
mkdir -p "$out"
rtl=$root/rtl
common=("$rtl/txs_pkg.sv" "$rtl/txs_clock_gate.sv" "$rtl/txs_sync.sv" "$rtl/txs_reset_sync.sv" "$root/sim/ICGx1_ASAP7_75t_L.sv")

declare -A files
files[txs_input_tb]="$rtl/txs_input.sv"
files[txs_cfg_port_tb]="$rtl/txs_reset_ctrl.sv $rtl/txs_cfg_port.sv"
files[txs_schedule_tb]="$rtl/txs_input.sv $rtl/txs_bank_if.sv $rtl/txs_bank.sv $rtl/txs_sequencer.sv $root/sim/fakeram7_64x256.sv"
files[txs_reset_tb]="$rtl/txs_reset_ctrl.sv $rtl/txs_input.sv $rtl/txs_out_queue.sv $rtl/txs_cfg_port.sv"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(txs_input_tb txs_cfg_port_tb txs_reset_tb txs_schedule_tb)
fi

status=0
for bench in "${benches[@]}"; do
  dir=$out/$bench
  rm -rf "$dir"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir" --top-module "$bench" \
      "${common[@]}" ${files[$bench]} "$root/tests/unit/$bench.sv" > "$dir.build.log" 2>&1; then
    echo "FAIL $bench: build, see $dir.build.log"
    status=1
    continue
  fi
  for seed in 1 2 3; do
    extra=""
    if [ "$bench" = txs_cfg_port_tb ] && [ $seed = 3 ]; then
      extra=+core_half_ps=5000
    fi
    "$dir/V$bench" +seed=$seed $extra > "$dir.seed$seed.log" 2>&1
    if grep -q "^PASS $bench" "$dir.seed$seed.log" && ! grep -q -E "FAIL|%Error" "$dir.seed$seed.log"; then
      echo "PASS $bench seed $seed: $(grep -v -E '^(PASS|- )' "$dir.seed$seed.log" | tr '\n' ' ')"
    else
      echo "FAIL $bench seed $seed, see $dir.seed$seed.log"
      status=1
    fi
  done
done
exit $status
