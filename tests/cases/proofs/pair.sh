#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 MUTANT WORK_DIR" >&2
  exit 1
fi
name=$1
out=$2
here=$(dirname "$0")
yosys=${YOSYS:-yosys}

mkdir -p "$out"
rm -f "$out/pair.v"
if ! "$here/mutant.sh" "$name" "$out" > "$out/mutant.txt" 2>&1; then
  cat "$out/mutant.txt"
  echo "pair $name: no mutant" >&2
  exit 1
fi
cat "$out/mutant.txt"

# the unit and its mutant as two modules for simulation, every register of both at 0 at power-up
"$yosys" -q -l "$out/write.log" -p "read_json $out/pair.json; setundef -zero -init; write_verilog -noattr $out/pair.v"
[[ -s $out/pair.v ]] || { echo "pair $name: $out/pair.v was not written" >&2; exit 1; }
