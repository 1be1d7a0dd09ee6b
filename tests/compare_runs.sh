#!/usr/bin/env bash
# Compare the logs of two sets of testbench runs

set -u

if [ $# -ne 2 ]; then
  echo "usage: tests/compare_runs.sh BEFORE_DIR AFTER_DIR" >&2
  exit 2
fi
before=$1
after=$2

# Read the run names from the committed list, as tests/run_bench.sh names them
mapfile -t runs < "$(dirname "$0")/bench_runs.txt"
if [ ${#runs[@]} -eq 0 ]; then
  echo "compare_runs: FAIL, no runs in tests/bench_runs.txt"
  exit 1
fi

# Compare each log without the simulator's own report lines, which hold times
same=0
differ=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  first=$before/$name.log
  second=$after/$name.log
  if [ ! -r "$first" ] || [ ! -r "$second" ]; then
    echo "compare_runs: $name: missing log"
    differ=$((differ + 1))
    continue
  fi
  if ! grep -q "^BENCH PASS" "$first" || ! grep -q "^BENCH PASS" "$second"; then
    echo "compare_runs: $name: a run did not pass"
    differ=$((differ + 1))
    continue
  fi
  if diff <(grep -v '^- ' "$first") <(grep -v '^- ' "$second") > /dev/null; then
    same=$((same + 1))
    echo "compare_runs: $name: same, $(grep -vc '^- ' "$second") lines, $(grep '^FIGURE' "$second" | tr '\n' ' ')"
  else
    differ=$((differ + 1))
    echo "compare_runs: $name: differs"
    diff <(grep -v '^- ' "$first") <(grep -v '^- ' "$second") | head -6 | sed 's/^/  /'
  fi
done
echo "compare_runs: $same same, $differ differ"
[ "$differ" -eq 0 ]
