#!/usr/bin/env bash
# Setup and hold slack by path class and unit, every mode

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
layout=""
spef_dir=""
sdc_dir=$root/constraints
out=""
check=setup
corner=SS
modes="func shift capture"

usage() {
  echo "usage: scripts/grade_timing.sh --def FILE --out DIR [--spef-dir DIR] [--sdc-dir DIR] [--check setup|hold] [--corner SS|FF] [--modes LIST]" >&2
  echo "  --spef-dir DIR  read DIR/CORNER.spef instead of estimating parasitics from placement" >&2
  echo "  --sdc-dir DIR   read DIR/MODE.sdc (default constraints/)" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --def) layout=$(realpath -m "$2"); shift 2 ;;
    --spef-dir) spef_dir=$(realpath -m "$2"); shift 2 ;;
    --sdc-dir) sdc_dir=$(realpath -m "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --check) check=$2; shift 2 ;;
    --corner) corner=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$layout" ] && [ -n "$out" ] || usage
case $check in setup|hold) ;; *) usage ;; esac
case $corner in SS|FF) ;; *) usage ;; esac

# Refuse inputs that are missing before starting any run
failed=0
[ -r "$layout" ] || { echo "grade_timing: FAIL, cannot read the layout $layout"; failed=1; }
for mode in $modes; do
  [ -r "$sdc_dir/$mode.sdc" ] || { echo "grade_timing: FAIL, cannot read $sdc_dir/$mode.sdc"; failed=1; }
done
if [ -n "$spef_dir" ] && [ ! -r "$spef_dir/$corner.spef" ]; then
  echo "grade_timing: FAIL, cannot read $spef_dir/$corner.spef"
  failed=1
fi
command -v openroad > /dev/null || { echo "grade_timing: FAIL, openroad is not on the path"; failed=1; }
[ $failed -eq 0 ] || exit 1
mkdir -p "$out"

# Run one mode, with its log, exit status, time and peak memory
run_one() {
  local mode=$1
  local name=${mode}_${corner}_$check
  local spef=""
  [ -n "$spef_dir" ] && spef=$spef_dir/$corner.spef
  rm -f "$out/$name.log" "$out/$name.status"
  echo "grade_timing: $name started"
  local status=0
  GRADE_MODE=$mode GRADE_CORNER=$corner GRADE_DEF=$layout GRADE_SDC=$sdc_dir/$mode.sdc GRADE_SPEF=$spef \
    GRADE_CHECK=$check GRADE_PATHS=$out/${name}_paths.txt \
    /usr/bin/time -f "%e %M" -o "$out/$name.usage" \
    timeout 3600 openroad -no_init -no_splash -threads 4 -exit "$root/scripts/grade_timing.tcl" > "$out/$name.log" 2>&1 \
    || status=$?
  echo $status > "$out/$name.status"
  echo "grade_timing: $name finished with status $status, $(cat "$out/$name.usage" 2> /dev/null | tail -1) (s, kB)"
}

echo "grade_timing: layout $layout"
echo "grade_timing: parasitics ${spef_dir:-estimated from placement}, constraints $sdc_dir"
for mode in $modes; do
  run_one "$mode" &
done
wait

# Collect the figures
report=$out/grade_timing_${corner}_$check.txt
: > "$report"
for mode in $modes; do
  name=${mode}_${corner}_$check
  status=$(cat "$out/$name.status" 2> /dev/null || echo missing)
  if [ "$status" != 0 ]; then
    echo "grade_timing: FAIL, $name ended with status $status"
    tail -5 "$out/$name.log" | sed 's/^/  /'
    failed=1
  fi
  if ! grep -q "^grade_timing: done" "$out/$name.log"; then
    echo "grade_timing: FAIL, $name did not finish"
    failed=1
  fi
  if ! grep -q "^Summary: mode=$mode " "$out/$name.log"; then
    echo "grade_timing: FAIL, no summary in $name"
    failed=1
  fi
  grep -h "^Summary:\|^Class:\|^Unit:" "$out/$name.log" >> "$report" || true
done
grep "^Summary:" "$report" || true
echo "grade_timing: classes and units in $report"
[ $failed -eq 0 ] || { echo "grade_timing: FAIL"; exit 1; }
echo "grade_timing: PASS"
