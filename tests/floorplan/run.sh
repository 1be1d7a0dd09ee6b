#!/usr/bin/env bash
# Floorplan check on a bad input
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
case_dir="$root/tests/cases/floorplan_bad"
build="$root/build/floorplan"
mkdir -p "$build"

# Run the check on a floorplan with one macro turned R90 and trc_valid on the east edge
echo "floorplan case: $case_dir"
status=0
python3 "$root/scripts/check_floorplan.py" --placed "$case_dir/placed.def" --floorplan "$case_dir/placed.def" \
  --config "$case_dir/config.mk" > "$build/check.log" 2>&1 || status=$?
cat "$build/check.log"

# Expect exit 1 with exactly the two planted faults, so that a crash or a wrong reason is no pass
failing="$(sed -n 's/^FAIL  \([a-z -]*[a-z]\) .*/\1/p' "$build/check.log" | sort | paste -sd, -)"
expected="macro places,pin edges"
if [ "$status" -eq 1 ] && [ "$failing" = "$expected" ] && grep -q "u_core.u_queue.u_macro is in R90" "$build/check.log" \
    && grep -q "trc_valid is on the east edge" "$build/check.log"; then
  echo "floorplan case: the check failed on the planted faults, as it should"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "floorplan case: expected exit 1 with failures '$expected', got exit $status with '$failing'"
echo "0 passed, 1 failed"
exit 1
