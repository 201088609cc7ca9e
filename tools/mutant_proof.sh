#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 3 || ( $3 != proved && $3 != differs ) ]]; then
  echo "usage: $0 MUTANT WORK_DIR proved|differs" >&2
  exit 1
fi
name=$1
out=$2
expect=$3
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${THREADS:-4}
budget=${MUTANT_PROOF_BUDGET_S:-300}
template=$(dirname "$0")/mutant_proof.yaml
start=$SECONDS

stop() {
  echo "proof $name: $*" >&2
  exit 1
}

# the mutant as Yosys reads and changes the released rtl
mkdir -p "$out"
tests/cases/proofs/mutant.sh "$name" "$out" > "$out/mutant.txt" 2>&1 || { cat "$out/mutant.txt"; stop "no mutant"; }
cat "$out/mutant.txt"
source "$out/settings.sh"

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the resolved folder and reads
# everything from in/ below it
mkdir -p "$out/eqcheck"
work=$(realpath "$out/eqcheck")
rm -rf "$work/in" "$work"/{job.yaml,report.json,eqcheck.log,trace.vcd,run.log}
mkdir -p "$work/in"

# the golden is the released rtl as gatesyn reads it, with the clock gate model's latch as the only finding
if ! "$gatesyn" ref --top "$top" -o "$work/in/golden.v" --findings "$work/golden.findings" \
  tests/cases/proofs/macro_box.v $files > "$work/ref.log" 2>&1; then
  cat "$work/ref.log"
  stop "the golden could not be written"
fi
if grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|stop) ' "$work/golden.findings" \
  | grep -vE '^latch .*(icg_cell|u_icg)'; then
  stop "the golden holds the findings above"
fi
cp "$out/mutant.v" "$work/in/mutant.v"

held=$(for constant in $constants; do echo "${constant%%=*}: ${constant#*=}"; done | paste -sd, | sed 's/,/, /g')
sed -e "s|@TOP@|$top|g" -e "s|@RESET_PORT@|$reset_port|" -e "s|@RESET_LEVEL@|$reset_level|" \
  -e "s|@RESET_CYCLES@|$reset_cycles|" -e "s|@CONSTANTS@|${held:+constants: {$held\}}|" \
  -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$template" > "$work/job.yaml"

# only 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refusal
status=0
(cd "$work" && "$eqcheck" --config job.yaml) > "$work/run.log" 2>&1 || status=$?
verdict=$(grep -o 'Verdict: [A-Z-]*' "$work/run.log" | tail -n 1 || true)
seconds=$(( SECONDS - start ))

case $expect/$status in
  proved/0)
    echo "proof $name: proved equivalent from reset in $seconds s ($top, $description)" ;;
  differs/1)
    echo "proof $name: found unequal in $seconds s, as it should be ($top, $description)" ;;
  *)
    tail -n 5 "$work/run.log"
    stop "expected $expect, got exit $status (${verdict:-no verdict}) in $seconds s, log in $work/run.log" ;;
esac
