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
yosys=${YOSYS:-yosys}
abc=${ABC:-yosys-abc}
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
for mask in $masks; do
  options+=(--mask "$mask")
done
for mask in $box_masks; do
  options+=(--box-mask "$mask")
done
for split in $splits; do
  options+=(--split "$split")
done
"$python" "$here/miter.py" "$out/pair.json" "$out/miter.json" "$out/harness.sv" "${options[@]}"

# unbounded proof over every cycle from reset
status=0
if [[ $engine == dprove ]]; then
  # ABC's sequential equivalence, which first merges the registers that are equal in both copies
  log=$out/abc.log
  cp "$here/model.ys" "$out/model.ys"
  rm -f "$out/miter.aig" "$log"
  (cd "$out" && "$yosys" -q -l model.log model.ys) > /dev/null 2>&1 || stop "no model, log in $out/model.log"
  (cd "$out" && timeout "$budget" "$abc" -c "read_aiger miter.aig; fold; strash; dprove -v") > "$log" 2>&1 || status=$?
  result=$(grep -oE '^Networks are (equivalent|NOT EQUIVALENT|not equivalent|UNDECIDED)' "$log" | tail -n 1 || true)
  case $status/$result in
    "0/Networks are equivalent") result=PASS ;;
    "0/Networks are NOT EQUIVALENT" | "0/Networks are not equivalent") result=FAIL ;;
    *) result="" ;;
  esac
else
  log=$out/sby.log
  cp "$here/prove.sby" "$out/prove.sby"
  rm -rf "$out/prove"
  (cd "$out" && timeout "$budget" "$sby" -f prove.sby) > "$log" 2>&1 || status=$?
  result=$(grep -oE 'DONE \([A-Z]+' "$log" | tail -n 1 | cut -c7- || true)
fi
seconds=$(( SECONDS - start ))
[[ $status -eq 124 ]] && result=TIMEOUT

case $expect/$engine/$result in
  proved/*/PASS)
    echo "proof $name: proved equivalent from reset in $seconds s ($top, $description)" ;;
  differs/dprove/FAIL)
    frame=$(grep -E 'was asserted in frame' "$log" | tail -n 1 || true)
    [[ -n $frame ]] && echo "$frame"
    echo "proof $name: found unequal in $seconds s, as it should be ($top, $description)" ;;
  differs/pdr/FAIL)
    trace=$(ls "$out"/prove/engine_0/*.vcd 2>/dev/null | head -n 1 || true)
    [[ -n $trace ]] || stop "no trace was written"
    "$python" "$here/trace.py" "$trace" > "$out/trace.txt" || stop "the trace shows no difference"
    cat "$out/trace.txt"
    echo "proof $name: found unequal in $seconds s, as it should be ($top, $description)" ;;
  *)
    tail -n 5 "$log"
    stop "expected $expect, $engine ended in ${result:-no result} after $seconds s, log in $log" ;;
esac
