#!/bin/bash
# Equivalence check of a netlist against the RTL reference
set -euo pipefail

job=$1
work=$2
golden=$3
candidate=$4
hints=$5
template=$(dirname "$0")/$job.yaml

for input in "$template" "$golden" "$golden.boxes" "$candidate" "$hints"; do
  if [ ! -e "$input" ]; then
    echo "eqcheck $job: missing $input" >&2
    exit 1
  fi
done

# Work in the real folder, with the inputs one folder below it
# eqcheck refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log"
mkdir "$work/in"
cp "$golden" "$work/in/reference.v"
cp "$golden.boxes" "$work/in/reference.v.boxes"
cp "$candidate" "$work/in/netlist.v"
cp -r "$hints" "$work/in/hints"

libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@LIBS@|${libs%, }|" -e "s|@THREADS@|${NUM_CORES:-4}|" "$template" > "$work/job.yaml"

echo "eqcheck $job: running in $work"
status=0
(cd "$work" && "${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.log 2>&1) || status=$?
grep "Verdict" "$work/eqcheck.log" || tail -5 "$work/eqcheck.log"
if [ $status -ne 0 ]; then
  echo "eqcheck $job: FAIL (exit $status)" >&2
  exit 1
fi
echo "eqcheck $job: PASS"
