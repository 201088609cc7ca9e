#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 WORK_DIR JOB.sby [SOURCE=REPLACEMENT]..." >&2
  exit 1
fi
work=$1
job=$2
shift 2
sby=${SBY:-sby}
name=$(basename "$job" .sby)
mkdir -p "$work"
rm -rf "$work/$name".* "$work/${name}"_*

if ! command -v "$sby" > /dev/null; then
  echo "unit proof $name: FAIL, $sby was not found"
  exit 1
fi

# a planted fault swaps one source of the job for its faulty copy
copy=$work/$name.sby
cp "$job" "$copy"
for swap in "$@"; do
  source=${swap%%=*}
  replacement=${swap#*=}
  if ! grep -qxF "$source" "$copy"; then
    echo "unit proof $name: FAIL, $source is not among the job's files"
    exit 1
  fi
  sed -i "s|^${source}\$|$(basename "$source") ${replacement}|" "$copy"
done

tasks=$(sed -n '/^\[tasks\]/,/^\[/{/^\[/d;/^[[:space:]]*$/d;p;}' "$copy")
if [[ -z $tasks ]]; then
  echo "unit proof $name: FAIL, the job names no tasks"
  exit 1
fi

start=$SECONDS
status=0
timeout 600 "$sby" -f --prefix "$work/$name" "$copy" > "$work/$name.log" 2>&1 || status=$?
seconds=$(( SECONDS - start ))

# a task passes on its own DONE (PASS) line, and a proof also needs its induction to have closed
failed=0
for task in $tasks; do
  task_log=$work/${name}_$task/logfile.txt
  done_line=$(grep -E 'DONE \(' "$task_log" 2> /dev/null | tail -n 1 || true)
  result=${done_line##*DONE }
  grep -E 'failed assertion|unreached cover|counterexample|ERROR' "$task_log" 2> /dev/null \
    | sed 's/^SBY *[0-9:]* //' | head -n 10 || true
  if [[ $done_line != *"DONE (PASS, rc=0)"* ]] \
    || { [[ $task == prove ]] && ! grep -q 'successful proof by k-induction' "$task_log"; }; then
    echo "unit proof $name $task: FAIL ${result:-(no result)}"
    failed=1
  else
    echo "unit proof $name $task: PASS"
  fi
done

if [[ $status -ne 0 || $failed -ne 0 ]]; then
  echo "unit proof $name: FAIL (exit $status), logs in $work"
  exit 1
fi
echo "unit proof $name: PASS in $seconds s"
