#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 3 || ( $3 != proved && $3 != differs ) ]]; then
  echo "usage: $0 MUTANT WORK_DIR proved|differs" >&2
  exit 1
fi
name=$1
out=$2
expect=$3
here=$(dirname "$0")
python=${PYTHON:-python3}
sby=${SBY:-sby}
budget=${MUTANT_PROOF_BUDGET_S:-300}
start=$SECONDS

stop() {
  echo "proof $name: $*" >&2
  exit 1
}

mkdir -p "$out"
"$here/mutant.sh" "$name" "$out" > "$out/mutant.txt" 2>&1 || { cat "$out/mutant.txt"; stop "no mutant"; }
cat "$out/mutant.txt"
source "$out/settings.sh"

options=(--reset "$reset_port=$reset_level" --reset-cycles "$reset_cycles")
for box in $boxes; do
  options+=(--box "$box")
done
for constant in $constants; do
  options+=(--constant "$constant")
done
"$python" "$here/miter.py" "$out/pair.json" "$out/miter.json" "$out/harness.sv" "${options[@]}"

# unbounded proof over every cycle from reset
cp "$here/prove.sby" "$out/prove.sby"
rm -rf "$out/prove"
status=0
(cd "$out" && timeout "$budget" "$sby" -f prove.sby) > "$out/sby.log" 2>&1 || status=$?
result=$(grep -oE 'DONE \([A-Z]+' "$out/sby.log" | tail -n 1 | cut -c7- || true)
seconds=$(( SECONDS - start ))
[[ $status -eq 124 ]] && result=TIMEOUT

case $expect/$result in
  proved/PASS)
    echo "proof $name: proved equivalent from reset in $seconds s ($top, $description)" ;;
  differs/FAIL)
    trace=$(ls "$out"/prove/engine_0/*.vcd 2>/dev/null | head -n 1 || true)
    [[ -n $trace ]] || stop "no trace was written"
    "$python" "$here/trace.py" "$trace" > "$out/trace.txt" || stop "the trace shows no difference"
    cat "$out/trace.txt"
    echo "proof $name: found unequal in $seconds s, as it should be ($top, $description)" ;;
  *)
    tail -n 5 "$out/sby.log"
    stop "expected $expect, SBY ended in ${result:-no result} after $seconds s, log in $out/sby.log" ;;
esac
