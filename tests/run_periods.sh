#!/usr/bin/env bash
# Testbench runs at several core clock periods in both simulators

set -u
cd "$(dirname "$0")/.."

periods="1.176 1.000 0.950 1.010 1.050 1.100 1.200"
jobs=4
out=build/tb/periods
while [ $# -gt 0 ]; do
  case "$1" in
    --periods) shift; periods="$1" ;;
    --jobs) shift; jobs="$1" ;;
    --out) shift; out="$1" ;;
    *) echo "usage: tests/run_periods.sh [--periods \"P1 P2 ...\"] [--jobs N] [--out DIR]" >&2; exit 2 ;;
  esac
  shift
done
mkdir -p "$out"

# Run every period in each simulator
failed=0
table=()
for period in $periods; do
  line=$(printf '%-8s' "$period")
  for simulator in verilator four-state; do
    folder=$out/$simulator/$period
    mkdir -p "$out/$simulator"
    option=""
    [ "$simulator" = four-state ] && option="--four-state"
    echo "periods: cor_clk $period ns in $simulator"
    # shellcheck disable=SC2086
    tests/run_bench.sh $option --jobs "$jobs" --out "$folder" --plusargs "+cor_period_ns=$period" \
      > "$folder.txt" 2>&1
    status=$?
    result=$(tail -1 "$folder.txt")
    if [ $status -ne 0 ] || ! echo "$result" | grep -q ' 0 failed$'; then
      failed=$((failed + 1))
      grep -E 'FAIL' "$folder.txt" | head -5 | sed 's/^/  /'
    fi
    line="$line  $(printf '%-34s' "$simulator: $result")"
  done

  # Compare the two simulators' logs line for line. Where edges of two
  # asynchronous clocks coincide exactly, a crossing in the design may take
  # one cycle more in one simulator, so a difference is reported, not failed.
  tests/compare_runs.sh "$out/verilator/$period" "$out/four-state/$period" > "$out/compare_$period.txt" 2>&1
  line="$line  $(tail -1 "$out/compare_$period.txt" | sed 's/^compare_runs: //')"
  figures=$(grep -h -o 'FIGURE [a-z_]* [0-9]*' "$out/verilator/$period"/*.log 2>/dev/null | awk '{printf " %s %s", $2, $3}')
  table+=("$line ;$figures")
done

echo
echo "cor_clk (ns) and results"
printf '%s\n' "${table[@]}"
echo "periods: $failed failures"
[ "$failed" -eq 0 ]
