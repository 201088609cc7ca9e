#!/usr/bin/env bash
set -euo pipefail

work=${1:?usage: $0 WORK_DIR (prepared by scripts/scan_shift_bench.py)}
poppy=${POPPY:-poppy}
threads=${THREADS:-4}
bench=$(dirname "$0")/../tests/cases/scan_shift_tb.sv

for file in sources.f netlist.v scan_shift_chains.svh scan_shift_dut.svh; do
  [[ -f $work/$file ]] || { echo "scan shift: $work/$file is missing" >&2; exit 1; }
done

# timing checks off: the netlist runs at zero delay from X
start=$SECONDS
status=0
"$poppy" sim -f "$work/sources.f" "$bench" --top scan_shift_tb -nospecify -timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" > "$work/sim.log" 2>&1 || status=$?
echo "scan shift: simulation took $(( SECONDS - start )) s" >> "$work/sim.log"

grep -E '^(FAIL|ERROR|shifting|scan shift)' "$work/sim.log" | head -60
summary=$(grep -E '^scan shift: [0-9]+ chains passed, [0-9]+ failed' "$work/sim.log" || true)
if [[ $status -ne 0 || -z $summary || $summary != *", 0 failed" ]]; then
  echo "scan shift: FAIL (exit $status), log in $work/sim.log"
  exit 1
fi
echo "scan shift: PASS"
