#!/usr/bin/env bash
# Four-state reset check of grs_top in Icarus Verilog
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# XCHECK_RTL_ROOT checks another tree that holds rtl/files.f, and XCHECK_OUT keeps its build apart
rtl_root=$(cd "${XCHECK_RTL_ROOT:-$root}" && pwd)
out=${XCHECK_OUT:-$root/build/xcheck/run}
runs=(
  "minimum +reset_cycles=1 +axi_reset_cycles=1 +seed=1"
  "long +reset_cycles=12 +axi_reset_cycles=6 +seed=2"
)

verdict() {
  echo "xcheck: $1"
  if [ "$1" = PASS ]; then
    exit 0
  fi
  exit 1
}

# Pick runs by name, if any are given
if [ $# -gt 0 ]; then
  chosen=()
  for run in "${runs[@]}"; do
    for name in "$@"; do
      if [ "${run%% *}" = "$name" ]; then
        chosen+=("$run")
      fi
    done
  done
  if [ ${#chosen[@]} -ne $# ]; then
    echo "xcheck: unknown run among: $*"
    verdict FAIL
  fi
  runs=("${chosen[@]}")
fi

# Find the simulator
for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: $tool is not on PATH"
    verdict FAIL
  fi
done
echo "xcheck: $(iverilog -V 2>&1 | head -n 1)"

# Build with the cell models that the clock multiplexers and gates instantiate
echo "xcheck: building $rtl_root/rtl in $out"
mkdir -p "$out"
mapfile -t rtl < <(grep -v '^\s*$' "$rtl_root/rtl/files.f" | sed "s|^|$rtl_root/|")
if ! iverilog -g2012 -s grs_xcheck_tb -o "$out/xcheck.vvp" \
  tb/cells/*.sv "${rtl[@]}" tb/xcheck/grs_xcheck_tb.sv > "$out/build.log" 2>&1; then
  grep -E 'error' "$out/build.log" | head -n 10 | sed 's/^/    /'
  echo "xcheck: Icarus could not build the design, see $out/build.log"
  verdict FAIL
fi

# Icarus makes a process that writes part of a vector sensitive to all of it.
# That costs time, not accuracy, so these notes are only counted.
notes=$(grep -c 'sorry: constant selects in always_\* processes' "$out/build.log" || true)
others=$(grep -v 'sorry: constant selects in always_\* processes' "$out/build.log" | grep -c -E 'sorry|warning' || true)
echo "xcheck: built, $notes notes on constant selects in always processes, $others other warnings"
if [ "$others" -gt 0 ]; then
  grep -v 'sorry: constant selects in always_\* processes' "$out/build.log" | grep -E 'sorry|warning' | head -n 10 | sed 's/^/    /'
fi

# Run side by side, one core each
start=$(date +%s)
for run in "${runs[@]}"; do
  name=${run%% *}
  rm -f "$out/$name.log"
  echo "xcheck: running $name (${run#* })"
  timeout 900 vvp -n "$out/xcheck.vvp" ${run#* } > "$out/$name.log" 2>&1 &
done
wait
echo "xcheck: simulated in $(( $(date +%s) - start )) s"

# Read each run's verdict from its last line
grep -m 1 '^xcheck: outputs' "$out/${runs[0]%% *}.log" || true
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  log="$out/$name.log"
  grep -E '^xcheck: (seed|both)' "$log" | sed "s/^xcheck: /xcheck: $name: /"
  if [ "$(tail -n 1 "$log")" = "xcheck: PASS" ] && ! grep -q 'FAIL' "$log"; then
    echo "xcheck: $name: pass, $(grep -E '^xcheck: [0-9]+ cycles checked' "$log" | sed 's/^xcheck: //')"
  else
    failed=$((failed + 1))
    echo "xcheck: $name: FAIL, see $log"
    grep -E 'FAIL|ERROR|error' "$log" | head -n 20 | sed 's/^/    /'
    [ -s "$log" ] || echo "    no output"
  fi
done

echo "xcheck: ${#runs[@]} runs, $failed failed"
if [ "$failed" -gt 0 ]; then
  verdict FAIL
fi
verdict PASS
