#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}
limit_seconds=300
threads=4

mkdir -p "$build"

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur is not installed (apt-get install rumur)"
  exit 1
fi

# The link model leaves the controller idle in drained states on purpose, so
# its deadlock check is the liveness property instead of the stuck-state test.
# Unpacked states take more memory and save about a third of the run time.
declare -A options=(
  [link]="--deadlock-detection off --pack-state off"
  [fold]="--deadlock-detection stuttering --pack-state off"
  [restart]="--deadlock-detection stuttering --pack-state off"
)

status=0
for model in link fold restart; do
  source_file=$root/model/murphi/$model.m
  generated=$build/$model.c
  verifier=$build/$model
  log=$build/$model.log

  if ! rumur --threads "$threads" ${options[$model]} --output "$generated" "$source_file"; then
    echo "FAIL: $model: rumur could not generate the verifier"
    status=1
    continue
  fi

  if ! cc -std=c11 -O2 -mcx16 -pthread -o "$verifier" "$generated"; then
    echo "FAIL: $model: the verifier did not compile"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit_seconds" "$verifier" > "$log" 2>&1
  result=$?
  elapsed=$(( $(date +%s) - start ))

  states=$(grep -Eo '[0-9]+ states' "$log" | tail -1)
  if [ "$result" -eq 124 ]; then
    echo "FAIL: $model: no result within $limit_seconds s (log: $log)"
    status=1
  elif [ "$result" -ne 0 ] || grep -q 'error(s) found' "$log" || ! grep -q 'No error found' "$log"; then
    echo "FAIL: $model: property violated or verifier failed (log: $log)"
    grep -E 'failed|violated' "$log" | head -5
    status=1
  else
    echo "PASS: $model: $states in $elapsed s"
  fi
done

exit $status
