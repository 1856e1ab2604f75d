#!/usr/bin/env bash
# Flat timing runs

set -u -o pipefail

out=${FLAT_OUT:-build/flat_timing}
cores=${FLAT_CORES:-4}

fail() {
  echo "flat_timing: $*"
  echo "flat_timing: FAIL"
  exit 1
}

# Write the netlist and the placement estimate of parasitics of one level
write_netlist() {
  local database=$1 directory=$2
  local name
  name=$(basename "$database" .odb)
  [[ -r $database ]] || fail "missing database $database"
  mkdir -p "$directory"
  local script
  script=$(mktemp --suffix=.tcl)
  cat > "$script" <<EOF
source \$::env(ASAP7)/liberty_suppressions.tcl
foreach lib [list $FLAT_SLOW_LIBS] {
  read_liberty \$lib
}
read_db $database
source \$::env(ASAP7)/setRC.tcl

# Leave out taps, fillers and decaps, which have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signals [lsearch -all -not [lmap term [\$master getMTerms] {\$term getSigType}] {[PG][OR]*}]
    if {[llength \$signals] == 0} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $directory/$name.v
estimate_parasitics -placement -spef_file $directory/$name.spef
puts "netlist: $directory/$name.v and $directory/$name.spef written"
EOF
  echo "flat_timing: writing the netlist and estimated parasitics of $database"
  openroad -no_init -no_splash -exit -threads "$cores" "$script" > "$directory/$name.log" 2>&1
  local status=$?
  rm -f "$script"
  if [[ $status -ne 0 ]] || ! grep -q "^netlist: " "$directory/$name.log"; then
    tail -20 "$directory/$name.log"
    fail "no netlist from $database, log $directory/$name.log"
  fi
  grep "^netlist: " "$directory/$name.log"
}

# Run one mode and corner in its own sta session and record the verdict
run_one() {
  local mode=$1 corner=$2 threads=$3 libs
  case $corner in
    slow) libs=$FLAT_SLOW_LIBS ;;
    fast) libs=$FLAT_FAST_LIBS ;;
    *) echo "unknown corner $corner" > "$out/logs/${mode}_$corner.log"; return ;;
  esac
  local log=$out/logs/${mode}_$corner.log
  local start
  start=$(date +%s)
  env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_LIBS="$libs" FLAT_THREADS="$threads" \
    FLAT_REPORT="$out/${mode}_$corner.rpt" \
    timeout "${FLAT_TIMEOUT:-1800}" sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
  local status=$? verdict
  if [[ $status -eq 124 ]]; then
    verdict=TIMEOUT
  elif [[ $status -eq 0 ]] && tail -1 "$log" | grep -q "^flat: PASS$"; then
    verdict=PASS
  elif [[ $status -ne 0 ]] && tail -1 "$log" | grep -q "^flat: FAIL$"; then
    verdict=FAIL
  else
    verdict=CRASH
  fi
  printf "%-6s %-5s %-8s %5d s\n" "$mode" "$corner" "$verdict" "$(( $(date +%s) - start ))" > "$out/logs/${mode}_$corner.verdict"
}

case ${1:-} in
  netlist)
    [[ $# -eq 3 ]] || fail "usage: $0 netlist DATABASE DIRECTORY"
    write_netlist "$2" "$3"
    exit 0
    ;;
  run)
    for name in FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_PARASITICS FLAT_CLOCKS \
      FLAT_SLOW_LIBS FLAT_FAST_LIBS ASAP7; do
      [[ -n ${!name:-} ]] || fail "$name is not set"
    done
    ;;
  *)
    fail "usage: $0 run | netlist DATABASE DIRECTORY"
    ;;
esac

# Run every mode and corner side by side. Timing gains little from threads,
# so the cores are shared out between the sessions.
runs=()
for mode in ${FLAT_MODES:-func shift}; do
  for corner in ${FLAT_CORNERS:-slow fast}; do
    runs+=("$mode $corner")
  done
done
threads=$(( cores / ${#runs[@]} ))
(( threads >= 1 )) || threads=1
mkdir -p "$out/logs"
rm -f "$out/summary.txt" "$out"/logs/*.verdict
for run in "${runs[@]}"; do
  read -r mode corner <<< "$run"
  echo "flat_timing: $mode $corner started with $threads threads, log $out/logs/${mode}_$corner.log"
  run_one "$mode" "$corner" "$threads" &
  if (( ${#runs[@]} > cores )); then
    wait
  fi
done
wait

# Print each run's findings
for run in "${runs[@]}"; do
  read -r mode corner <<< "$run"
  log=$out/logs/${mode}_$corner.log
  echo "flat_timing: $mode $corner"
  grep -E "^flat: (parasitics .* drivers|scan_en|[0-9]+ unconstrained|check_setup|total|miss|missing|FAIL|PASS)" "$log" \
    || tail -5 "$log"
done

# Write the summary: one line a run, then the path groups, slack in ps
{
  echo "Flat timing of grs_top, clocks $FLAT_CLOCKS, parasitics $FLAT_PARASITICS"
  echo "Top: $FLAT_TOP_NETLIST $FLAT_TOP_SPEF"
  echo "Tile: $FLAT_TILE_NETLIST $FLAT_TILE_SPEF"
  echo
  printf "%-6s %-5s %-8s %7s\n" mode corner verdict runtime
  for run in "${runs[@]}"; do
    read -r mode corner <<< "$run"
    cat "$out/logs/${mode}_$corner.verdict" 2>/dev/null || printf "%-6s %-5s %-8s\n" "$mode" "$corner" CRASH
  done
  echo
  printf "%-6s %-5s %-14s %10s %10s %6s %10s %10s %6s\n" mode corner group "setup wns" "setup tns" fails "hold wns" "hold tns" fails
  for run in "${runs[@]}"; do
    read -r mode corner <<< "$run"
    sed -n "s/^flat: group /$mode $corner /p" "$out/logs/${mode}_$corner.log" | \
      awk '{printf "%-6s %-5s %-14s %10s %10s %6s %10s %10s %6s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9}'
  done
} > "$out/summary.txt"
cat "$out/summary.txt"

# End with the verdict over all runs
passed=$(grep -c "^[a-z]* *[a-z]* *PASS " "$out/summary.txt")
echo "flat_timing: $passed of ${#runs[@]} runs passed, summary $out/summary.txt"
if [[ $passed -ne ${#runs[@]} ]]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
