#!/usr/bin/env bash
# Tools that the build and its checks need on this machine
missing=0
for tool in signoff openroad gatesyn laypnr eqcheck poppy verilator yosys klayout; do
  if ! command -v "$tool" > /dev/null; then
    echo "installed.sh: $tool is not installed"
    missing=1
  fi
done
exit "$missing"
