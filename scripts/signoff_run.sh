#!/bin/bash
# Whole sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

run_dir=${SIGNOFF_RUN_DIR:-build/signoff_run}
mkdir -p "$run_dir"
summary=$run_dir/steps.txt
: > "$summary"
start_all=$(date +%s)
echo "signoff_run: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), started $(date -u '+%F %T') UTC" \
  | tee -a "$summary"

# Run one step as make targets, with its log and wall time. A step whose
# prerequisite failed is not started, so that no two makes build the same
# stage at once.
step() {
  local name=$1
  shift
  local needs=()
  while [[ $1 != -- ]]; do
    needs+=("$1")
    shift
  done
  shift
  local need
  for need in "${needs[@]}"; do
    if [[ ! -f $run_dir/$need.passed ]]; then
      echo "signoff_run: $name not run, $need did not pass" | tee -a "$summary"
      touch "$run_dir/$name.failed"
      return 1
    fi
  done
  local start
  start=$(date +%s)
  echo "signoff_run: $name started at $(( start - start_all )) s"
  if make --no-print-directory "$@" > "$run_dir/$name.log" 2>&1; then
    touch "$run_dir/$name.passed"
    echo "signoff_run: $name passed, $(( $(date +%s) - start )) s (from $(( start - start_all )) s)" | tee -a "$summary"
  else
    touch "$run_dir/$name.failed"
    echo "signoff_run: $name FAILED, $(( $(date +%s) - start )) s (from $(( start - start_all )) s), log $run_dir/$name.log" \
      | tee -a "$summary"
    return 1
  fi
}

rm -f "$run_dir"/*.passed "$run_dir"/*.failed

# Tile to global route with its early views, beside the top's synthesis
step tile-grt -- tile-grt tile-grt-views &
tile_grt=$!
step top-synth -- top-synth &
wait $tile_grt
wait

# Tile's detailed route to its final views, beside the top's placement,
# tree and global route on the early views
step tile-layout tile-grt -- tile-final tile-views handoff-tile &
tile_layout=$!
step top-grt tile-grt top-synth -- top-grt &
top_grt=$!
wait $tile_layout

# Tile's sign-off beside the top's route on the tile's final views
step signoff-tile tile-layout -- signoff-tile &
signoff_tile=$!
wait $top_grt
step top-layout tile-layout top-grt -- top-final
wait $signoff_tile

# Project checks on the final top, then the top's sign-off without flat
# timing beside it: in signoff_fdfbaa3 the top's sign-off at 12 jobs beside
# flat timing (four sta runs at about 5.5 GB each) was killed for want of
# memory.
checks=()
step flat-timing top-layout -- flat-timing &
checks+=($!)
step own-checks top-layout -- check-vt-tile check-vt-top check-utilization check-channels check-clock-insertion \
  check-clock-insertion-bad xcheck &
checks+=($!)
step scan-sim top-layout -- scan-sim-tile scan-sim-top scan-sim-top-bad &
checks+=($!)
step ir-tiles top-layout -- ir-tiles &
checks+=($!)
step handoff top-layout -- handoff handoff-compare handoff-compare-bad &
checks+=($!)
wait "${checks[@]}"
step signoff-top top-layout signoff-tile -- signoff-top

# Summary
echo "signoff_run: finished after $(( $(date +%s) - start_all )) s" | tee -a "$summary"
if ls "$run_dir"/*.failed > /dev/null 2>&1; then
  echo "signoff_run: failed: $(cd "$run_dir" && ls *.failed | sed 's/\.failed$//' | tr '\n' ' ')" | tee -a "$summary"
  exit 1
fi
echo "signoff_run: every step passed" | tee -a "$summary"
