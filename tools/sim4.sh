#!/usr/bin/env bash
# Four-state simulation of one testbench run
# Arguments: FILELIST TOP SEED [simulator arguments and plusargs]
exec poppy sim -f "$1" --top "$2" --seed "$3" --threads 1 "${@:4}"
