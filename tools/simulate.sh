#!/bin/bash
# Simulation run
#   tools/simulate.sh FILE_LIST TOP SEED LOG [netlist] [+PLUSARG...]
# A netlist runs with its cells' timing paths and checks off, from unknown state.

set -uo pipefail
list=$1
top=$2
seed=$3
log=$4
shift 4

options=()
for word in "$@"; do
  case $word in
    netlist) options+=(-nospecify) ;;
    +*) options+=("$word") ;;
    *) echo "simulate.sh: unknown word $word" >&2; exit 2 ;;
  esac
done

"${SIM_TOOL:-poppy}" sim -f "$list" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" "${options[@]}" \
  > "$log" 2>&1
