#!/usr/bin/env bash
# OCC simulation checks
set -euo pipefail

usage() {
  echo "usage: tests/occ/run.sh [--simulator verilator|four-state|both] [--bug] [--rtl DIR | --netlist FILE]"
  echo "  FOUR_STATE_SIM holds the four-state simulator's command (files and --top follow it)"
  echo "  --bug runs the bench on an OCC with a deliberate extra pulse and expects it to fail"
  echo "  --rtl takes the OCC's sources from DIR instead of rtl/, such as a patched copy"
  echo "  --netlist runs the bench on each OCC's clock cone in a flat layout netlist, observed at the"
  echo "            clock pin of a register behind it, on the four-state simulator (tools/sim4.sh, or SIM4);"
  echo "            with --bug the capture gates' test enables are tied high in a copy of the netlist"
}

simulators=""
bug=0
netlist=""
rtl=""
while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulators="$2"; shift 2 ;;
    --bug) bug=1; shift ;;
    --netlist) netlist="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

# Keep Verilator to the RTL. On the kit's flip-flop models at zero delay it put
# the netlist's capture pulses several fast edges late, though with the right count.
if [ -n "$netlist" ] && [ "${simulators:-four-state}" != "four-state" ]; then
  echo "occ: the netlist runs on the four-state simulator alone"
  exit 2
fi
if [ -n "$netlist" ] && [ -n "$rtl" ]; then
  echo "occ: --rtl and --netlist exclude each other"
  exit 2
fi
if [ -z "$simulators" ]; then
  simulators="both"
  [ -n "$netlist" ] && simulators="four-state"
fi

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/occ"
build="${OCC_BUILD_DIR:-$root/build/occ}"
[ -n "$netlist" ] && build="${OCC_BUILD_DIR:-$root/build/occ_final}"
mkdir -p "$build"
build="$(cd "$build" && pwd -P)"
started=$SECONDS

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

# Print the verdict of every run
finish() {
  echo "occ: checks took $((SECONDS - started)) s"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    echo "PASS: $passed passed, $failed failed"
    exit 0
  fi
  echo "FAIL: $passed passed, $failed failed"
  exit 1
}

# Simulate one OCC's clock cone of the netlist
run_netlist() {
  local domain="$1"
  local folder="$build/$domain"
  local log="$folder/four_state.log"
  local status=0
  mkdir -p "$folder"
  echo "occ: $domain cone of $netlist"
  if ! python3 "$here/occ_cone.py" --netlist "$netlist" --occ "u_${domain}_occ" --fast-clock "${domain}_clk" \
      --pulses "test_${domain}_pulses" --output "$folder/occ_cone.v" "${kit_models[@]}" 2>&1 | tee "$folder/cone.log"; then
    echo "occ: no cone for u_${domain}_occ" > "$log"
    judge "$domain four-state" 1 "$log"
    return
  fi
  if ! python3 "$root/tests/scan/vt_cells.py" --netlist "$folder/occ_cone.v" --output "$folder/vt_cells.v" \
      "${kit_models[@]}"; then
    echo "occ: the cone uses cells that the kit does not model" > "$log"
    judge "$domain four-state" 1 "$log"
    return
  fi
  {
    for model in "${kit_models[@]}"; do
      echo "-v $model"
    done
    echo "$folder/vt_cells.v"
    echo "$folder/occ_cone.v"
    echo "$here/occ_tb.sv"
  } > "$folder/files.f"
  echo "occ: running the $domain cone on the four-state simulator"
  timeout 600 "$simulator" "$folder/files.f" occ_tb 1 2>&1 | tee "$log" || status=$?
  judge "$domain four-state" "$status" "$log"
}

# Check the routed netlist: the cones of both OCCs, or of a copy with the bug
if [ -n "$netlist" ]; then
  simulator="${SIM4:-$root/tools/sim4.sh}"
  models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
  kit_models=("$models"/asap7sc7p5t_*_RVT_TT_*.v)
  for input in "$netlist" "$simulator" "${kit_models[0]}"; do
    if [ ! -e "$input" ]; then
      echo "occ: missing $input"
      echo "FAIL: 0 passed, 1 failed"
      exit 1
    fi
  done
  if [ "$bug" -eq 1 ]; then
    mkdir -p "$build/bug"
    "$here/netlist_bug.sh" "$netlist" "$build/bug/netlist.v" || { echo "FAIL: 0 passed, 1 failed"; exit 1; }
    netlist="$build/bug/netlist.v"
    build="$build/bug"
  fi
  run_netlist lnk
  run_netlist cor
  finish
fi

# Rename the kit's RVT cell models to the LVT names that the RTL instantiates
models="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
cells="$build/asap7_cells_lvt.v"
echo "occ: cell models from $models"
for file in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  if [ ! -f "$models/$file" ]; then
    echo "occ: missing cell model $models/$file"
    echo "FAIL: 0 passed, 1 failed"
    exit 1
  fi
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/$file"
done > "$cells"

# Take the OCC from rtl/ or from another folder, and its clock muxes as they are there
rtl="${rtl:-$root/rtl}"
if [ ! -f "$rtl/nct_occ.sv" ]; then
  echo "occ: no nct_occ.sv in $rtl"
  echo "FAIL: 0 passed, 1 failed"
  exit 1
fi
rtl="$(cd "$rtl" && pwd)"
echo "occ: OCC sources from $rtl"
clock_cells=("$rtl"/nct_clk_*.sv)

# Use that OCC, or a copy with the deliberate bug
occ="$rtl/nct_occ.sv"
if [ "$bug" -eq 1 ]; then
  occ="$build/bug/nct_occ.sv"
  mkdir -p "$build/bug"
  echo "occ: $(head -n 1 "$here/extra_pulse.patch")"
  patch --quiet --fuzz=0 --output="$occ" "$rtl/nct_occ.sv" "$here/extra_pulse.patch"
fi

sources=(
  "$rtl/nct_sync.sv"
  "$rtl/nct_icg.sv"
  "${clock_cells[@]}"
  "$occ"
  "$here/occ_tb.sv"
  "$cells"
)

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
  judge four-state "$status" "$log"
}

case "$simulators" in
  verilator) run_verilator ;;
  four-state) run_four_state ;;
  both) run_verilator; run_four_state ;;
  *) usage; exit 2 ;;
esac

finish
