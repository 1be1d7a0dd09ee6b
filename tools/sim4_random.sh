#!/usr/bin/env bash
# Four-state simulation of one testbench run from a random two-state start
# Arguments: FILELIST TOP SEED START MODULE [simulator arguments and plusargs]
# START draws the starting value of every register and memory inside MODULE.
exec poppy sim -f "$1" --top "$2" --seed "$3" --threads 1 --two-state="random:$4" --two-state-module "$5" "${@:6}"
