#!/usr/bin/env bash
# OCC simulation checks
set -euo pipefail

usage() {
  echo "usage: tests/occ/run.sh [--simulator verilator|four-state|both] [--bug]"
  echo "  FOUR_STATE_SIM holds the four-state simulator's command (files and --top follow it)"
  echo "  --bug runs the bench on an OCC with a deliberate extra pulse and expects it to fail"
}

simulators="both"
bug=0
while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulators="$2"; shift 2 ;;
    --bug) bug=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/occ"
build="${OCC_BUILD_DIR:-$root/build/occ}"
mkdir -p "$build"
build="$(cd "$build" && pwd -P)"

# Rename the kit's RVT cell models to the LVT names that the RTL instantiates
models="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
cells="$build/asap7_cells_lvt.v"
echo "occ: cell models from $models"
for file in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  if [ ! -f "$models/$file" ]; then
    echo "occ: missing cell model $models/$file"
    echo "FAIL: 0 passed, 1 failed"
    exit 1
  fi
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/$file"
done > "$cells"

# Use the OCC from the repository, or a copy with the deliberate bug
occ="$root/rtl/nct_occ.sv"
if [ "$bug" -eq 1 ]; then
  occ="$build/bug/nct_occ.sv"
  mkdir -p "$build/bug"
  echo "occ: $(head -n 1 "$here/extra_pulse.patch")"
  patch --quiet --output="$occ" "$root/rtl/nct_occ.sv" "$here/extra_pulse.patch"
fi

sources=(
  "$root/rtl/nct_sync.sv"
  "$root/rtl/nct_icg.sv"
  "$root/rtl/nct_clk_mux.sv"
  "$occ"
  "$here/occ_tb.sv"
  "$cells"
)

passed=0
failed=0

# Judge one run: the bench must exit 0 and print its pass line
judge() {
  local name="$1"
  local status="$2"
  local log="$3"
  local bench_passed=0
  if [ "$status" -eq 0 ] && grep -q '^PASS: ' "$log"; then
    bench_passed=1
  fi
  if [ "$bug" -eq 1 ] && [ "$bench_passed" -eq 0 ] && grep -q '^FAIL: ' "$log"; then
    echo "occ: $name caught the deliberate bug"
    passed=$((passed + 1))
  elif [ "$bug" -eq 1 ]; then
    echo "occ: $name did not catch the deliberate bug"
    failed=$((failed + 1))
  elif [ "$bench_passed" -eq 1 ]; then
    echo "occ: $name passed"
    passed=$((passed + 1))
  else
    echo "occ: $name failed (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

run_verilator() {
  local log="$build/verilator.log"
  local status=0
  echo "occ: building with Verilator"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-SPECIFYIGN --no-sched-zero-delay --build-jobs 4 \
      -Mdir "$build/verilator" --top-module occ_tb "$here/cells.vlt" "${sources[@]}" \
      > "$build/verilator_build.log" 2>&1; then
    tail -n 20 "$build/verilator_build.log"
    echo "occ: Verilator build failed" > "$log"
    judge verilator 1 "$log"
    return
  fi
  echo "occ: running with Verilator"
  "$build/verilator/Vocc_tb" 2>&1 | tee "$log" || status=$?
  status=${PIPESTATUS[0]}
  judge verilator "$status" "$log"
}

run_four_state() {
  local log="$build/four_state.log"
  local status=0
  if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "occ: FOUR_STATE_SIM is not set, so the four-state run cannot start" | tee "$log"
    judge four-state 1 "$log"
    return
  fi
  echo "occ: running with $FOUR_STATE_SIM"
  # shellcheck disable=SC2086
  $FOUR_STATE_SIM --timescale 1ns/1ps "${sources[@]}" --top occ_tb 2>&1 | tee "$log" || status=$?
  status=${PIPESTATUS[0]}
  judge four-state "$status" "$log"
}

case "$simulators" in
  verilator) run_verilator ;;
  four-state) run_four_state ;;
  both) run_verilator; run_four_state ;;
  *) usage; exit 2 ;;
esac

if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "PASS: $passed passed, $failed failed"
  exit 0
fi
echo "FAIL: $passed passed, $failed failed"
exit 1
