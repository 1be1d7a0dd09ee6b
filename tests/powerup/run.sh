#!/usr/bin/env bash
# Power-up from random register states
set -uo pipefail

usage() {
  echo "usage: tests/powerup/run.sh [--seeds N] [--files FILELIST]"
  echo "  --seeds  random start states per simulator (default 10)"
  echo "  --files  bench file list (default tb/nct_tb.f)"
}

cd "$(dirname "$0")/../.."
seeds=10
files=tb/nct_tb.f
while [ $# -gt 0 ]; do
  case "$1" in
    --seeds) seeds="$2"; shift 2 ;;
    --files) files="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

out=build/powerup
mkdir -p "$out"
cells=tests/cells
plusargs=(+test=reset_link +powerup_only +period_ns=1.000)

# A run passes only when its last line says so and nothing failed on the way
passed() {
  [ "$(grep -v '^- ' "$1" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] \
    && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$1"
}

# Build the bench with every register of unknown value started at random
echo "powerup: building the bench from $files with random initial values"
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -f "$files" -y "$cells" +libext+.v --top nct_tb -Mdir "$out/verilator" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL: the bench did not build"
  exit 1
fi

# Power on from each seed in both simulators
verilator_failed=0
four_state_failed=0
for seed in $(seq 1 "$seeds"); do
  log="$out/verilator_$seed.log"
  ./"$out"/verilator/Vnct_tb "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  if passed "$log"; then
    result="pass"
  else
    result="FAIL  $(grep -m1 ERROR "$log")"
    verilator_failed=$((verilator_failed + 1))
  fi
  echo "powerup: Verilator seed $seed: $result"

  log="$out/four_state_$seed.log"
  tools/sim4_random.sh "$files" nct_tb 1 "$seed" iocaste_nct -y "$cells" +libext+.v "${plusargs[@]}" > "$log" 2>&1
  if passed "$log"; then
    result="pass"
  else
    result="FAIL  $(grep -m1 ERROR "$log")"
    four_state_failed=$((four_state_failed + 1))
  fi
  echo "powerup: four-state seed $seed: $result"
done

echo "powerup: Verilator failed $verilator_failed of $seeds seeds, the four-state simulator $four_state_failed of $seeds"
if [ "$verilator_failed" -eq 0 ] && [ "$four_state_failed" -eq 0 ]; then
  echo "PASS: every random power-up state gave one gap record"
  exit 0
fi
echo "FAIL: power-up from random states"
exit 1
