#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 3 || ( $3 != none && $3 != found ) ]]; then
  echo "usage: $0 MUTANT WORK_DIR none|found [CYCLES]" >&2
  exit 1
fi
name=$1
out=$2
expect=$3
cycles=${4:-4}
here=$(dirname "$0")
python=${PYTHON:-python3}
sby=${SBY:-sby}
start=$SECONDS

stop() {
  echo "difference $name: $*" >&2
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

# bounded search over the first cycles from reset
sed "s/@DEPTH@/$cycles/" "$here/difference.sby" > "$out/difference.sby"
rm -rf "$out/difference"
(cd "$out" && "$sby" -f difference.sby) > "$out/sby.log" 2>&1 || true
result=$(grep -oE 'DONE \([A-Z]+' "$out/sby.log" | tail -n 1 | cut -c7- || true)
seconds=$(( SECONDS - start ))

case $expect/$result in
  none/PASS)
    echo "difference $name: none in the first $cycles cycles from reset, $seconds s ($top, $description)" ;;
  found/FAIL)
    [[ -s $out/difference/engine_0/trace.vcd ]] || stop "no trace was written"
    "$python" "$here/trace.py" "$out/difference/engine_0/trace.vcd" > "$out/trace.txt" || stop "the trace shows no difference"
    cat "$out/trace.txt"
    echo "difference $name: found in $seconds s, trace in $out/difference/engine_0/trace.vcd ($top, $description)" ;;
  *)
    tail -n 5 "$out/sby.log"
    stop "expected $expect, SBY ended in ${result:-no result} after $seconds s, log in $out/sby.log" ;;
esac
