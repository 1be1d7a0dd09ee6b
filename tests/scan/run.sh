#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

usage() {
  echo "usage: tests/scan/run.sh [--netlist FILE] [--map FILE] [--bad length|cut]"
  echo "  --netlist  placed netlist (default: the placement's 3_place.v)"
  echo "  --map      chain map that the stitch wrote (default: scan_chains.map beside it)"
  echo "  --bad      plant a fault and expect the shift to catch it on that chain alone:"
  echo "             length  one chain's length in the map is one too long"
  echo "             cut     the scan input of one chain's last flop is left open"
}

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/scan"
results="$root/build/flow/orfs/results/asap7/iocaste_nct/base"
netlist="$results/3_place.v"
map="$results/scan_chains.map"
bad=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --map) map="$2"; shift 2 ;;
    --bad) bad="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
case "$bad" in
  ""|length|cut) ;;
  *) usage; exit 2 ;;
esac

build="$root/build/scan${bad:+_$bad}"
mkdir -p "$build"
simulator="${SIM4:-$root/tools/sim4.sh}"
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
chains=8
started=$SECONDS

fail() {
  echo "scan: $1"
  echo "FAIL: scan shift did not run"
  exit 1
}

# Check the inputs
for input in "$netlist" "$map" "$simulator"; do
  [ -e "$input" ] || fail "missing $input"
done
kit_models=("$models"/asap7sc7p5t_*_RVT_TT_*.v)
[ -e "${kit_models[0]}" ] || fail "no cell models in $models"
if [ "$map" -nt "$netlist" ]; then
  fail "$map is newer than $netlist, so the netlist predates the chains"
fi
if ! awk -v chains=$chains '
    /^#/ || !NF {next}
    $1 !~ /^[0-9]+$/ || $1 >= chains || seen[$1]++ || $3 !~ /^[0-9]+$/ || $3 < 1 || $4 !~ /^[0-9]+$/ {bad = 1; exit}
    {rows++}
    END {exit bad || rows != chains}' "$map"; then
  fail "$map does not hold chains 0 to $((chains - 1)), each once with a length and an inversion count"
fi
echo "scan: netlist $netlist"
echo "scan: chain map $map"

# Plant the fault
victim=""
case "$bad" in
  length)
    victim=4
    awk -v chain=$victim '!/^#/ && $1 == chain {$3 = $3 + 1} {print}' "$map" > "$build/scan_chains.map"
    map="$build/scan_chains.map"
    echo "scan: planted fault: chain $victim is one flop longer in the map than in the netlist"
    ;;
  cut)
    victim=1
    flop="$(awk -v chain=$victim '!/^#/ && $1 == chain {print $6}' "$map")"
    python3 - "$netlist" "$build/netlist.v" "$flop" <<'CUT' || fail "could not cut the scan input of $flop"
import re
import sys
source, target, flop = sys.argv[1:]
text = open(source).read()
instance = re.search(r"^\s*SDFH\w+\s+\\" + re.escape(flop) + r"\s", text, re.M)
if instance is None:
    sys.exit(f"no scan flop {flop}")
pin = re.compile(r"\.SI\(([^()]*)\)").search(text, instance.end())
if pin is None:
    sys.exit(f"no SI pin on {flop}")
open(target, "w").write(text[:pin.start()] + ".SI()" + text[pin.end():])
CUT
    netlist="$build/netlist.v"
    echo "scan: planted fault: the scan input of $flop, last on chain $victim, is open"
    ;;
esac

# Wrap the kit's RVT models under the other threshold voltages' names
python3 "$here/vt_cells.py" --netlist "$netlist" --output "$build/vt_cells.v" "${kit_models[@]}" \
  || fail "the netlist uses cells that the kit does not model"

# List the sources and the chains
{
  for model in "${kit_models[@]}"; do
    echo "-v $model"
  done
  echo "$build/vt_cells.v"
  ls "$root"/models/*.sv
  echo "$netlist"
  echo "$here/scan_tb.sv"
} > "$build/files.f"
mapfile -t plusargs < <(awk '!/^#/ && NF {print "+length" $1 "=" $3; print "+inversions" $1 "=" $4}' "$map")

# Shift every chain
log="$build/shift.log"
echo "scan: simulating in $build"
"$simulator" "$build/files.f" scan_tb 1 "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "scan: simulation took $((SECONDS - started)) s"

# Judge the run
if [ -z "$bad" ]; then
  if [ "$status" -eq 0 ] && grep -q '^PASS: ' "$log"; then
    echo "PASS: scan shift through $chains chains"
    exit 0
  fi
  echo "FAIL: scan shift (exit $status), see $log"
  exit 1
fi
caught="$(sed -n 's/^shift: chain \([0-9]\), [0-9]* bits checked, \([1-9][0-9]*\) mismatches$/\1/p' "$log" | paste -sd, -)"
if [ "$status" -ne 0 ] && grep -q '^FAIL: ' "$log" && [ "$caught" = "$victim" ]; then
  echo "scan: the shift failed on chain $victim alone, as the planted fault requires"
  echo "PASS: planted fault ($bad) caught"
  exit 0
fi
echo "FAIL: planted fault ($bad) not caught as expected: exit $status, chains with mismatches '${caught}'"
exit 1
