#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 WORK_DIR SOURCE..." >&2
  exit 1
fi
work=$1
shift
poppy=${POPPY:-poppy}
threads=${THREADS:-4}
models=${SIM_CELL_MODELS:?SIM_CELL_MODELS names the cell models}
bench=$(dirname "$0")/../tests/cases/four_state_tb.sv
mkdir -p "$work"

libraries=()
for model in $models; do
  libraries+=(-v "$model")
done

start=$SECONDS
status=0
"$poppy" sim "${libraries[@]}" "$@" "$bench" --top four_state_tb -nospecify \
  --threads "$threads" --build-threads "$threads" > "$work/sim.log" 2>&1 || status=$?
echo "four-state: simulation took $(( SECONDS - start )) s" >> "$work/sim.log"

grep -E '^(FAIL|ERROR|four-state)' "$work/sim.log" | head -40
if [[ $status -ne 0 ]] || ! grep -qE '^four-state: [0-9]+ cycles checked, 0 unknown' "$work/sim.log" \
  || grep -q '^ERROR' "$work/sim.log"; then
  echo "four-state: FAIL (exit $status), log in $work/sim.log"
  exit 1
fi
echo "four-state: PASS"
