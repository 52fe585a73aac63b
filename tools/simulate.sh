#!/bin/bash
set -euo pipefail

options=()
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --gates) options+=(-nospecify); shift ;;
        --param) options+=(-G "$2"); shift 2 ;;
        --activity) options+=(--activity "$2"); shift 2 ;;
        --scope) options+=(--activity-scope "$2"); shift 2 ;;
        --from) options+=(--activity-from "$2"); shift 2 ;;
        --random-start) options+=(-initreg "random:$2"); shift 2 ;;
        *) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
if [[ $# -lt 3 ]]; then
    echo "usage: simulate.sh [--gates] [--random-start SEED] [--param NAME=VALUE]" \
         "[--activity FILE --scope PATH --from PS] LOG TOP FILELIST [+ARG ...]" >&2
    exit 2
fi
log=$1 top=$2 list=$3
shift 3

# Four-state simulation, so every flop starts unknown unless --random-start
# gives the cell flops a random state.
status=0
poppy sim -f "$list" --top "$top" --threads "${SIM_THREADS:-4}" "${options[@]}" "$@" > "$log" 2>&1 || status=$?
exit "$status"
