#!/usr/bin/env bash
set -euo pipefail

mode=${1:-}
if [[ $mode != check && $mode != fault ]]; then
  echo "usage: $0 check|fault" >&2
  exit 1
fi

for name in EQUIVALENCE_TOP EQUIVALENCE_DB EQUIVALENCE_FILES EQUIVALENCE_LIBS EQUIVALENCE_STAGES \
  EQUIVALENCE_DIR EQUIVALENCE_CLOCKS EQUIVALENCE_SCAN_ENABLE EQUIVALENCE_SCAN_OUT; do
  if [[ -z ${!name:-} ]]; then
    echo "equivalence: $name is not set" >&2
    exit 1
  fi
done

gatesyn=${GATESYN:-gatesyn}
laypnr=${LAYPNR:-laypnr}
eqcheck=${EQCHECK:-eqcheck}
threads=${THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-600}
fault_port=${EQUIVALENCE_FAULT_PORT:-}
what=${EQUIVALENCE_WHAT:-placed netlist}
blackbox_args=()
for box in ${EQUIVALENCE_BLACKBOX:-}; do
  blackbox_args+=(--blackbox "$box")
done
template=$(dirname "$0")/equivalence.yaml
top=$EQUIVALENCE_TOP
scan_out=$EQUIVALENCE_SCAN_OUT

step() {
  echo "equivalence: $1 in $(( SECONDS - step_start )) s" | tee -a "$work/times.txt"
  step_start=$SECONDS
}

stop() {
  echo "equivalence: $*" >&2
  exit 1
}

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder and reads everything from in/ below it
mkdir -p "$EQUIVALENCE_DIR/$mode"
work=$(realpath "$EQUIVALENCE_DIR/$mode")
rm -rf "$work/in" "$work/times.txt" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
step_start=$SECONDS
total_start=$SECONDS

# reference from the rtl, without the scan outputs
lib_args=()
for lib in $EQUIVALENCE_LIBS; do
  lib_args+=(--lib "$lib")
done
if ! "$gatesyn" ref --top "$top" "${lib_args[@]}" "${blackbox_args[@]}" --remove-port "$scan_out" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIVALENCE_FILES > "$work/ref.log" 2>&1; then
  cat "$work/ref.log"
  stop "the reference could not be written"
fi
if grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/ref.findings"; then
  echo "equivalence: the reference holds the findings above, which a job under golden_x: free may fail on"
fi
step "reference"

# netlist from the placed database
rm -f "$work/placed.v"
printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$EQUIVALENCE_DB")" "$work/placed.v" \
  | "$laypnr" -no_splash -threads "$threads" > "$work/netlist.log" 2>&1 || true
if [[ ! -s $work/placed.v ]]; then
  cat "$work/netlist.log"
  stop "no netlist was written from $EQUIVALENCE_DB"
fi

# the scan outputs become inner wires, as the reference lacks them; the port may stand last in the list
awk -v port="$scan_out" '
  header { print; next }
  { text = text $0 "\n" }
  /\);/ { sub("\n +" port ",\n", "\n", text); sub(",\n +" port "\\);\n", ");\n", text); printf "%s", text; header = 1 }
' "$work/placed.v" | sed -E "s/^ output (\[[0-9]+:0\] )?$scan_out;\$/ wire \1$scan_out;/" > "$work/in/net.v"
header=$(sed -n '1,/);/p' "$work/in/net.v")

# a spare flop that took a new register goes by that register's name, as synthesis named it
if [[ -n ${EQUIVALENCE_RENAMES:-} ]]; then
  awk -v renames="$EQUIVALENCE_RENAMES" '
    BEGIN { while ((getline line < renames) > 0) { split(line, word, " "); name[word[1]] = word[2]; left++ } }
    NF >= 3 && ($2 in name) && $3 ~ /^\(/ { sub(" " $2 " ", " \\" name[$2] " "); done++ }
    { print }
    END { if (done != left) { print "renamed " done + 0 " of " left + 0 " cells" > "/dev/stderr"; exit 1 } }
  ' "$work/in/net.v" > "$work/in/renamed.v" || stop "the spare flops could not all be renamed"
  mv "$work/in/renamed.v" "$work/in/net.v"
fi
if grep -qw "$scan_out" <<< "$header" || grep -qE "^ output .*\b$scan_out;" "$work/in/net.v"; then
  stop "$scan_out is still a port of the netlist copy"
fi
step "netlist"

# one gate inverted: the cell that drives the fault port becomes its inverting twin
if [[ $mode == fault ]]; then
  [[ -n $fault_port ]] || stop "EQUIVALENCE_FAULT_PORT is not set"
  line=$(awk -v pin=".Y($fault_port)" '/^ [A-Za-z0-9_]+ [^ ]+ \(/ {start = NR} index($0, pin) {print start; exit}' \
    "$work/in/net.v")
  [[ -n $line ]] || stop "no cell drives $fault_port"
  cell=$(sed -n "${line}p" "$work/in/net.v" | awk '{print $1}')
  case $cell in
    BUF*) twin=INV${cell#BUF} ;;
    INV*) twin=BUF${cell#INV} ;;
    HB*) twin=INVx2_${cell#*_} ;;
    *) stop "$fault_port is driven by $cell, which has no inverting twin" ;;
  esac
  if [[ $(zcat -f $EQUIVALENCE_LIBS | grep -c "cell *( *\"\?$twin\"\? *)") -eq 0 ]]; then
    stop "no library holds $twin"
  fi
  sed -i "${line}s/^ $cell / $twin /" "$work/in/net.v"
  echo "equivalence: line $line of the netlist copy, $cell driving $fault_port made $twin"
fi

cp -r "$(realpath "$EQUIVALENCE_STAGES")" "$work/in/stages"

# physical cells (taps, fill) have no connections and no liberty view
ignored=$(grep -oE '^ [A-Za-z0-9_]+ [^ ]+ \(\);' "$work/in/net.v" | awk '{print $1}' | sort -u | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
libs=$(for lib in $EQUIVALENCE_LIBS; do realpath "$lib"; done | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
clocks=$(for clock in $EQUIVALENCE_CLOCKS; do echo "'$clock'"; done | paste -sd, | sed 's/,/, /g')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$clocks|" -e "s|@SCAN_ENABLE@|$EQUIVALENCE_SCAN_ENABLE|" \
  -e "s|@IGNORED@|$ignored|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$template" > "$work/job.yaml"

# with several clocks the control rule is off, so crossings between them are not judged here
if [[ ${EQUIVALENCE_CONTROL_RULE:-} == off ]]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# only 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refusal
status=0
(cd "$work" && "$eqcheck" --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -n 20 "$work/run.log"
step "eqcheck (exit $status)"
echo "equivalence: $mode of $top took $(( SECONDS - total_start )) s" | tee -a "$work/times.txt"

case $mode/$status in
  check/0)
    echo "equivalence: the $what of $top equals the rtl" ;;
  check/*)
    stop "the $what of $top is not proved equal to the rtl (exit $status, $work/run.log)" ;;
  fault/1)
    echo "equivalence: the damaged netlist was found unequal, as it should be" ;;
  fault/*)
    stop "the damaged netlist was not found unequal (exit $status, $work/run.log)" ;;
esac
