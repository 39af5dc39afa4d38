#!/bin/sh
# ==========================================================================
# run.sh
# Build and check the protocol models with Rumur
# ==========================================================================
#
# Usage: model/run.sh [model.m ...]   (default: every model in model/)
# Output goes to build/model/. Exits non-zero if any run reports an error,
# does not end with "No error found", or runs past its time limit.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL rumur not installed"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }

if [ $# -eq 0 ]; then
  set -- "$root"/model/*.m
fi

status=0

# One check: model file, run name, sed edit for the variant
check() {
  model=$1
  name=$2
  edit=$3
  sed "$edit" "$model" > "$out/$name.m"

  if ! rumur --deadlock-detection off --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not translate the model (see $out/$name.rumur.log)"
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier did not compile (see $out/$name.cc.log)"
    status=1
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" --threads "$threads" > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q "No error found" "$out/$name.log" || grep -q "error(s) found\|violated" "$out/$name.log"; then
    echo "FAIL $name: error reported after $seconds s (trace in $out/$name.log)"
    grep -m 3 "failed\|violated" "$out/$name.log"
    status=1
  else
    echo "PASS $name: ${states:-?} states in $seconds s"
  fi
}

for model in "$@"; do
  name=$(basename "$model" .m)

  # Safety with core reset, then liveness without it
  check "$model" "$name" 's/^\( *RESET_ON *: *\)true;/\1true;/'
  if grep -q '^ *RESET_ON *: *true;' "$model"; then
    check "$model" "$name.live" 's/^\( *RESET_ON *: *\)true;/\1false;/'
  fi
done

exit $status
