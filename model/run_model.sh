#!/bin/sh
# usage: run_model.sh NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text that the error message of the run must contain.
set -eu

name=$1
source=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
cflags=${MODEL_CFLAGS:-"-std=c11 -O2 -mcx16"}
mkdir -p "$build"

cp "$source" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$build/$name.m" || { echo "$name: no constant $constant in $source"; exit 1; }
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

rumur --threads "$threads" --deadlock-detection stuck --counterexample-trace full \
  "$build/$name.m" --output "$build/$name.c"
cc $cflags "$build/$name.c" -lpthread -o "$build/$name"

start=$(date +%s)
status=0
"$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | head -n 1 | cut -d' ' -f1)

# first line that names the error; a liveness failure has its own wording
error=$(grep -A 2 'error trace for the error' "$build/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
if [ -z "$error" ]; then
  error=$(grep -m 1 'violated' "$build/$name.log" | sed 's/^[[:space:]]*//' || true)
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "$name: FAILED ($error), see $build/$name.log"
    exit 1
  fi
  echo "$name: passed, ${states:-?} states, ${seconds} s"
else
  if [ "$status" -eq 0 ]; then
    echo "$name: expected a counterexample ($expect) but none was found"
    exit 1
  fi
  case $error in
    *"$expect"*) ;;
    *) echo "$name: wrong counterexample ($error), expected $expect"; exit 1 ;;
  esac
  echo "$name: counterexample as expected ($error), ${states:-?} states, ${seconds} s"
fi
