#!/usr/bin/env bash
# Run every testbench run in the simulator
#
# The four-state simulator is reached only through its hook in tools/ (sim4.sh FILELIST TOP SEED ARGS),
# or the script that SIM4 names, because its commands stay in tools/.

set -u
cd "$(dirname "$0")/.."

four_state=0
jobs=4
out=build/tb/runs
extra=""
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --jobs) shift; jobs="$1" ;;
    --out) shift; out="$1" ;;
    --plusargs) shift; extra="$1" ;;
    *) selected+=("$1") ;;
  esac
  shift
done

# Read the testbench runs, one line of plusargs each
mapfile -t runs < tests/bench_runs.txt
if [ ${#runs[@]} -eq 0 ]; then
  echo "no testbench runs in tests/bench_runs.txt"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ${#selected[@]} -gt 0 ]; then
  runs=("${selected[@]}")
fi

mkdir -p "$out" build/tb
[ -n "$extra" ] && echo "extra plusargs on every run: $extra"

# Behavioural models of the kit cells that the RTL instantiates
cells=tests/cells

# Build once for Verilator
if [ "$four_state" -eq 0 ]; then
  echo "building the bench in Verilator"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      -f tb/nct_tb.f -y "$cells" +libext+.v --top nct_tb -Mdir build/tb/verilator > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
elif [ ! -x "${SIM4:-tools/sim4.sh}" ]; then
  echo "${SIM4:-tools/sim4.sh} is missing, so the four-state runs cannot start"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  start=$(date +%s%N)
  if [ "$four_state" -eq 0 ]; then
    # shellcheck disable=SC2086
    ./build/tb/verilator/Vnct_tb $run +period_ns=1.000 $extra > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    "${SIM4:-tools/sim4.sh}" tb/nct_tb.f nct_tb "$index" -y "$cells" +libext+.v $run +period_ns=1.000 $extra > "$log" 2>&1
  fi
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds="$((tenths / 10)).$((tenths % 10))"
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '[%2d/%d] %-26s pass  %5s s  %s\n' "$index" "${#runs[@]}" "$name" "$seconds" \
      "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    grep -o 'NOTE known limitation: .*' "$log" | sed 's/^/        /'
  else
    failed=$((failed + 1))
    printf '[%2d/%d] %-26s FAIL  %5s s  exit %s\n' "$index" "${#runs[@]}" "$name" "$seconds" "$status"
    grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/        /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
