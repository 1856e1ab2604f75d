#!/usr/bin/env bash
# Build and run the top-level testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# BENCH_RTL_ROOT builds against another tree that holds rtl/files.f, and BENCH_OUT keeps its build apart
rtl_root=$(cd "${BENCH_RTL_ROOT:-$root}" && pwd)
out=${BENCH_OUT:-$root/build/bench}
period_ns=0.94118
runs=(
  "+test=workload"
  "+test=reset_core"
  "+test=reset_axi"
  "+test=r1_slot0"
  "+test=r3_odd_even"
  "+test=r6_tail"
  "+test=frame_align"
  "+test=config"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=ties"
  "+test=fill_levels"
  "+test=axi_order"
)

# Pick runs whose arguments contain the given words, if any
if [ $# -gt 0 ]; then
  chosen=()
  for run in "${runs[@]}"; do
    for word in "$@"; do
      if [[ "$run" == *"$word"* ]]; then
        chosen+=("$run")
        break
      fi
    done
  done
  runs=("${chosen[@]}")
fi

cd "$root"
mkdir -p "$out"

# Build
echo "bench: building $rtl_root/rtl in $out"
start=$(date +%s)
mapfile -t rtl < <(grep -v '^\s*$' "$rtl_root/rtl/files.f" | sed "s|^|$rtl_root/|")
verilator --binary --timing -j 4 --top-module grs_tb --Mdir "$out/obj" -o grs_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  tb/cells/*.sv "${rtl[@]}" tb/grs_model_pkg.sv tb/grs_tb.sv > "$out/build.log" 2>&1 || {
  grep -m 5 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  echo "bench: build failed, see $out/build.log"
  exit 1
}
echo "bench: built in $(( $(date +%s) - start )) s"

# Run
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  start_ns=$(date +%s%N)
  set +e
  timeout 600 "$out/obj/grs_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  set -e
  elapsed=$(( ($(date +%s%N) - start_ns) / 1000000 ))
  total=$(( total + elapsed ))
  seconds=$(awk -v ms="$elapsed" 'BEGIN { printf "%.2f", ms / 1000 }')
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    printf 'bench: %-24s pass  %6s s\n' "$name" "$seconds"
  else
    failed=$(( failed + 1 ))
    printf 'bench: %-24s FAIL  %6s s  %s\n' "$name" "$seconds" "$log"
    grep -m 3 -E 'ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done

printf 'bench: %d runs, %d failed, %s s of simulation\n' "${#runs[@]}" "$failed" "$(awk -v ms="$total" 'BEGIN { printf "%.2f", ms / 1000 }')"
[ "$failed" -eq 0 ]
