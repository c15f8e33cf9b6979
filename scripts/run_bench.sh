#!/usr/bin/env bash
# Build and run the testbench with Verilator
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=build/bench
mkdir -p "$out"

# Read the design and bench lists
if [ ! -f design.json ]; then
  echo "run_bench: design.json not found"
  exit 1
fi
json() {
  python3 -c "import json; d = json.load(open('design.json')); $1"
}
mapfile -t rtl_files < <(json 'print("\n".join(d["files"]))') || exit 1
mapfile -t bench_files < <(json 'print("\n".join(d["bench"]["files"]))') || exit 1
mapfile -t runs < <(json 'print("\n".join(d["bench"]["plusargs"]))') || exit 1
bench_top=$(json 'print(d["bench"]["top"])') || exit 1
timescale=$(json 'print(d["bench"].get("timescale") or "1ns/1ps")') || exit 1
period=$(json 'print(d["clocks"][0]["period_ns"])') || exit 1
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "run_bench: design.json lists no RTL files or no runs"
  exit 1
fi

# Add the simulation models of the clock gate and the SRAM
models=(tests/models/ICGx1_ASAP7_75t_R.sv rtl/sim/fakeram7_64x256.sv)
sources=()
for file in "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}"; do
  if [[ ! " ${sources[*]} " =~ " ${file} " ]]; then
    sources+=("$file")
  fi
done

# Build
echo "building $bench_top from ${#sources[@]} files"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
    --top-module "$bench_top" -Mdir "$out/obj" -o bench --build-jobs 4 "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "run_bench: build failed, see $out/build.log"
  exit 1
fi

# Run one bench binary and judge its log
passed=0
failed=0
judge_run() {
  local name=$1
  local folder=$2
  local binary=$3
  shift 3
  local log="$folder/${name//[^A-Za-z0-9_=,.-]/_}.log"
  local start status seconds last reason
  start=$(date +%s.%N)
  timeout 300 "$binary" "$@" "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(python3 -c "import time; print('%.1f' % (time.time() - $start))")

  # Verilator closes with lines of its own that begin with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    echo "$name: PASS (${seconds} s)"
    grep '^FIGURE' "$log" | sed 's/^/  /'
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'BENCH FAIL' "$log" || echo "exit $status, last line: $last")
    echo "$name: FAIL (${seconds} s) $reason"
  fi
}

# Run each entry of the run list
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  judge_run "$name" "$out" "$out/obj/bench" $plusargs
done

# Build and run the four-bank bench in its own folder. It sets BANKS = 4 on
# its own instance, which the sign-off bench may not do, so design.json does
# not list it.
banks4_top=urson_bru_banks4_tb
banks4_out=$out/banks4
mkdir -p "$banks4_out"
banks4_sources=()
for file in "${models[@]}" "${rtl_files[@]}" tests/tb/urson_bru_banks4_tb.sv; do
  if [[ ! " ${banks4_sources[*]} " =~ " ${file} " ]]; then
    banks4_sources+=("$file")
  fi
done
echo "building $banks4_top from ${#banks4_sources[@]} files"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
    --top-module "$banks4_top" -Mdir "$banks4_out/obj" -o bench --build-jobs 4 "${banks4_sources[@]}" \
    > "$banks4_out/build.log" 2>&1; then
  judge_run banks4 "$banks4_out" "$banks4_out/obj/bench"
else
  grep -m 20 '%Error' "$banks4_out/build.log"
  failed=$((failed + 1))
  echo "banks4: FAIL (build, see $banks4_out/build.log)"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
