#!/usr/bin/env bash
# Flat timing runs

set -u -o pipefail

out=${FLAT_OUT:-build/flat_timing}
cores=${FLAT_CORES:-4}
export FLAT_TABLE_MODES=${FLAT_TABLE_MODES-func}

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

# Time the top on the tile's views in one mode and corner, for the table
view_one() {
  local mode=$1 corner=$2 libs view
  case $corner in
    slow) libs=$FLAT_SLOW_LIBS view=$FLAT_VIEW_SLOW_LIB ;;
    fast) libs=$FLAT_FAST_LIBS view=$FLAT_VIEW_FAST_LIB ;;
    *) echo "unknown corner $corner" > "$out/logs/view_${mode}_$corner.log"; return ;;
  esac
  env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_LIBS="$libs" FLAT_VIEW_LIB="$view" FLAT_THREADS=1 \
    FLAT_REPORT="$out/view_${mode}_$corner.rpt" \
    timeout "${FLAT_TIMEOUT:-1800}" sta -no_init -no_splash -exit scripts/view_timing.tcl \
    > "$out/logs/view_${mode}_$corner.log" 2>&1
}

# Write the table of worst slack by tile port group, on the views and flat,
# in ps. A group without a path, or a run without its lines, fails it.
write_table() {
  local mode=$1 corner log
  local -a logs=()
  for corner in ${FLAT_CORNERS:-slow fast}; do
    for log in "$out/logs/view_${mode}_$corner.log" "$out/logs/${mode}_$corner.log"; do
      if [[ ! -r $log ]]; then
        echo "table: missing log $log"
        return 1
      fi
      logs+=("$corner" "$log")
    done
    if ! tail -1 "$out/logs/view_${mode}_$corner.log" | grep -q "^view: PASS$"; then
      echo "table: the view run of $mode $corner did not finish, log $out/logs/view_${mode}_$corner.log"
      return 1
    fi
  done
  printf '%s\n' "${logs[@]}" | paste - - | awk -v mode="$mode" -v limit="${FLAT_TABLE_GAP:-10}" '
    function fail(message) { print "table: " message; failed = 1 }
    {
      corner = $1; file = $2
      if (!(corner in seen)) { seen[corner] = 1; order[++count] = corner }
      while ((getline line < file) > 0) {
        if (line ~ /^view: [0-9]+ pins over their slew limit/) slews[corner] = substr(line, 7)
        if (line !~ /^(view|flat): port [a-z_]+ (in|out) (setup|hold) /) continue
        split(line, f, " ")
        side = (f[1] == "view:") ? "view" : "flat"
        key = f[3] " " f[4]
        if (!(key in known)) { known[key] = 1; keys[++groups] = key }
        cell = corner SUBSEP f[5] SUBSEP side SUBSEP key
        if (f[6] == "none") { fail(side " " mode " " corner " " key " " f[5] ": " f[7] " " f[8]); value[cell] = "none" }
        else if (f[6] !~ /^-?[0-9]+\.[0-9]$/) fail("unparsed line in " file ": " line)
        else value[cell] = f[6]
      }
      close(file)
    }
    END {
      if (groups == 0) fail("no port group lines in the logs")
      header = sprintf("%-10s %-4s", "group", "dir")
      for (i = 1; i <= count; i++)
        for (c = 1; c <= 2; c++)
          header = header sprintf(" | %-5s %-5s %6s %6s %6s", order[i], (c == 1 ? "setup" : "hold"), "view", "flat", "gap")
      print "Worst slack by tile port group in mode " mode ", ps; gap is flat minus view, * over " limit " ps"
      print header
      for (g = 1; g <= groups; g++) {
        split(keys[g], k, " ")
        row = sprintf("%-10s %-4s", k[1], k[2])
        for (i = 1; i <= count; i++) {
          for (c = 1; c <= 2; c++) {
            check = (c == 1) ? "setup" : "hold"
            v = order[i] SUBSEP check SUBSEP "view" SUBSEP keys[g]
            l = order[i] SUBSEP check SUBSEP "flat" SUBSEP keys[g]
            if (!(v in value)) { fail("no view line for " keys[g] " " order[i] " " check); value[v] = "none" }
            if (!(l in value)) { fail("no flat line for " keys[g] " " order[i] " " check); value[l] = "none" }
            if (value[v] == "none" || value[l] == "none") gap = "-"
            else {
              gap = sprintf("%.1f", value[l] - value[v])
              if (gap + 0 < -limit || gap + 0 > limit) gap = gap "*"
            }
            row = row sprintf(" | %-5s %-5s %6s %6s %6s", "", "", value[v], value[l], gap)
          }
        }
        print row
      }
      for (i = 1; i <= count; i++) print "views " order[i] ": " slews[order[i]]
      if (failed) { print "table: FAIL"; exit 1 }
      print "table: PASS"
    }'
}

# Time the top on the tile's views in every table mode and corner, one
# thread a run, then write each mode's table from these logs and the flat
# run's. Sets tables to ok or failed.
views_and_tables() {
  local mode corner run status
  local -a views=()
  tables=ok
  mkdir -p "$out/logs"
  for mode in $FLAT_TABLE_MODES; do
    for corner in ${FLAT_CORNERS:-slow fast}; do
      views+=("$mode $corner")
    done
  done
  for run in "${views[@]}"; do
    read -r mode corner <<< "$run"
    echo "flat_timing: views $mode $corner started, log $out/logs/view_${mode}_$corner.log"
    view_one "$mode" "$corner" &
    if (( ${#views[@]} > cores )); then
      wait
    fi
  done
  wait
  for mode in $FLAT_TABLE_MODES; do
    write_table "$mode" > "$out/table_$mode.txt"
    status=$?
    cat "$out/table_$mode.txt"
    if [[ $status -ne 0 ]] || [[ $(tail -1 "$out/table_$mode.txt") != "table: PASS" ]]; then
      tables=failed
    fi
  done
}

case ${1:-} in
  netlist)
    [[ $# -eq 3 ]] || fail "usage: $0 netlist DATABASE DIRECTORY"
    write_netlist "$2" "$3"
    exit 0
    ;;
  table)
    for name in FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLOW_LIBS FLAT_FAST_LIBS FLAT_VIEW_SLOW_LIB FLAT_VIEW_FAST_LIB ASAP7; do
      [[ -n ${!name:-} ]] || fail "$name is not set"
    done
    [[ -n $FLAT_TABLE_MODES ]] || fail "FLAT_TABLE_MODES is empty"
    views_and_tables
    [[ $tables == ok ]] || fail "the table against the views failed"
    echo "flat_timing: PASS"
    exit 0
    ;;
  run)
    for name in FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_PARASITICS FLAT_CLOCKS \
      FLAT_SLOW_LIBS FLAT_FAST_LIBS FLAT_VIEW_SLOW_LIB FLAT_VIEW_FAST_LIB ASAP7; do
      [[ -n ${!name:-} ]] || fail "$name is not set"
    done
    ;;
  *)
    fail "usage: $0 run | table | netlist DATABASE DIRECTORY"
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

# Time the top on the tile's views and write the tables
views_and_tables

# End with the verdict over all runs and tables
passed=$(grep -c "^[a-z]* *[a-z]* *PASS " "$out/summary.txt")
echo "flat_timing: $passed of ${#runs[@]} runs passed, summary $out/summary.txt"
if [[ $tables != ok ]]; then
  echo "flat_timing: the table against the views failed"
fi
if [[ $passed -ne ${#runs[@]} || $tables != ok ]]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
