#!/usr/bin/env bash
# Page-map collision check
set -euo pipefail

usage() {
  echo "usage: tests/mapcheck/run.sh [--rtl DIR] [--fault PATCH]"
  echo "  --rtl    sources to check (default: rtl)"
  echo "  --fault  apply PATCH to a copy of DIR and expect the checker to flag a collision in some run"
}

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/mapcheck"

rtl="$root/rtl"
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
case "$rtl" in
  /*) ;;
  *) rtl="$PWD/$rtl" ;;
esac
if [ -n "$fault" ]; then
  case "$fault" in
    /*) ;;
    *) fault="$PWD/$fault" ;;
  esac
fi
cd "$root"

# Read the testbench runs, as tests/run_bench.sh makes them
mapfile -t runs < tests/bench_runs.txt
if [ ${#runs[@]} -eq 0 ]; then
  echo "no testbench runs in tests/bench_runs.txt"
  echo "0 passed, 1 failed"
  exit 1
fi

started=$SECONDS
work=build/map_check
[ -n "$fault" ] && work=build/map_check/$(basename "$fault" .patch)
rm -rf "$work/runs"
mkdir -p "$work/runs"

give_up() {
  echo "mapcheck: $1"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
}

# Shared steps: planting a fault and building the bound bench
source "$root/tests/bound_bench.sh"

# Check the sources
[ -f "$rtl/nct_page_map.sv" ] || give_up "no page map in $rtl"
rtl="$(cd "$rtl" && pwd)"
echo "mapcheck: sources from $rtl"

# Plant the fault in a copy
if [ -n "$fault" ]; then
  plant_fault mapcheck "$fault"
fi

# Build the bench with the checker bound in
build_bound_bench mapcheck "$here/nct_map_check.sv" "$here/nct_map_bind.sv"

passed=0
failed=0
caught=0
index=0
all_reads=0
all_writes=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed 's/^+test=//; s/ +/,/g')
  log="$work/runs/$name.log"
  status=0
  # shellcheck disable=SC2086
  timeout 600 "$work/verilator/Vnct_tb" $run +period_ns=1.000 > "$log" 2>&1 || status=$?
  summary=$(grep -m 1 -E '^MAP CHECK .*: [0-9]+ reads, [0-9]+ writes checked, [0-9]+ collisions$' "$log" || true)
  reads=$(echo "$summary" | sed -n 's/.*: \([0-9]*\) reads.*/\1/p')
  writes=$(echo "$summary" | sed -n 's/.*reads, \([0-9]*\) writes.*/\1/p')
  last=$(grep -v -e '^- ' -e '^MAP CHECK' -e '^\s*$' "$log" | tail -1 || true)
  flagged=$(grep -m 1 '^MAP CHECK FAIL' "$log" || true)

  # Expect the checker to flag the planted fault in some run
  if [ -n "$fault" ]; then
    if [ -n "$flagged" ] && echo "$flagged" | grep -qE "$expected"; then
      caught=$((caught + 1))
      printf '[%2d/%d] %-16s collision flagged\n' "$index" "${#runs[@]}" "$name"
      echo "        $flagged"
    else
      printf '[%2d/%d] %-16s no collision flagged (%s)\n' "$index" "${#runs[@]}" "$name" "$last"
    fi
    continue
  fi

  # Judge the bench and the checker
  problems=()
  [ "$status" -eq 0 ] || problems+=("exit $status")
  [ "$last" = "BENCH PASS" ] || problems+=("the bench did not pass")
  [ -z "$flagged" ] || problems+=("a collision was flagged")
  grep -q -E '%Error|BENCH FAIL|Assertion failed' "$log" && problems+=("errors in the log")
  [ -n "$summary" ] || problems+=("the checker did not report")
  if [ ${#problems[@]} -eq 0 ]; then
    passed=$((passed + 1))
    all_reads=$((all_reads + reads))
    all_writes=$((all_writes + writes))
    printf '[%2d/%d] %-16s pass  %6d reads, %5d writes checked\n' "$index" "${#runs[@]}" "$name" "$reads" "$writes"
  else
    failed=$((failed + 1))
    printf '[%2d/%d] %-16s FAIL  %s, see %s\n' "$index" "${#runs[@]}" "$name" \
      "$(IFS=,; echo "${problems[*]}" | sed 's/,/, /g')" "$log"
    grep -E 'MAP CHECK FAIL|ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/        /' || true
  fi
done

echo "mapcheck: finished in $((SECONDS - started)) s"
if [ -n "$fault" ]; then
  if [ "$caught" -gt 0 ]; then
    echo "mapcheck: the planted fault was caught in $caught of ${#runs[@]} runs"
    exit 0
  fi
  echo "mapcheck: the planted fault was not caught"
  exit 1
fi

# A check that read or wrote nothing has checked nothing
if [ "$failed" -eq 0 ] && { [ "$all_reads" -eq 0 ] || [ "$all_writes" -eq 0 ]; }; then
  echo "mapcheck: no page-map read or no core write was seen"
  failed=$((failed + 1))
fi
echo "mapcheck: $all_reads reads and $all_writes writes checked in the runs that passed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
