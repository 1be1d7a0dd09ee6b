#!/usr/bin/env bash
# Checks for every landing
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
logs="build/ci"
mkdir -p "$logs"
rm -f "$logs"/*.result
results="build/flow/orfs/results/asap7/iocaste_nct/base"
floorplan="${FLOORPLAN_DEF:-$results/2_floorplan.def}"
placed="${PLACED_DEF:-$results/3_place.def}"

# Steps in the order of the summary
keys=(patched_rtl signoff_sources eco_sources gates_sources powerup gate_check occ_check occ_eco equiv_occ ci_flow signoff_size equiv_place scan_shift
  signoff_early floorplan_check floorplan_case layout_stats layout_stats_case unknown_outputs unknown_outputs_case)

# Run one step, and count a failure as open only where signoff/pending lists its key
# Steps run in background lanes, so each leaves its verdict in build/ci/KEY.result
# for the summary, and prints its tail under a lock to keep the lanes' lines apart.
step() {
  local key="$1"
  shift
  local log="$logs/$key.log"
  local started=$SECONDS
  local verdict=passed
  echo "ci: $key: $*"
  if ! "$@" > "$log" 2>&1 < /dev/null; then
    verdict=failed
    if [ -f signoff/pending ] && grep -Eq "^$key[[:space:]]" signoff/pending; then
      verdict=open
    fi
  fi
  {
    flock 9
    if [ "$verdict" = passed ]; then
      tail -n 3 "$log"
      echo "ci: $key passed in $((SECONDS - started)) s"
    elif [ "$verdict" = open ]; then
      tail -n 30 "$log"
      echo "ci: $key failed and is open in signoff/pending, see $log"
    else
      tail -n 30 "$log"
      echo "ci: $key failed in $((SECONDS - started)) s, see $log"
    fi
  } 9> "$logs/console.lock"
  echo "$verdict" > "$logs/$key.result"
  [ "$verdict" = passed ]
}

# Give each lane its own process group, and stop them all if CI is stopped
set -m
lanes=()
trap 'trap - INT TERM; for lane in "${lanes[@]}"; do kill -TERM -- "-$lane" 2> /dev/null; done; exit 130' INT TERM

# Build the patched copies of the RTL once, before the lanes read them, since
# two makes that fingerprint the same stamp at once can trip over each other
step patched_rtl make eco-rtl

# Sign-off on the sources: lock, design, testbench, coverage and mutants (8
# threads), then the lock, design and testbench of the clock ECO and of the
# macro clock gates on their patched RTL
(
  step signoff_sources signoff run signoff/iocaste_nct.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
  step eco_sources signoff run signoff/iocaste_nct_occ_clock.toml --only lock,design,bench -j 8 --out build/signoff/ci_eco
  step gates_sources signoff run signoff/iocaste_nct_repairs.toml --only lock,design,bench -j 8 --out build/signoff/ci_gates
) &
sources=$!
lanes+=("$sources")

# Floorplan bad case, OCC check and flow through placement beside it (4 threads).
# These make targets share the flow's stamps, so they run one after another.
(
  step floorplan_case bash tests/floorplan/run.sh
  step occ_check make occ
  step occ_eco make occ-eco
  step equiv_occ bash -c "make equiv-occ && make equiv-occ-fault"

  # Check the netlist's size beside the equivalence only after a good flow.
  # After a failed one, make equiv-place may write the netlist again as it is read.
  if step ci_flow make ci-flow; then
    step signoff_size signoff run signoff/iocaste_nct.toml --only size --out build/signoff/size &
  else
    step signoff_size signoff run signoff/iocaste_nct.toml --only size --out build/signoff/size
  fi
  step equiv_place make equiv-place
  wait
) &
flow=$!
lanes+=("$flow")
wait "$flow"

# Checks of the placed layout and netlist, one thread each, with their bad cases
(
  step gate_check bash -c "make gate-check && make gate-check-fault"
  step powerup make powerup
  step scan_shift make scan
  step floorplan_check python3 scripts/check_floorplan.py --placed "$placed" --floorplan "$floorplan" --config flow/config.mk
  step layout_stats scripts/layout_stats.sh --def "$placed"
  step layout_stats_case scripts/layout_stats.sh --def "$placed" --bad slvt
  step unknown_outputs tests/xcheck/run.sh --netlist "$results/3_place.v"
  step unknown_outputs_case tests/xcheck/run.sh --netlist "$results/3_place.v" --bad cut
) &
lanes+=("$!")

# Constraints and taps of the placed layout in every mode and corner
# It starts as soon as the layout is placed. Its timing runs overlap the end of
# the sources' run for a few minutes, and its audits after them take one thread.
step signoff_early signoff run signoff/iocaste_nct.toml --early "$placed" -j 7 --out build/signoff/early &
lanes+=("$!")
wait

# Count the verdicts, and fail a step that left none
passed=0
failed=0
open=()
failures=()
for key in "${keys[@]}"; do
  verdict="$(cat "$logs/$key.result" 2> /dev/null || echo none)"
  case "$verdict" in
    passed) passed=$((passed + 1)) ;;
    open) open+=("$key") ;;
    *)
      [ "$verdict" = failed ] || echo "ci: $key left no verdict"
      failed=$((failed + 1))
      failures+=("$key")
      ;;
  esac
done

if [ "${#open[@]}" -gt 0 ]; then
  echo "ci: open, as signoff/pending lists: ${open[*]}"
fi
if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
