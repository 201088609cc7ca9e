#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: $0 WORK_DIR NAME TOP SOURCE..." >&2
  exit 1
fi
work=$1
name=$2
top=$3
shift 3
poppy=${POPPY:-poppy}
threads=${THREADS:-1}
models=${SIM_CELL_MODELS:?SIM_CELL_MODELS names the cell models}
log=$work/$name.log
mkdir -p "$work"
rm -f "$log"

if ! command -v "$poppy" > /dev/null; then
  echo "unit $name: FAIL, $poppy was not found"
  exit 1
fi

libraries=()
for model in $models; do
  libraries+=(-v "$model")
done

start=$SECONDS
status=0
timeout 600 "$poppy" sim "${libraries[@]}" "$@" --top "$top" -nospecify \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1 || status=$?
seconds=$(( SECONDS - start ))
echo "unit $name: simulation took $seconds s" >> "$log"

# the bench ends on its verdict, which counts the checks made and those that failed
grep -E "^(ERROR|$name:)" "$log" | head -n 24 || true
verdict=$(grep -E "^$name: [0-9]+ checked, [0-9]+ failed$" "$log" | tail -n 1 || true)
if [[ $status -ne 0 || ! $verdict =~ ^$name:\ [1-9][0-9]*\ checked,\ 0\ failed$ ]] || grep -q '^ERROR' "$log"; then
  echo "unit $name: FAIL (exit $status, ${verdict:-no verdict}), log in $log"
  exit 1
fi
echo "unit $name: PASS in $seconds s"
