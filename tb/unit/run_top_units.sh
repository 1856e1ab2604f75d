#!/usr/bin/env bash
# Top-level unit benches and lint
#
# Runs from the repository root. GRS_TILE_FILES names the grs_tile sources
# (default: the tile RTL under rtl/tile).
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/top_units
mkdir -p "$build"

tile_files=${GRS_TILE_FILES:-$(ls rtl/tile/*.sv 2>/dev/null | tr '\n' ' ')}
if [ -z "$tile_files" ]; then
  echo "FAIL: no grs_tile sources (rtl/tile is empty and GRS_TILE_FILES is unset)"
  exit 1
fi

common="rtl/common/grs_pkg.sv rtl/common/grs_clock_gate.sv"
cells="tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/AO22x2_ASAP7_75t_R.sv tb/cells/INVx1_ASAP7_75t_R.sv"
top="rtl/top/grs_reset_pipe.sv rtl/top/grs_frame_counter.sv rtl/top/grs_seam_ring.sv rtl/top/grs_clock_mux.sv rtl/top/grs_axi_slave.sv rtl/top/grs_cfg_fanout.sv rtl/top/grs_top.sv"
waivers=tb/unit/grs_top_lint.vlt
status=0

# lint each top unit on its own
for module in grs_reset_pipe grs_frame_counter grs_seam_ring grs_clock_mux grs_axi_slave grs_cfg_fanout; do
  echo "lint $module"
  if ! verilator --lint-only -Wall $waivers rtl/common/grs_pkg.sv $cells rtl/top/$module.sv --top-module $module; then
    echo "FAIL: lint $module"
    status=1
  fi
done

# lint the top with the tiles, counting only warnings in rtl/top
echo "lint grs_top"
verilator --lint-only -Wall -Wno-fatal $waivers $common $cells $tile_files $top --top-module grs_top > "$build/lint_top.log" 2>&1 || true
if grep -q "^%Error" "$build/lint_top.log"; then
  grep "^%Error" "$build/lint_top.log"
  echo "FAIL: lint grs_top does not elaborate"
  status=1
fi
if grep "^%Warning" "$build/lint_top.log" | grep -q "rtl/top/"; then
  grep "^%Warning" "$build/lint_top.log" | grep "rtl/top/"
  echo "FAIL: lint grs_top"
  status=1
fi

# build and run each bench
run_bench() {
  local name=$1
  shift
  echo "build $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$name" -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "FAIL: build $name"
    status=1
    return
  fi
  echo "run $name"
  "$build/$name/$name" | tee "$build/$name.log"
  if [ "$(grep -v '^- ' "$build/$name.log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL: $name"
    status=1
  fi
}

run_bench grs_seam_ring_unit_tb rtl/common/grs_pkg.sv rtl/top/grs_seam_ring.sv tb/unit/grs_seam_ring_unit_tb.sv
run_bench grs_top_unit_tb $common $cells $tile_files $top tb/unit/grs_top_unit_tb.sv

# repeat the top bench in four-state simulation, which also flags unknown AXI outputs
echo "build grs_top_unit_tb (Icarus)"
if iverilog -g2012 -o "$build/grs_top_unit_tb.vvp" -s grs_top_unit_tb $common $cells $tile_files $top tb/unit/grs_top_unit_tb.sv > "$build/grs_top_unit_tb.icarus.build.log" 2>&1; then
  echo "run grs_top_unit_tb (Icarus)"
  vvp -n "$build/grs_top_unit_tb.vvp" | tee "$build/grs_top_unit_tb.icarus.log"
  if [ "$(grep -v '\$finish' "$build/grs_top_unit_tb.icarus.log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL: grs_top_unit_tb (Icarus)"
    status=1
  fi
else
  grep -v "sorry" "$build/grs_top_unit_tb.icarus.build.log" | tail -20
  echo "FAIL: build grs_top_unit_tb (Icarus)"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS: top units"
else
  echo "FAIL: top units"
fi
exit $status
