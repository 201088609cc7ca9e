#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 MUTANT WORK_DIR" >&2
  exit 1
fi
name=$1
out=$2
here=$(dirname "$0")
python=${PYTHON:-python3}
yosys=${YOSYS:-yosys}
mkdir -p "$out"
rm -f "$out"/{settings.sh,unit.json,mutate.ys,mutate_pair.ys,mutant.v,pair.json}

"$python" "$here/mutants.py" settings "$name" > "$out/settings.sh"
source "$out/settings.sh"

# the released unit, flat, as the sign-off's mutant draw reads it
"$yosys" -q -l "$out/read.log" -p "read_verilog -sv -lib $here/macro_box.v; \
  read_slang --top $top --ignore-assertions $files; \
  proc; flatten; opt_expr -mux_undef -mux_bool; opt_clean; write_json $out/unit.json"

"$python" "$here/mutants.py" locate "$name" "$out/unit.json" > "$out/mutate.ys"
"$python" "$here/mutants.py" locate "$name" "$out/unit.json" --module mutant > "$out/mutate_pair.ys"
grep '^#' "$out/mutate.ys"

# gate-level copy of the mutant, with memories as registers
"$yosys" -q -l "$out/mutant.log" -p "read_json $out/unit.json; \
  script $out/mutate.ys; memory_collect; memory_map; opt_clean; techmap; opt_clean; \
  write_verilog -noattr -noexpr $out/mutant.v"

# the unit beside its mutant, for a miter
"$yosys" -q -l "$out/pair.log" -p "read_json $out/unit.json; \
  rename $top gold; copy gold mutant; script $out/mutate_pair.ys; memory_collect; memory_map; opt_clean; \
  write_json $out/pair.json"

for file in mutant.v pair.json; do
  [[ -s $out/$file ]] || { echo "mutant: $out/$file was not written" >&2; exit 1; }
done
