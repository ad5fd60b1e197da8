#!/bin/sh
# Build and run every model configuration of runs.txt; exit 1 on any unexpected outcome.
# Usage: run.sh BUILD_DIR [NAME...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=$1
shift
mkdir -p "$out"
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
status=0
only=" $* "

command -v rumur >/dev/null || { echo "FAIL rumur not found"; exit 1; }

grep -v '^#' "$here/runs.txt" | while read -r name model rest; do
  [ -n "$name" ] || continue
  if [ "$only" != "  " ]; then
    case "$only" in *" $name "*) ;; *) continue ;; esac
  fi
  eval "set -- $rest"
  expect=$1
  shift

  # settings become the model's constants
  cp "$here/$model.m" "$out/$name.m"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $key: .*;/  $key: $value;/" "$out/$name.m"
    grep -q "^  $key: $value;" "$out/$name.m" || { echo "FAIL $name: no constant $key"; exit 1; }
  done

  rumur --deadlock-detection stuttering --pack-state off --threads "$threads" \
    --output "$out/$name.c" "$out/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAIL $name: cc"; exit 1; }

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  first=$(grep -m1 -E 'error trace for the error|deadlock' "$out/$name.log" -A2 | tr -s ' \t\n' ' ')

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: time-out after ${limit} s"
    exit 1
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "PASS $name: $states ($seconds s)"
    else
      echo "FAIL $name: $first"
      exit 1
    fi
  else
    if [ $rc -ne 0 ] && grep -qi -- "$expect" "$out/$name.log"; then
      echo "PASS $name: fails as expected ($expect), $states ($seconds s)"
    else
      echo "FAIL $name: expected a failure on '$expect', got rc $rc: $first"
      exit 1
    fi
  fi
done || status=1

exit $status
