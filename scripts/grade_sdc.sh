#!/usr/bin/env bash
# Copy of a mode's constraints with another core clock period

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/grade_sdc.sh MODE.sdc PERIOD_PS OUTPUT" >&2
  exit 2
fi
source=$1
period=$2
output=$3

# Change the period on the cor_clk line alone, which must appear exactly once
pattern='^create_clock -name cor_clk -period [0-9.]+ \[get_ports cor_clk\]$'
count=$(grep -cE "$pattern" "$source" || true)
if [ "$count" != 1 ]; then
  echo "grade_sdc: FAIL, $source has $count cor_clk clock lines, expected 1"
  exit 1
fi
mkdir -p "$(dirname "$output")"
sed -E "s/^(create_clock -name cor_clk -period )[0-9.]+ /\1$period /" "$source" > "$output.new"
changed=$(diff "$source" "$output.new" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "grade_sdc: FAIL, $changed lines changed in $output, expected 1"
  exit 1
fi
mv "$output.new" "$output"
echo "grade_sdc: $output, cor_clk at $period ps"
