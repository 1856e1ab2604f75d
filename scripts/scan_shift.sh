#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

verdict() {
  echo "scan_shift: $1"
  if [ "$1" = PASS ]; then
    exit 0
  fi
  exit 1
}

# Pick the level and its netlists: the top reads the tile's own netlist for
# its grs_tile instances
level=${1:-}
case "$level" in
  tile)
    design=grs_tile
    netlists=("${2:-build/grs_tile/6_final.v}")
    ;;
  top)
    design=grs_top
    netlists=("${2:-build/grs_top/6_final.v}" "${3:-build/grs_tile/6_final.v}")
    ;;
  *)
    echo "usage: scripts/scan_shift.sh tile [TILE_NETLIST]"
    echo "       scripts/scan_shift.sh top [TOP_NETLIST [TILE_NETLIST]]"
    verdict FAIL
    ;;
esac
out=${SCAN_SIM_OUT:-build/scan_sim/$level}
timeout_seconds=${SCAN_SIM_TIMEOUT:-1800}
start=$(date +%s)
echo "scan_shift: $design from ${netlists[*]}, results in $out"

# Check the tools and the inputs
for tool in openroad yosys iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan_shift: $tool is not on PATH"
    verdict FAIL
  fi
done
for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "scan_shift: no netlist $netlist"
    verdict FAIL
  fi
done

# Kit views, unless make has named them
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export ASAP7=${ASAP7:-$FLOW_HOME/platforms/asap7}
export ASAP7_TECH_LEF=${ASAP7_TECH_LEF:-$ASAP7/lef/asap7_tech_1x_201209.lef}
export ASAP7_CELL_LEFS=${ASAP7_CELL_LEFS:-$(echo "$ASAP7"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)}
liberty=()
for vt in L R SL; do
  liberty+=("$ASAP7/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
            "$ASAP7/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
            "$ASAP7/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
            "$ASAP7/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz")
done
for file in "$ASAP7_TECH_LEF" $ASAP7_CELL_LEFS "${liberty[@]}"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: no kit file $file"
    verdict FAIL
  fi
done

rm -rf "$out"
mkdir -p "$out"
failed=0

# Trace the chains and cut the netlist down to the cells of the shift
echo "scan_shift: tracing the chains"
SCAN_DESIGN=$design SCAN_NETLISTS="${netlists[*]}" SCAN_CHAINS_FILE=$out/chains.txt \
  SCAN_SIM_NETLIST=$out/shift.v SCAN_MASTERS_FILE=$out/masters.txt \
  timeout "$timeout_seconds" openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift_trace.tcl 2>&1 \
  | tee "$out/trace.log" | grep --line-buffered -E '^trace: '
status=${PIPESTATUS[0]}
if [ ! -s "$out/chains.txt" ] || [ ! -s "$out/shift.v" ] || [ ! -s "$out/masters.txt" ]; then
  grep -m 5 -E 'ERROR|Error' "$out/trace.log" || tail -n 5 "$out/trace.log"
  echo "scan_shift: the trace stopped with exit code $status, see $out/trace.log"
  verdict FAIL
fi
if [ $status -ne 0 ]; then
  echo "scan_shift: the trace failed, the traced chains are still simulated"
  failed=1
fi

# Collect the cell models: a model of its own under tb/cells where there is
# one, the kit's scan flop and clock gate models for the other sizes and
# Vts of those cells, and Liberty functions for the combinational cells
models=()
wrappers=$out/wrappers.v
: > "$wrappers"
combinational=()
while read -r master; do
  if [ -f "tb/cells/$master.sv" ]; then
    models+=("tb/cells/$master.sv")
  elif [[ "$master" == ICG* ]]; then
    printf 'module %s (output GCLK, input CLK, input ENA, input SE);\n  ICGx1_ASAP7_75t_R model (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));\nendmodule\n\n' \
      "$master" >> "$wrappers"
    models+=(tb/cells/ICGx1_ASAP7_75t_R.sv)
  elif [[ "$master" == SDFH* ]]; then
    printf 'module %s (output QN, input CLK, input D, input SE, input SI);\n  SDFHx1_ASAP7_75t_L model (.QN(QN), .CLK(CLK), .D(D), .SE(SE), .SI(SI));\nendmodule\n\n' \
      "$master" >> "$wrappers"
    models+=(tb/cells/SDFHx1_ASAP7_75t_L.sv)
  else
    combinational+=("$master")
  fi
done < "$out/masters.txt"
mapfile -t models < <(printf '%s\n' "${models[@]}" | sort -u)
echo "scan_shift: ${#models[@]} cell models from tb/cells, ${#combinational[@]} from Liberty"

# Write the combinational models from the Liberty functions
reads=""
for file in "${liberty[@]}"; do
  reads+="read_liberty $file; "
done
if [ ${#combinational[@]} -eq 0 ]; then
  : > "$out/cells.v"
elif ! yosys -q -p "$reads select ${combinational[*]}; write_verilog -noattr -selected $out/cells.v" \
    > "$out/models.log" 2>&1; then
  tail -n 5 "$out/models.log"
  echo "scan_shift: yosys could not write the cell models, see $out/models.log"
  verdict FAIL
fi
for master in "${combinational[@]}"; do
  if ! grep -q -E "^module $master\(" "$out/cells.v"; then
    echo "scan_shift: no model for $master"
    failed=1
  fi
done

# Build the testbench on the netlist
defines=()
if [ "$level" = top ]; then
  defines+=(-DSCAN_TOP)
fi
echo "scan_shift: building in $out"
if ! iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$out/shift.vvp" tb/scan_shift_tb.sv \
    "${models[@]}" "$wrappers" "$out/cells.v" "$out/shift.v" > "$out/build.log" 2>&1; then
  grep -m 5 -i 'error' "$out/build.log" || tail -n 5 "$out/build.log"
  echo "scan_shift: the build failed, see $out/build.log"
  verdict FAIL
fi

# Shift
echo "scan_shift: shifting"
timeout "$timeout_seconds" vvp -n "$out/shift.vvp" +chains="$out/chains.txt" 2>&1 \
  | tee "$out/shift.log" | grep --line-buffered -E '^tb: '
status=${PIPESTATUS[0]}
if [ $status -ne 0 ]; then
  echo "scan_shift: the simulation stopped with exit code $status, see $out/shift.log"
  verdict FAIL
fi

# Every traced chain must have matched
traced=$(wc -l < "$out/chains.txt")
matched=$(grep -c -E '^tb: chain [0-9]+ matches' "$out/shift.log")
if ! grep -q -E '^tb: [0-9]+ of [0-9]+ chains mismatch$' "$out/shift.log"; then
  echo "scan_shift: the simulation gave no result"
  verdict FAIL
fi
if [ "$matched" -ne "$traced" ]; then
  echo "scan_shift: $matched of $traced traced chains match"
  failed=1
fi
echo "scan_shift: $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
  verdict FAIL
fi
verdict PASS
