#!/bin/sh
# Check one Murphi model: check.sh MODEL BUILD [FAULT]
# With a fault constant the model is rebuilt with it set to true and must fail.
set -eu

model=$1
build=$2
fault=${3:-}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}

mkdir -p "$build"
command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }

name=$model
source=$model.m
if [ -n "$fault" ]; then
  name=$model-$fault
  source=$build/$name.m
  sed "s/^  $fault : false;/  $fault : true;/" "$model.m" > "$source"
  grep -q "^  $fault : true;" "$source" || { echo "$model: no constant $fault"; exit 1; }
fi

rumur --quiet --deadlock-detection stuck --threads "$threads" --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

status=0
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "states, .* rules fired" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, over $limit s"
  exit 1
fi

if [ -z "$fault" ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    grep -E "failed|error" "$build/$name.log" | head -n 5
    echo "$name: FAIL, see $build/$name.log"
    exit 1
  fi
  echo "$name: pass, $summary ($seconds s wall)"
else
  if [ "$status" -eq 0 ] || ! grep -q "error(s) found" "$build/$name.log"; then
    echo "$name: FAIL, the fault was not detected"
    exit 1
  fi
  reason=$(grep -E "Assertion failed|invariant .* failed|deadlock" "$build/$name.log" | head -n 1 | sed 's/^[[:space:]]*//')
  echo "$name: fault detected ($reason), $summary"
fi
