#!/bin/sh
# check.sh MODEL OUT EXPECT [NAME=VALUE ...], where EXPECT is pass or the error text
set -u

model=$1
out=$2
expect=$3
shift 3

mkdir -p "$(dirname "$out")"
rm -f "$out.log" "$out.ok"

{
  echo "const"
  for setting in "$@"; do
    echo "  ${setting%%=*} : ${setting#*=};"
  done
  echo
  cat "$model"
} > "$out.m"

rumur --quiet --threads 2 --deadlock-detection stuck --pack-state off --output "$out.c" "$out.m" || exit 1
cc -O2 -mcx16 -o "$out" "$out.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$out" > "$out.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states.*/\1/p' "$out.log" | tail -n 1)

# timeout gives 124, a failed property 1
if [ $status -eq 124 ]; then
  echo "$out: timed out after 300 s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" "$out.log"; then
    echo "$out: FAILED, see $out.log"
    exit 1
  fi
else
  if [ $status -eq 0 ] || ! grep -qF "$expect" "$out.log"; then
    echo "$out: expected \"$expect\", see $out.log"
    exit 1
  fi
fi

echo "$out: $expect, ${states:-?} states, $seconds s" | tee "$out.ok"
