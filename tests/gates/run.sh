#!/usr/bin/env bash
# SRAM clock gate check
set -euo pipefail

usage() {
  echo "usage: tests/gates/run.sh [--rtl DIR] [--bug | --fault PATCH] [RUN...]"
  echo "  --rtl    sources to check (default: the patched copy build/gates/rtl)"
  echo "  --fault  apply PATCH to a copy of DIR and expect the checker to print the patch's 'expect:' pattern"
  echo "  --bug    do so for every planted fault in tests/gates/*.patch"
  echo "  RUN      runs to make, by name (workload, reset_link, ..., random,seed=1); default: all twelve,"
  echo "           or reset_link with a fault"
}

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/gates"

rtl="$root/build/gates/rtl"
bug=0
every_fault=0
fault=""
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl="$2"; shift 2 ;;
    --bug) every_fault=1; shift ;;
    --fault) bug=1; fault="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done
case "$rtl" in
  /*) ;;
  *) rtl="$PWD/$rtl" ;;
esac
cd "$root"

# Run each planted fault on its own
if [ "$every_fault" -eq 1 ]; then
  caught=0
  planted=0
  for patch_file in "$here"/*.patch; do
    planted=$((planted + 1))
    echo "gates: planted fault $(basename "$patch_file")"
    if "$0" --rtl "$rtl" --fault "$patch_file" "${selected[@]}"; then
      caught=$((caught + 1))
    fi
  done
  echo "gates: $caught of $planted planted faults caught"
  [ "$planted" -gt 0 ] && [ "$caught" -eq "$planted" ]
  exit
fi

# Read the testbench runs, as tests/run_bench.sh makes them
mapfile -t all_runs < tests/bench_runs.txt
if [ ${#all_runs[@]} -eq 0 ]; then
  echo "no testbench runs in tests/bench_runs.txt"
  echo "0 passed, 1 failed"
  exit 1
fi

run_name() {
  echo "$1" | sed 's/^+test=//; s/ +/,/g'
}

# Pick the runs by name
runs=()
if [ ${#selected[@]} -eq 0 ] && [ "$bug" -eq 1 ]; then
  selected=(reset_link)
fi
if [ ${#selected[@]} -eq 0 ]; then
  runs=("${all_runs[@]}")
fi
for name in "${selected[@]}"; do
  found=""
  for run in "${all_runs[@]}"; do
    [ "$(run_name "$run")" = "$name" ] && found="$run"
  done
  if [ -z "$found" ]; then
    echo "gates: no run named $name"
    usage
    exit 2
  fi
  runs+=("$found")
done

started=$SECONDS
work=build/gate_check
[ "$bug" -eq 1 ] && work=build/gate_check/$(basename "$fault" .patch)
mkdir -p "$work/runs"

give_up() {
  echo "gates: $1"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
}

# Shared steps: planting a fault and building the bound bench
source "$root/tests/bound_bench.sh"

# Check the sources
if [ ! -f "$rtl/nct_rf_128x64.sv" ]; then
  give_up "no wrappers in $rtl (build/gates/rtl comes from make, or pass --rtl DIR)"
fi
rtl="$(cd "$rtl" && pwd)"
echo "gates: sources from $rtl"

# Plant the fault in a copy
if [ "$bug" -eq 1 ]; then
  plant_fault gates "$fault"
fi

# Build the bench with the checker bound in
build_bound_bench gates "$here/nct_gate_check.sv" "$here/nct_gate_bind.sv"

# Sum one run's checker lines: checkers, reads, writes, and checkers accessed but never compared
count_checks() {
  awk '
    /^GATE CHECK FAIL/ { next }
    /^GATE CHECK .*: [0-9]+ reads, [0-9]+ writes compared \(.* [0-9]+ accesses, [0-9]+ macro clock edges, [0-9]+ mismatches\)$/ {
      reads = $4; writes = $6
      match($0, /[0-9]+ accesses/)
      accesses = substr($0, RSTART, RLENGTH) + 0
      checkers++; total_reads += reads; total_writes += writes
      if (accesses > 0 && reads + writes == 0) idle++
    }
    END { printf "%d %d %d %d\n", checkers, total_reads, total_writes, idle }
  ' "$1"
}

passed=0
failed=0
index=0
all_reads=0
all_writes=0
expected_checkers=""
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(run_name "$run")
  log="$work/runs/$name.log"
  run_started=$(date +%s%N)
  status=0
  # shellcheck disable=SC2086
  timeout 600 "$work/verilator/Vnct_tb" $run +period_ns=1.000 > "$log" 2>&1 || status=$?
  tenths=$(( ($(date +%s%N) - run_started) / 100000000 ))
  seconds="$((tenths / 10)).$((tenths % 10))"
  read -r checkers reads writes idle < <(count_checks "$log")
  last=$(grep -v -e '^- ' -e '^GATE CHECK' -e '^\s*$' "$log" | tail -1 || true)

  # Expect the checker to catch the planted fault
  if [ "$bug" -eq 1 ]; then
    caught=$(grep -m 1 -E "^GATE CHECK FAIL .*$expected" "$log" || true)
    if [ -n "$caught" ]; then
      passed=$((passed + 1))
      printf '[%2d/%d] %-16s pass  %5s s  planted fault caught\n' "$index" "${#runs[@]}" "$name" "$seconds"
      echo "        $caught"
    else
      failed=$((failed + 1))
      printf '[%2d/%d] %-16s FAIL  %5s s  planted fault not caught (exit %s), see %s\n' "$index" "${#runs[@]}" \
        "$name" "$seconds" "$status" "$log"
      grep -E 'GATE CHECK FAIL|ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/        /' || true
    fi
    continue
  fi

  # Judge the bench and the checkers
  problems=()
  [ "$status" -eq 0 ] || problems+=("exit $status")
  [ "$last" = "BENCH PASS" ] || problems+=("the bench did not pass")
  grep -q '^GATE CHECK FAIL' "$log" && problems+=("gated and ungated differ")
  grep -q -E '%Error|BENCH FAIL|Assertion failed' "$log" && problems+=("errors in the log")
  [ "$checkers" -gt 0 ] || problems+=("no checker reported")
  [ $((reads + writes)) -gt 0 ] || problems+=("nothing compared")
  [ "$idle" -eq 0 ] || problems+=("$idle checkers accessed but never compared")
  if [ -z "$expected_checkers" ]; then
    expected_checkers=$checkers
  elif [ "$checkers" -ne "$expected_checkers" ]; then
    problems+=("$checkers checkers reported, $expected_checkers in the first run")
  fi
  if [ ${#problems[@]} -eq 0 ]; then
    passed=$((passed + 1))
    all_reads=$((all_reads + reads))
    all_writes=$((all_writes + writes))
    printf '[%2d/%d] %-16s pass  %5s s  %d checkers, %d reads and %d writes compared\n' "$index" "${#runs[@]}" \
      "$name" "$seconds" "$checkers" "$reads" "$writes"
  else
    failed=$((failed + 1))
    printf '[%2d/%d] %-16s FAIL  %5s s  %s, see %s\n' "$index" "${#runs[@]}" "$name" "$seconds" \
      "$(IFS=,; echo "${problems[*]}" | sed 's/,/, /g')" "$log"
    grep -E 'GATE CHECK FAIL|ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/        /' || true
  fi
done

echo "gates: finished in $((SECONDS - started)) s"
if [ "$bug" -eq 1 ]; then
  if [ "$failed" -eq 0 ]; then
    echo "gates: the planted fault was caught"
  else
    echo "gates: the planted fault was not caught"
  fi
else
  echo "gates: $all_reads reads and $all_writes writes compared in the runs that passed"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
