#!/usr/bin/env bash
# Clock insertion and skew in every mode and corner

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
layout=$root/build/flow/orfs/results/asap7/iocaste_nct/base/4_cts.def
spef_dir=""
out=""
planted=0
paths=0
modes="func shift capture"

usage() {
  echo "usage: scripts/clock_report.sh [--def FILE] [--spef-dir DIR] [--out NAME] [--modes LIST] [--bad]" >&2
  echo "  --spef-dir DIR  read DIR/SS.spef and DIR/FF.spef instead of estimating parasitics" >&2
  echo "  --out NAME      write to build/NAME (default build/clock, build/clock/bad with --bad)" >&2
  echo "  --modes LIST    run only these of func, shift and capture (default all three)" >&2
  echo "  --bad           feed one APB register through twelve extra buffers, which must fail" >&2
  echo "  --paths         also write the stages of the clock paths to each group's earliest and latest register" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --def) layout=$(realpath -m "$2"); shift 2 ;;
    --spef-dir) spef_dir=$(realpath -m "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --bad) planted=1; shift ;;
    --paths) paths=1; shift ;;
    *) usage ;;
  esac
done

if [ -z "$out" ]; then
  out=clock
  [ $planted -eq 1 ] && out=clock/bad
fi
case $out in
  /*) folder=$out ;;
  *) folder=$root/build/$out ;;
esac
mkdir -p "$folder"
report=$folder/clock_report.txt

corners="SS FF"
declare -A expected=(
  [func]="lnk cor apb lnk_occ cor_occ"
  [shift]="all lnk_occ cor_occ"
  [capture]="lnk cor apb lnk_occ cor_occ"
)

# Refuse inputs that are missing before starting any run
failed=0
if [ ! -r "$layout" ]; then
  echo "clock_report: FAIL, cannot read the layout $layout"
  failed=1
fi
for mode in $modes; do
  if [ ! -r "$root/constraints/$mode.sdc" ]; then
    echo "clock_report: FAIL, cannot read constraints/$mode.sdc"
    failed=1
  fi
done
if [ -n "$spef_dir" ]; then
  for corner in $corners; do
    if [ ! -r "$spef_dir/$corner.spef" ]; then
      echo "clock_report: FAIL, cannot read $spef_dir/$corner.spef"
      failed=1
    fi
  done
fi
if ! command -v openroad > /dev/null; then
  echo "clock_report: FAIL, openroad is not on the path"
  failed=1
fi
[ $failed -eq 0 ] || exit 1

# Run one mode at one corner, with its log, exit status, time and peak memory
run_one() {
  local mode=$1 corner=$2
  local log=$folder/${mode}_$corner.log
  local spef=""
  [ -n "$spef_dir" ] && spef=$spef_dir/$corner.spef
  rm -f "$log" "$folder/${mode}_$corner.status" "$folder/${mode}_$corner.usage"
  echo "clock_report: $mode $corner started"
  local status=0 seconds=unknown memory=unknown
  CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_DEF=$layout CLOCK_SPEF=$spef CLOCK_BAD=$planted CLOCK_PATHS=$paths \
    /usr/bin/time -f "%e %M" -o "$folder/${mode}_$corner.usage" \
    timeout 1800 openroad -no_init -no_splash -exit "$root/scripts/clock_report.tcl" > "$log" 2>&1 || status=$?
  echo $status > "$folder/${mode}_$corner.status"
  read -r seconds memory < <(tail -1 "$folder/${mode}_$corner.usage" 2> /dev/null) || true
  echo "clock_report: $mode $corner finished with status $status in ${seconds} s, peak ${memory} kB"
}

# Run every mode at both corners, four at a time
echo "clock_report: layout $layout"
echo "clock_report: parasitics ${spef_dir:-estimated from placement}"
[ $planted -eq 1 ] && echo "clock_report: planted fault, one APB register on a later tap"
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      wait -n || true
    done
    run_one "$mode" "$corner" &
  done
done
wait

# Collect and check the lines
pattern='^Clock: mode=([a-z]+) corner=([A-Z]+) domain=([a-z_]+) kind=(tree|occ_control) clock=([a-z_]+) sinks=([0-9]+) buffers=([0-9]+) levels=([0-9]+) fanout=([0-9]+) min=(-|[0-9.-]+) mean=(-|[0-9.-]+) max=(-|[0-9.-]+) insertion=(-|[0-9.-]+) skew=(-|[0-9.-]+) status=(PASS|FAIL) reason=([^ ]+)$'
declare -A seen=()
rows=()
{
  echo "# Clock report of $layout"
  echo "# Parasitics ${spef_dir:-estimated from placement}"
  grep -h "^# " "$folder/func_SS.log" 2> /dev/null | tail -n +3 || true
  printf "%-8s %-6s %-8s %-12s %-9s %6s %8s %7s %7s %8s %8s %8s %10s %7s %-6s %s\n" \
    mode corner domain kind clock sinks buffers levels fanout min mean max insertion skew status reason
} > "$report"
for mode in $modes; do
  for corner in $corners; do
    log=$folder/${mode}_$corner.log
    status=$(cat "$folder/${mode}_$corner.status" 2> /dev/null || echo missing)
    if [ "$status" != 0 ]; then
      echo "clock_report: FAIL, the $mode $corner run ended with status $status (see $log)"
      tail -5 "$log" 2> /dev/null | sed 's/^/  /'
      failed=1
    fi
    if ! grep -q "^clock_report: done" "$log" 2> /dev/null; then
      echo "clock_report: FAIL, the $mode $corner run did not finish"
      failed=1
    fi
    while IFS= read -r line; do
      if [[ ! $line =~ $pattern ]]; then
        echo "clock_report: FAIL, unparsed line in $log: $line"
        failed=1
        continue
      fi
      fields=("${BASH_REMATCH[@]:1}")
      domain=${fields[2]}
      key=${fields[0]}/${fields[1]}/$domain
      if [ "${fields[0]}" != "$mode" ] || [ "${fields[1]}" != "$corner" ] \
        || [[ " ${expected[$mode]} " != *" $domain "* ]] || [ -n "${seen[$key]:-}" ]; then
        echo "clock_report: FAIL, unexpected line in $log: $line"
        failed=1
        continue
      fi
      seen[$key]=1
      printf "%-8s %-6s %-8s %-12s %-9s %6s %8s %7s %7s %8s %8s %8s %10s %7s %-6s %s\n" \
        "${fields[@]}" >> "$report"
      rows+=("$mode $corner $domain ${fields[4]} ${fields[5]} ${fields[12]} ${fields[13]} ${fields[14]} ${fields[15]}")
      if [ "${fields[14]}" != PASS ]; then
        failed=1
      fi
    done < <(grep "^Clock:" "$log" 2> /dev/null || true)
    for domain in ${expected[$mode]}; do
      if [ -z "${seen[$mode/$corner/$domain]:-}" ]; then
        echo "clock_report: FAIL, no line for $domain in $mode at $corner"
        failed=1
      fi
    done
  done
done

# Print the table for the documents
format="%-8s %-6s %-8s %-9s %6s %14s %9s %-6s %s\n"
rule=$(printf "$format" ======== ====== ======== ========= ====== ============== ========= ====== ======)
echo
echo "$rule"
printf "$format" Mode Corner Domain Clock Sinks "Insertion (ps)" "Skew (ps)" Result Reason
echo "$rule"
for row in "${rows[@]}"; do
  read -r mode corner domain clock sinks insertion skew status reason <<< "$row"
  printf "$format" "$mode" "$corner" "$domain" "$clock" "$sinks" "$insertion" "$skew" "$status" "$reason"
done
echo "$rule"
echo
echo "clock_report: table in $report"
grep -h "^Detail:" "$folder"/*.log 2> /dev/null | sort >> "$report" || true
grep -h "^Macro:" "$folder"/*.log 2> /dev/null | sort >> "$report" || true
echo "clock_report: $(grep -c "^Macro:" "$report" || true) macro clock pin arrivals in $report"
if [ $paths -eq 1 ]; then
  grep -h "^Path:\|^Stage:" "$folder"/*.log > "$folder/clock_paths.txt" 2> /dev/null || true
  echo "clock_report: clock path stages in $folder/clock_paths.txt"
fi

if [ $failed -ne 0 ]; then
  echo "clock_report: FAIL"
  exit 1
fi
echo "clock_report: PASS"
